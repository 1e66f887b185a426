set corners {slow fast}
source flow/load.tcl
source eco/procs.tcl
set results $::env(RESULTS)
read_db $results/1_patch.odb
set block [ord::get_db_block]
set lines [patch_lines $::env(PATCH)]

remove_fillers

# new cells
set new {}
set is_new {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend new $inst
        dict set is_new $inst 1
    }
}

# seeds
# A new cell starts at the centre of the placed pins that share its nets. Clock nets, scan_en and
# nets of more than 40 pins say little about where it belongs and are left out. Cells that touch
# only new cells wait for a later round.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40
                || [string match {*scan_en*} [$net getName]] || [[$iterm getMTerm] getName] in {SE SI}} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner ne $inst && [$owner getPlacementStatus] ne "NONE"} {
                lappend points [centre $owner]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

set waiting $new
for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
    set seeds {}
    foreach inst $waiting {
        set points [neighbours $inst]
        if {[llength $points]} {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
            dict set seeds $inst [list $x $y]
        }
    }
    if {![dict size $seeds]} {
        break
    }
    dict for {inst seed} $seeds {
        $inst setLocation {*}$seed
        $inst setPlacementStatus PLACED
    }
    set waiting [lmap inst $waiting {expr {[dict exists $seeds $inst] ? [continue] : $inst}}]
}
if {[llength $waiting]} {
    error "[llength $waiting] new cells have no placed neighbour, such as [[lindex $waiting 0] getName]"
}

# legal places
# Every cell of the released layout is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set seeds [lmap inst $new {centre $inst}]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $new seed $seeds {
    set moved [expr {$moved + [distance $seed [centre $inst]]}]
}
set micron [$block getDbUnitsPerMicron]
puts [format "placed: %d new cells, %.2f um from their seeds on average" [llength $new] \
    [expr {$moved / double(max(1, [llength $new])) / $micron}]]

# clocks and scan enable of the new cells
# A new flop takes the nearest net among those that clock the registers of its own clock gate, or
# the nearest leaf of its clock's tree. Flops and clock gates take scan_en from the nearest flop of
# the released layout, on its own branch of the scan_en tree.
set changed {}
proc nearest_net {inst nets} {
    set best NULL
    set best_distance inf
    foreach net $nets {
        set source [driver $net]
        set place [expr {$source eq "NULL" ? [centre $inst] : [centre [$source getInst]]}]
        set gap [distance [centre $inst] $place]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

proc rehome {iterm net} {
    set old [$iterm getNet]
    if {$old ne $net} {
        $iterm disconnect
        $iterm connect $net
        lappend ::changed [$old getName] [$net getName]
    }
}

foreach line $lines {
    set rest [lassign $line kind name how]
    if {$kind eq "clock" && $how ne "gate"} {
        set inst [$block findInst $name]
        if {$how eq "root"} {
            set root [lindex $rest 0]
            if {![info exists leaves($root)]} {
                set leaves($root) [leaf_nets $root]
            }
            set nets $leaves($root)
        } else {
            set nets [lsort -unique [lmap sibling $rest {[[$block findInst $sibling] findITerm CLK] getNet}]]
        }
        rehome [$inst findITerm CLK] [nearest_net $inst $nets]
    } elseif {$kind eq "gate"} {
        set inst [$block findInst $name]
        rehome [$inst findITerm CLK] [nearest_net $inst [leaf_nets [lindex $line 3]]]
    }
}

set released_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $is_new $inst]} {
        lappend released_flops $inst
    }
}
foreach inst $new {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} {
        continue
    }
    set best NULL
    set best_distance inf
    foreach flop $released_flops {
        set gap [distance [centre $inst] [centre $flop]]
        if {$gap < $best_distance} {
            set best $flop
            set best_distance $gap
        }
    }
    rehome $enable [[$best findITerm SE] getNet]
}
note_touched [lmap name $changed {$block findNet $name}] $results/2_place_nets.txt

write_db $results/2_place.odb
write_def $results/2_place.def
