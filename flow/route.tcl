set corners {slow fast}
source flow/load.tcl
source flow/report_scenes.tcl
read_db $results/3_cts.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $results/4_1_congestion.rpt -verbose
write_db $results/4_1_groute.odb
write_def $results/4_1_groute.def

estimate_parasitics -global_routing
report_scenes

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
source flow/shift_mode.tcl
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/4_1_congestion_repair.rpt

estimate_parasitics -global_routing
report_clock_skew
report_scenes
report_design_area

# detailed route
detailed_route -output_drc $results/4_route_drc.rpt -verbose 1
check_antennas -report_file $results/4_route_antennas.rpt

write_db $results/4_route.odb
write_def $results/4_route.def
