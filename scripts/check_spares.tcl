source flow/settings.tcl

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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock_path follows a clock pin back to its port, and gives the port and the cells on the way
proc clock_path {iterm} {
    set net [$iterm getNet]
    set cells {}
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $cells]
        }
        set source [driver_of $net]
        if {$source eq "NULL"} {
            break
        }
        set inst [$source getInst]
        set cell [[$inst getMaster] getName]
        lappend cells $cell
        set input [expr {[string match ICG* $cell] ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} {
            break
        }
        set net [[$inst findITerm $input] getNet]
    }
    return [list "" $cells]
}

# scan chains, walked from each scan input through buffers
set chain_of {}
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} {
        continue
    }
    set nets [list [$term getNet]]
    set seen 0
    while {[llength $nets] && $seen < 100000} {
        set nets [lassign $nets net]
        incr seen
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$pin eq "SI"} {
                dict set chain_of [$inst getName] $chain
                set next [[$inst findITerm QN] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
}

# expected groups: gates, a scan flop and two tie cells each, and the ring_clk flops
set group_cells {
    inv_0 INVx1 inv_1 INVx1 buf_0 BUFx2 buf_1 BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1
    nor2_0 NOR2x1 nor2_1 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1
    tie_gates TIELOx1 tie_flop TIELOx1 flop SDFHx1
}
set expected {}
for {set group 0} {$group < $::env(SPARE_GROUPS)} {incr group} {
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

# connections
set list {}
dict for {name inst} $spares {
    set cell [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set place [format "%.3f %.3f %s" [expr {double($x) / $micron}] [expr {double($y) / $micron}] [$inst getOrient]]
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
            if {$pin eq "QN"} {
                continue
            }
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                fail "$name/$pin drives [$net getName]"
            }
            continue
        }
        if {$pin in {CLK SE SI}} {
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
    lassign [clock_path [$inst findITerm CLK]] clock cells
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
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ne "SI" && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                fail "$name/QN drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] outside the chain"
            }
        }
    }
    set clock_net [[$inst findITerm CLK] getNet]
    lappend list [list $name $cell $place [expr {$clock_net eq "NULL" ? "none" : [$clock_net getName]}] $clock $chain]
}

if {[info exists ::env(SPARE_LIST)]} {
    set channel [open $::env(SPARE_LIST) w]
    puts $channel "# name cell x_um y_um orientation \[clock_net clock chain\]"
    foreach entry [lsort -dictionary -index 0 $list] {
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
    [dict size $spares] $::env(SPARE_GROUPS) $ring_spares $flops $area]
if {[llength $failures]} {
    puts "check_spares: [llength $failures] faults"
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    exit 1
}
puts "check_spares: pass"
