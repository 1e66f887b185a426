source flow/load.tcl
read_db $results/2_1_scan.odb
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# The band blockages have served the placer. The legalizer would take them for hard ones and
# fault the taps and spares under them, so they go now.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

write_db $results/2_2_global.odb
write_def $results/2_2_global.def
