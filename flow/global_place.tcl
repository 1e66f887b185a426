source flow/load.tcl
read_db $results/2_1_scan.odb
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

write_db $results/2_2_global.odb
write_def $results/2_2_global.def
