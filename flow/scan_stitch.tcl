# driver gives the output pin on a net, or NULL
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock_root follows a clock pin back through clock gates, buffers and inverters to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            break
        }
        set inst [$source getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# first_stage tells whether a flop samples a register of another clock, through buffers and
# inverters only, as the first stage of a synchronizer does
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL" && [set source [driver $net]] ne "NULL"} {
        set sender [$source getInst]
        if {[regexp {^(BUF|INV|HB)} [[$sender getMaster] getName]]} {
            set net [[$sender findITerm A] getNet]
        } elseif {[$sender findITerm CLK] ne "NULL"} {
            return [expr {[clock_root [$sender findITerm CLK]] ne [clock_root [$inst findITerm CLK]]}]
        } else {
            return 0
        }
    }
    return 0
}

# by_x sorts instances from west to east
proc by_x {insts} {
    set keyed [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]
    lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}

# serpentine orders flops in bands of four rows, alternately eastward and westward, from the
# south up, or from the north down
proc serpentine {insts northward} {
    set band [expr {4 * 0.27 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list [expr {$northward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# chain_order runs up the west half of a strip of flops and back down its east half, so that the
# chain starts and ends near the south edge, where the scan pins are
proc chain_order {insts} {
    set sorted [by_x $insts]
    set half [expr {[llength $sorted] / 2}]
    concat [serpentine [lrange $sorted 0 $half-1] 1] [serpentine [lrange $sorted $half end] 0]
}

# scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_root [$inst findITerm CLK]] {
        clk { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default { error "scan flop [$inst getName] is clocked by neither clk nor ring_clk" }
    }
}

# chains
# The core flops are cut into strips of equal count from west to east, one chain each, and the
# ring node's flops make the last chain.
set core_flops [by_x $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order $ring_flops]

# A chain must not end on the first stage of a synchronizer, so such a flop trades places with
# the nearest flop before it that is no first stage.
set index 0
foreach flops $chains {
    set end [expr {[llength $flops] - 1}]
    if {[first_stage [lindex $flops $end]]} {
        for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
            if {![first_stage [lindex $flops $other]]} {
                set moved [lindex $flops $other]
                lset flops $other [lindex $flops $end]
                lset flops $end $moved
                break
            }
        }
    }

    # stitching
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # synthesis drives the scan output low, from a tie cell or a buffer behind one
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set port_net [$scan_out getNet]
    set source [[driver $port_net] getInst]
    if {[string match BUF* [[$source getMaster] getName]]} {
        [$source findITerm A] disconnect
        [$source findITerm A] connect $net
    } else {
        $scan_out disconnect
        $scan_out connect $net
    }
    puts "scan chain $index: [llength $flops] flops"
    incr index
}

# tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1
                && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}
