source flow/load.tcl
read_db $results/2_2_global.odb
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# port buffers
# Every switching port keeps a buffer, so later repairs leave buffers in. buffer_ports passes
# over the inputs under case analysis, which get theirs by hand.
buffer_ports
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
}
repair_design -case_ports
repair_timing -setup -skip_buffer_removal

report_worst_slack -max
report_tns
write_db $results/2_3_resize.odb
write_def $results/2_3_resize.def
