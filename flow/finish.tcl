set corners {slow fast}
source flow/load.tcl
source flow/report_scenes.tcl
read_db $results/4_route.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/shift_mode.tcl

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results/5_final.odb
write_def $results/5_final.def
write_verilog $results/5_final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_final.spef
foreach corner $corners {
    read_spef -corner $corner $results/5_final.spef
    read_spef -corner shift_$corner $results/5_final.spef
}
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -format end
report_scenes
report_design_area
