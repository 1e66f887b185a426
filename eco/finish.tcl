set corners {slow fast}
source flow/load.tcl
set results $::env(RESULTS)
read_db $results/4_route.odb

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/5_final.odb
write_def $results/5_final.def
write_verilog $results/5_final.v
