source flow/load.tcl
read_db $results/1_floorplan.odb
source flow/read_constraints.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# first placement, which places the spare groups and orders the chains
global_placement -density $place_density

source compact/spares.tcl
source flow/scan_stitch.tcl

write_db $results/2_1_scan.odb
write_def $results/2_1_scan.def
