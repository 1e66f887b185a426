set corners {slow fast}
source flow/load.tcl
source flow/report_scenes.tcl
read_db $results/2_place.odb
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own, which clocks them well ahead
# of the registers that feed them. Their clock pins leave the tree here and join its register
# leaves afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin [$pin getNet]
        $pin disconnect
    }
}

# The router's own options for the tree, such as a bound on skew, come from its hooks.
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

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
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the same net as the
# nearest register leaf, so that its clock arrives with its registers. Hung straight on a
# leaf net, 30 um away, it came 75 ps late.
set micron [$block getDbUnitsPerMicron]
set index 0
foreach {pin root} $sram_clocks {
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
    set trunk [[$leaf_buffer findITerm A] getNet]

    set macro [[$pin getInst] getBBox]
    set side [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? -1 : 1}]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
    $buffer setLocation [expr {$x + $side * 2 * $micron}] [expr {$y - $micron / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts "[[$pin getInst] getName]/clk on sram_clock_buffer_$index, from [$trunk getName]"
    incr index
}
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement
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

write_db $results/3_cts.odb
write_def $results/3_cts.def
