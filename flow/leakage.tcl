set corners {slow fast}
source flow/load.tcl
source flow/report_scenes.tcl
read_db $results/5_final.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/shift_mode.tcl

# A swap between threshold flavours keeps the cell's footprint, pins and wires, so the extraction
# of the routed design stays valid for every scene and is read as it is.
foreach corner $corners {
    read_spef -corner $corner $results/5_final.spef
    read_spef -corner shift_$corner $results/5_final.spef
}
report_scenes
set start [clock seconds]

# worst slack of a cell over its outputs and every scene, in ps
proc cell_slack {name min_max} {
    set worst 1e30
    foreach pin [dict get $::outputs $name] {
        set slack [get_property $pin slack_$min_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc scene_slacks {} {
    set slacks {}
    foreach scene [sta::scenes] {
        dict set slacks [$scene name] [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    return $slacks
}

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# candidates
# Cells on a clock net keep their flavour (tree buffers, clock gates and flops), so that the
# clock tree stays as it was built and checked. So do the cells on the paths from the ports in
# port_delays, which repair gave more margin than the rest.
set port_cells {}
foreach {port delay} $port_delays {
    foreach cell [get_fanout -from [get_ports $port] -only_cells] {
        dict set port_cells [get_full_name $cell] 1
    }
}
set db [ord::get_db]
set candidates {}
set clocked 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    set on_clock 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    if {$on_clock} {
        incr clocked
        continue
    }
    if {[dict exists $port_cells [$inst getName]]} {
        continue
    }
    if {[$db findMaster ${stem}R] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    set cell [sta::db_to_sta_inst $inst]
    dict set instances $name $cell
    dict set original $name $master
    dict set outputs $name [get_pins -of_objects $cell -filter "direction == output"]
    lappend candidates $name
}
puts "candidates: [llength $candidates] cells in LVT and SLVT, $clocked more on clock nets"

# floors: the setup margin at SS, the hold margin at FF, or the slack before the swaps where that
# is already lower
dict for {scene slacks} [scene_slacks] {
    lassign $slacks setup hold
    dict set floors $scene [list [expr {min($setup, $setup_margin)}] [expr {min($hold, $hold_margin)}]]
}
set violations [limit_violations]

proc floors_held {} {
    dict for {scene slacks} [scene_slacks] {
        lassign $slacks setup hold
        lassign [dict get $::floors $scene] setup_floor hold_floor
        if {$setup < $setup_floor || $hold < $hold_floor} {
            return 0
        }
    }
    expr {[limit_violations] <= $::violations}
}

# swaps by slack
# A pass ranks the cells by setup slack and deals them out into batches, so that the cells of one
# path fall into different batches, and times the design after each batch. Cells whose paths fall
# under the floors go back, and the whole batch does if a scene or a limit is still broken. The
# cells that went back are tried again in smaller batches in the next pass. Passes end after
# batches of 16, since batches of 4 kept only 12 of 1,511 SLVT cells in 70 s.
proc recover {pool} {
    set batch_size 1024
    while {[llength $pool] && $batch_size >= 16} {
        set ranked {}
        foreach name $pool {
            set setup [cell_slack $name max]
            if {$setup >= $::setup_margin} {
                lappend ranked [list $name $setup]
            }
        }
        set ranked [lsort -real -decreasing -index 1 $ranked]
        set batches [expr {([llength $ranked] + $batch_size - 1) / $batch_size}]
        set retry {}
        set kept 0
        set started [clock milliseconds]
        for {set index 0} {$index < $batches} {incr index} {
            set batch {}
            for {set rank $index} {$rank < [llength $ranked]} {incr rank $batches} {
                set name [lindex $ranked $rank 0]
                if {[cell_slack $name max] >= $::setup_margin} {
                    dict set hold_floor $name [expr {min([cell_slack $name min], $::hold_margin)}]
                    lappend batch $name
                }
            }
            foreach name $batch {
                replace_cell [dict get $::instances $name] [regsub {(L|SL)$} [dict get $::original $name] R]
            }

            set back {}
            set staying {}
            foreach name $batch {
                if {[cell_slack $name max] < $::setup_margin || [cell_slack $name min] < [dict get $hold_floor $name]} {
                    lappend back $name
                } else {
                    lappend staying $name
                }
            }
            foreach name $back {
                replace_cell [dict get $::instances $name] [dict get $::original $name]
            }
            if {[floors_held]} {
                lappend ::swapped {*}$staying
                incr kept [llength $staying]
            } else {
                foreach name $staying {
                    replace_cell [dict get $::instances $name] [dict get $::original $name]
                }
                lappend back {*}$staying
            }
            lappend retry {*}$back
        }
        puts [format "pass of %d batches: %d tried, %d kept, %d back, %.1f s" $batches [llength $ranked] \
            $kept [llength $retry] [expr {([clock milliseconds] - $started) / 1000.0}]]
        set pool $retry
        set batch_size [expr {$batch_size / 4}]
    }
}

# SLVT leaks about ten times as much as LVT at TT, so its cells get the slack first.
set swapped {}
recover [lmap name $candidates {expr {[string match *_SL [dict get $original $name]] ? $name : [continue]}}]
recover [lmap name $candidates {expr {[string match *_L [dict get $original $name]] ? $name : [continue]}}]

set from_lvt 0
set from_slvt 0
foreach name $swapped {
    if {[string match *_SL [dict get $original $name]]} {
        incr from_slvt
    } else {
        incr from_lvt
    }
}
puts "swapped: $from_lvt LVT and $from_slvt SLVT cells to RVT, [expr {[llength $candidates] - [llength $swapped]}] kept for timing, in [expr {[clock seconds] - $start}] s"

# timing after the swaps
if {![floors_held]} {
    error "a scene or a limit is under its floor after the swaps"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 5 -format end
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -format end
report_scenes
report_design_area

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
file copy -force $results/5_final.spef $results/6_final.spef
