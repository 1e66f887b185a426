set corners {slow fast}
source flow/load.tcl
source flow/report_scenes.tcl
source eco/procs.tcl
set results $::env(RESULTS)
read_db $results/4_1_patch.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

# pins_of lists the pins of every net with their cells and places, to find the nets that repair
# changes or moves
proc pins_of {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# timing of the whole design
# Every endpoint is timed on the extraction of the routed patch, since the router moved wires
# beside the patch and the clock trunks too. The resizer estimates the nets that it changes on
# their global routes.
source flow/shift_mode.tcl
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $corners {
    read_spef -corner $corner $results/4_1_patch.spef
    read_spef -corner shift_$corner $results/4_1_patch.spef
}
puts "timing after the patch, before repair"
report_scenes

set before [pins_of]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
# Shift setup has over half a period to spare, so both modes are loaded from the start, and hold
# is repaired in both, which reaches the new scan connections. Hold repair also pads every
# endpoint that meets hold narrowly unless its margin is just under zero: on the released layout
# that was 151 buffers on untouched paths, so the margin stays just under zero and only failing
# endpoints are repaired.
set hold_repair_margin -0.01
repair_design
repair_timing -setup -setup_margin $setup_margin
puts "timing after setup repair"
report_scenes
repair_timing -hold -hold_margin $hold_repair_margin
set hold_left inf
foreach scene [sta::scenes] {
    set hold_left [expr {min($hold_left, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
}
if {$hold_left < 0} {
    puts [format "hold left at %.2f ps after the first repair, repaired again" $hold_left]
    repair_timing -hold -hold_margin $hold_repair_margin
}

# legal places for new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/4_1_congestion_repair.rpt

# wires of nets whose pins changed or moved
set after [pins_of]
set changed 0
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        incr changed
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "repair: $added cells added, $resized resized, $changed nets changed, wires taken off $rerouted of them"

puts "timing after repair, with the changed nets estimated"
report_scenes
report_design_area

detailed_route -output_drc $results/4_route_drc.rpt -verbose 1
check_antennas -report_file $results/4_route_antennas.rpt

write_db $results/4_route.odb
write_def $results/4_route.def
