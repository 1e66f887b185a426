set corners {slow fast}
source flow/load.tcl
source flow/report_scenes.tcl
read_db $results/2_place.odb
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

source scripts/macro_clocks.tcl

# SRAM clock gates
# Each SRAM's clock comes from its own clock gate. The tree builder would treat the gates as
# register leaves and skip their outputs, which drive one pin each, so the gates leave the tree
# here with their SRAMs and join it afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set gate_output [$pin getNet]
    set gate ""
    foreach iterm [$gate_output getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "[$inst getName]/clk is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend sram_clocks $pin $gate [$gate_clock getNet]
    $pin disconnect
    $gate_clock disconnect
}

# The router's own options for the tree, such as a bound on skew, come from its hooks.
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options {*}$tree_clustering

# leaf_nets gives the nets of the ungated tree under a root net that reach register clock pins
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match BUF* $cell]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# driver gives the output pin on a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# SRAM clocks
# Each gate stands beside its SRAM's clock pin and drives it through a leaf buffer of the tree's
# type, since the gate alone gives the 25 fF pin too slow an edge. The gate is fed first from the
# net above the register leaf nearest the pin, as the SRAM was in release 1.5.
set micron [$block getDbUnitsPerMicron]
set index 0
set gates {}
foreach {pin gate root} $sram_clocks {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach net [leaf_nets $root] {
        lassign [[[driver $net] getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [[driver $best] getInst]

    set macro [[$pin getInst] getBBox]
    set side [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? -1 : 1}]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
    $buffer setLocation [expr {$x + $side * 2 * $micron}] [expr {$y - $micron / 2}]
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr {$x + $side * 4 * $micron}] [expr {$y - $micron / 2}]
    $gate setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$gate findITerm CLK] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    dict set gates [string map {\\ ""} [[$pin getInst] getName]] [list $gate [$pin getInst]]
    incr index
}
detailed_placement

set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement

# gate feeds
# The gate and its buffer delay the SRAM's clock past the net that feeds the gate. Each gate then
# moves to the tree net within sram_gate_reach um whose late arrival, with that delay, comes
# closest to the mean late arrival of the registers that feed the SRAM. A move is kept only if it
# brings the SRAM's clock closer to them at both corners.
proc worst_offset {offset} {
    lassign $offset name count late early
    expr {max(abs($late), abs($early))}
}
proc offsets_by_name {} {
    set result {}
    foreach offset [macro_clock_offsets] {
        dict set result [lindex $offset 0] $offset
    }
    return $result
}
proc output_pin {net} {
    set source [driver $net]
    get_pins [string map {\\ ""} [[$source getInst] getName]]/[[$source getMTerm] getName]
}

set tree_nets {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [driver $net] eq "NULL"} {
        continue
    }
    if {"clk" in [lmap clock [get_property [output_pin $net] clocks] { get_name $clock }]} {
        lappend tree_nets $net
    }
}

set offsets [offsets_by_name]
set moved {}
dict for {name entry} $gates {
    lassign $entry gate macro
    lassign [dict get $offsets $name] - - late
    set feed [[$gate findITerm CLK] getNet]
    set macro_late [clock_arrival $macro clk max]
    set delay [expr {$macro_late - [get_property [output_pin $feed] arrival_max_rise]}]
    set target [expr {$macro_late - $late - $delay}]
    lassign [$gate getLocation] gate_x gate_y
    set best $feed
    set best_error [expr {abs($late)}]
    foreach net $tree_nets {
        lassign [[[driver $net] getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > $sram_gate_reach * $micron} {
            continue
        }
        set error [expr {abs([get_property [output_pin $net] arrival_max_rise] - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best ne $feed} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $best
        lappend moved $name $feed
    }
}
estimate_parasitics -placement

set new_offsets [offsets_by_name]
foreach {name feed} $moved {
    lassign [dict get $gates $name] gate
    if {[worst_offset [dict get $new_offsets $name]] >= [worst_offset [dict get $offsets $name]]} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $feed
    }
}
estimate_parasitics -placement
foreach offset [macro_clock_offsets] {
    lassign $offset name count late early lowest highest
    lassign [dict get $gates $name] gate
    puts [format "sram clock %s: gate fed from %s, late %+.1f ps and early %+.1f ps against %d registers" \
        $name [[[$gate findITerm CLK] getNet] getName] $late $early $count]
}

# port budgets from the built tree
report_clock_skew
report_clock_latency

# repair at both corners, hold in both modes
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[llength $port_delays]} {
    source flow/port_delays.tcl
    repair_timing -setup -setup_margin $setup_margin
    source flow/read_constraints.tcl
}
source flow/shift_mode.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_scenes
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -format end
foreach offset [macro_clock_offsets] {
    lassign $offset name count late early
    puts [format "macro clock %s after repair: late %+.1f ps and early %+.1f ps against %d registers" $name $late $early $count]
}

write_db $results/3_cts.odb
write_def $results/3_cts.def
