# the spliced DEF read back as the final database, its netlist and its extraction
set corners {slow fast}
source flow/load.tcl
source flow/report_scenes.tcl
set results $::env(RESULTS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $results/6_final.def
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/shift_mode.tcl

check_placement -verbose
write_db $results/6_final.odb
write_verilog $results/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
    read_spef -corner shift_$corner $results/6_final.spef
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 5 -format end
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -format end
report_scenes
