set corners {slow fast}
source flow/load.tcl
set results $::env(RESULTS)
read_db $results/3_scan.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

# Nets whose pins the patch, the placement or the stitching changed lose their wires and guides,
# so that the incremental global route takes them up with the new nets. The patch is routed in
# full before repair, because the global route's estimates of the untouched nets read some 50 ps
# worse than their extraction, and repair on those would undo the leakage recovery of 1.0.
set cleared 0
foreach stage {1_patch 2_place 3_scan} {
    set stream [open $results/${stage}_nets.txt]
    foreach name [split [read $stream] \n] {
        set net [$block findNet $name]
        if {$name eq "" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        $net clearGuides
    }
    close $stream
}
puts "wires taken off $cleared nets of the patch"
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results/4_1_congestion.rpt

detailed_route -output_drc $results/4_1_patch_drc.rpt -verbose 1
check_antennas -report_file $results/4_1_patch_antennas.rpt

write_db $results/4_1_patch.odb
write_def $results/4_1_patch.def
