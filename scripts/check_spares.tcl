source flow/settings.tcl
source scripts/scan_procs.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
    lappend ::failures $text
}

# scan chains, walked from each scan input
set chain_of {}
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain] || [$term getNet] eq "NULL"} {
        continue
    }
    foreach inst [lindex [scan_chain [$term getNet] [llength [$block getInsts]]] 0] {
        dict set chain_of [$inst getName] $chain
    }
}

# taken spares, one a line with its function after the name
set taken {}
if {[info exists ::env(SPARES_TAKEN)] && $::env(SPARES_TAKEN) ne ""} {
    if {![file readable $::env(SPARES_TAKEN)]} {
        puts "check_spares: taken list $::env(SPARES_TAKEN) not found"
        exit 1
    }
    set channel [open $::env(SPARES_TAKEN)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        regexp {^\s*(\S+)(.*)$} $line -> name function
        dict set taken $name [string trim $function]
    }
    close $channel
}

# expected groups: gates, a scan flop and two tie cells each, and the ring_clk flops
# The group count is SPARE_GROUPS, or, where the settings name a spare grid, the count of that
# grid on this core and these macros.
if {[info exists ::env(SPARE_GROUPS)]} {
    set group_count $::env(SPARE_GROUPS)
} elseif {[info exists spare_grid]} {
    source $spare_grid
    set halo [expr {round($macro_halo * $micron)}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set core [$block getCoreArea]
    set group_count [spare_groups [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $macro_boxes \
        [expr {round($spare_pitch * $micron)}]]
} else {
    puts "check_spares: no SPARE_GROUPS and no spare grid in the settings"
    exit 1
}
set group_cells {
    inv_0 INVx1 inv_1 INVx1 buf_0 BUFx2 buf_1 BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1
    nor2_0 NOR2x1 nor2_1 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1
    tie_gates TIELOx1 tie_flop TIELOx1 flop SDFHx1
}
set expected {}
for {set group 0} {$group < $group_count} {incr group} {
    foreach {name cell} $group_cells {
        dict set expected [format spare_g%02d_%s $group $name] $cell
    }
}
dict set expected spare_ring_tie TIELOx1
for {set index 0} {$index < $ring_spares} {incr index} {
    dict set expected spare_ring_flop_$index SDFHx1
}

# every spare present, placed and RVT
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set spares [$inst getName] $inst
    }
}
dict for {name cell} $expected {
    if {![dict exists $spares $name]} {
        fail "$name is missing"
        continue
    }
    set inst [dict get $spares $name]
    if {[[$inst getMaster] getName] ne "${cell}_ASAP7_75t_R"} {
        fail "$name is [[$inst getMaster] getName], not ${cell}_ASAP7_75t_R"
    }
    if {![$inst isPlaced]} {
        fail "$name is not placed"
    }
}
dict for {name inst} $spares {
    if {![dict exists $expected $name]} {
        fail "$name is not a spare of the plan"
    }
}
dict for {name function} $taken {
    if {[$block findInst $name] eq "NULL"} {
        fail "taken spare $name does not exist"
    } elseif {![dict exists $expected $name]} {
        fail "taken spare $name is not a spare of the plan"
    }
}

# connections
# A taken spare may have its inputs untied and its outputs loaded, and a taken flop's QN may feed
# logic beside its chain. Its clock, scan enable and chain stay as placed.
set list {}
dict for {name inst} $spares {
    set cell [[$inst getMaster] getName]
    set used [dict exists $taken $name]
    lassign [$inst getLocation] x y
    set place [format "%.3f %.3f %s" [expr {double($x) / $micron}] [expr {double($y) / $micron}] [$inst getOrient]]
    if {[string match TIE* $cell] && $used} {
        lappend list [list $name $cell $place]
        continue
    }
    if {[string match TIE* $cell]} {
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
            if {![string match spare_* [[$iterm getInst] getName]]} {
                fail "$name ties [[$iterm getInst] getName], which is no spare"
            }
        }
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            fail "$name drives a port"
        }
        lappend list [list $name $cell $place]
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$pin eq "QN" || $used} {
                continue
            }
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                fail "$name/$pin drives [$net getName]"
            }
            continue
        }
        if {$pin in {CLK SE SI} || $used} {
            continue
        }
        set source [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        if {$source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]
                || ![string match spare_* [[$source getInst] getName]]} {
            fail "$name/$pin is not tied by a spare tie cell"
        }
    }
    if {![string match SDFH* $cell]} {
        lappend list [list $name $cell $place]
        continue
    }

    # flops: an ungated leaf of their clock, on a chain, and an output that feeds only the chain
    lassign [port_path [$inst findITerm CLK]] clock cells
    set expected_clock [expr {[string match spare_ring_* $name] ? "ring_clk" : "clk"}]
    if {$clock ne $expected_clock} {
        fail "$name is clocked from [expr {$clock eq "" ? "no port" : $clock}], not $expected_clock"
    } elseif {[llength [lsearch -all -glob $cells ICG*]]} {
        fail "$name is clocked through a clock gate"
    }
    if {![dict exists $chain_of $name]} {
        fail "$name is on no scan chain"
        set chain none
    } else {
        set chain [dict get $chain_of $name]
    }
    if {$used} {
        lassign [port_path [$inst findITerm SE]] enable cells
        if {$enable ne "scan_en" || [llength [lsearch -all -regexp -not $cells {^(BUF|HB|INV)}]]
                || [llength [lsearch -all -glob $cells INV*]] % 2} {
            fail "$name/SE is not on scan_en"
        }
    }
    set output [[$inst findITerm QN] getNet]
    if {!$used && $output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ne "SI" && ![is_buffer [$iterm getInst]]} {
                fail "$name/QN drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] outside the chain"
            }
        }
    }
    set clock_net [[$inst findITerm CLK] getNet]
    lappend list [list $name $cell $place [expr {$clock_net eq "NULL" ? "none" : [$clock_net getName]}] $clock $chain]
}

if {[info exists ::env(SPARE_LIST)]} {
    set channel [open $::env(SPARE_LIST) w]
    set header "# name cell x_um y_um orientation \[clock_net clock chain\]"
    if {[dict size $taken]} {
        append header " \[taken: function\]"
    }
    puts $channel $header
    foreach entry [lsort -dictionary -index 0 $list] {
        if {[dict exists $taken [lindex $entry 0]]} {
            lappend entry "taken: [dict get $taken [lindex $entry 0]]"
        }
        puts $channel [join $entry " "]
    }
    close $channel
}

set flops [llength [lsearch -all -glob [lmap entry $list { lindex $entry 1 }] SDFH*]]
set area 0.0
dict for {name inst} $spares {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
puts [format "check_spares: %d spare cells in %d groups and %d ring_clk flops, %d flops, %.1f um2" \
    [dict size $spares] $group_count $ring_spares $flops $area]
if {[info exists ::env(SPARES_TAKEN)] && $::env(SPARES_TAKEN) ne ""} {
    puts "check_spares: [dict size $taken] taken in $::env(SPARES_TAKEN): [join [lsort -dictionary [dict keys $taken]]]"
}
if {[llength $failures]} {
    puts "check_spares: [llength $failures] faults"
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    exit 1
}
puts "check_spares: pass"
