source flow/load.tcl
read_db $results/1_floorplan.odb
source flow/read_constraints.tcl
set db [ord::get_db]
set block [ord::get_db_block]
source taps12/ring_region.tcl

# first placement, which places the spare groups and orders the chains, with the ring node in its
# region by the ring pins
set region [ring_region]
global_placement -density $place_density

# The spare grid keeps out of the fences. The ring node's region is not one, since other cells may
# share it, so it is taken away while the spares are placed and made again after.
odb::dbGroup_destroy [$block findGroup ring_node]
odb::dbRegion_destroy $region
source compact/spares.tcl
ring_region
source flow/scan_stitch.tcl

write_db $results/2_1_scan.odb
write_def $results/2_1_scan.def
