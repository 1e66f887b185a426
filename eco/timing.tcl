set corners {slow fast}
source flow/load.tcl
source flow/report_scenes.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/shift_mode.tcl

# Extraction drops the router's patches, so nothing of this session is saved but the SPEF.
if {[info exists ::env(EXTRACT)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(EXTRACT)
    set parasitics $::env(EXTRACT)
} else {
    set parasitics $::env(PARASITICS)
}
foreach corner $corners {
    read_spef -corner $corner $parasitics
    read_spef -corner shift_$corner $parasitics
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 5 -format end
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -format end
report_scenes
