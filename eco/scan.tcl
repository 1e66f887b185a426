set corners {slow fast}
source flow/load.tcl
source eco/procs.tcl
set results $::env(RESULTS)
read_db $results/2_place.odb
set block [ord::get_db_block]
set lines [patch_lines $::env(PATCH)]

# scan_loads gives the SI pins that a net reaches directly or through buffers and inverters, such
# as the hold buffers and inverter pairs of the shift paths
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# chains as stitched, from scan_in to scan_out
set chain_count [expr {$core_chains + $ring_chains}]
for {set index 0} {$index < $chain_count} {incr index} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[llength [set next [scan_loads $net]]]} {
        if {[llength $next] > 1} {
            error "chain $index forks after [llength $flops] flops"
        }
        set flop [[lindex $next 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set chains($index) $flops
    set before($index) [llength $flops]
}

# new flops by clock
set new_flops {}
foreach line $lines {
    lassign $line kind name
    if {$kind eq "flop"} {
        set inst [$block findInst $name]
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "new flop $name is stitched already"
        }
        lappend new_flops $inst
    }
}

# detour gives the cheapest gap of a chain for a flop: the index of the flop after the gap, and
# the wire that the gap grows by
proc detour {flop index} {
    set place [centre $flop]
    set flops $::chains($index)
    set best_gap -1
    set best inf
    for {set after 1} {$after < [llength $flops]} {incr after} {
        set first [centre [lindex $flops $after-1]]
        set second [centre [lindex $flops $after]]
        set growth [expr {[distance $first $place] + [distance $place $second] - [distance $first $second]}]
        if {$growth < $best} {
            set best $growth
            set best_gap $after
        }
    }
    list $best_gap $best
}

# shares
# The core chains must end within one flop of each other, so each takes its nearest chain while
# that chain stays under the longest length allowed, and chains left short then take the flops
# that cost them least to move.
set core_new {}
set ring_new {}
foreach flop $new_flops {
    switch [clock_root [$flop findITerm CLK]] {
        clk { lappend core_new $flop }
        ring_clk { lappend ring_new $flop }
        default { error "new flop [$flop getName] is clocked by neither clk nor ring_clk" }
    }
}
set total [llength $core_new]
for {set index 0} {$index < $core_chains} {incr index} {
    incr total [llength $chains($index)]
}
set shortest [expr {$total / $core_chains}]
set longest [expr {$shortest + ($total % $core_chains ? 1 : 0)}]

set costs {}
foreach flop $core_new {
    for {set index 0} {$index < $core_chains} {incr index} {
        lassign [detour $flop $index] gap growth
        dict set detours $flop $index [list $gap $growth]
        lappend costs [list $growth $flop $index]
    }
}
for {set index 0} {$index < $core_chains} {incr index} {
    set length($index) [llength $chains($index)]
}
foreach cost [lsort -real -index 0 $costs] {
    lassign $cost growth flop index
    if {![info exists chosen($flop)] && $length($index) < $longest} {
        set chosen($flop) $index
        incr length($index)
    }
}
if {[llength [array names chosen]] != [llength $core_new]} {
    error "the core chains have no room for every new flop"
}
for {set index 0} {$index < $core_chains} {incr index} {
    while {$length($index) < $shortest} {
        set best {}
        foreach flop $core_new {
            set from $chosen($flop)
            if {$length($from) <= $shortest} {
                continue
            }
            set price [expr {[lindex [dict get $detours $flop $index] 1] - [lindex [dict get $detours $flop $from] 1]}]
            if {![llength $best] || $price < [lindex $best 0]} {
                set best [list $price $flop]
            }
        }
        if {![llength $best]} {
            error "chain $index stays short of $shortest flops"
        }
        set flop [lindex $best 1]
        incr length($chosen($flop)) -1
        set chosen($flop) $index
        incr length($index)
    }
}
foreach flop $ring_new {
    set chosen($flop) $core_chains
    dict set detours $flop $core_chains [detour $flop $core_chains]
}

# stitching
# A flop goes in ahead of the flop after its gap. Flops that share a gap go in by their distance
# from the flop before it, so that the chain runs through them in order.
set inserts {}
foreach flop $new_flops {
    set index $chosen($flop)
    set gap [lindex [dict get $detours $flop $index] 0]
    set first [lindex $chains($index) $gap-1]
    lappend inserts [list $index $gap [distance [centre $first] [centre $flop]] $flop]
}
set changed {}
set grown 0
foreach insert [lsort -real -index 2 $inserts] {
    lassign $insert index gap - flop
    set next [[lindex $chains($index) $gap] findITerm SI]
    set net [$next getNet]
    $next disconnect
    [$flop findITerm SI] connect $net
    $next connect [[$flop findITerm QN] getNet]
    lappend changed [$net getName] [[[$flop findITerm QN] getNet] getName]
    set grown [expr {$grown + [lindex [dict get $detours $flop $index] 1]}]
}

# chains after stitching, which must not end on the first stage of a synchronizer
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

set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set count 0
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set last NULL
    while {[llength [set next [scan_loads $net]]]} {
        set last [[lindex $next 0] getInst]
        set net [[$last findITerm QN] getNet]
        incr count
    }
    if {[first_stage $last]} {
        error "chain $index ends on [$last getName], the first stage of a synchronizer"
    }
    puts "scan chain $index: $before($index) flops before, $count after"
    if {$index < $core_chains} {
        lappend lengths $count
    }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts [format "scan: %d core and %d ring flops stitched, %.2f um of detour, core chains within %d" \
    [llength $core_new] [llength $ring_new] [expr {$grown / double([$block getDbUnitsPerMicron])}] $spread]
if {$spread > 1} {
    error "core chains differ by $spread flops"
}
note_touched [lmap name $changed {$block findNet $name}] $results/3_scan_nets.txt

write_db $results/3_scan.odb
write_def $results/3_scan.def
