# clocks
# clk runs at 941 ps unless a speed grade's constraints set core_period first
if {![info exists core_period]} {
    set core_period 941
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan shift is off in functional use
set_case_analysis 0 [get_ports scan_en]
# test mode is off in functional use, so the resets come from their synchronizers
set_case_analysis 0 [get_ports test_mode]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# histogram input
set hist_inputs [get_ports {hist_tdata[*] hist_tvalid hist_tlast}]
set_input_delay {*}$core -max 425 $hist_inputs
set_input_delay {*}$core -min 0 $hist_inputs
set_output_delay {*}$core -max 425 [get_ports hist_tready]
set_output_delay {*}$core -min 0 [get_ports hist_tready]

# echo output
set echo_outputs [get_ports {echo_tdata[*] echo_tuser[*] echo_tvalid echo_tlast}]
set_output_delay {*}$core -max 375 $echo_outputs
set_output_delay {*}$core -min 0 $echo_outputs
set_input_delay {*}$core -max 375 [get_ports echo_tready]
set_input_delay {*}$core -min 0 [get_ports echo_tready]

# image bus
set image_inputs [get_ports {img_in_data[*] img_in_valid}]
set_input_delay {*}$core -max 470 $image_inputs
set_input_delay {*}$core -min 0 $image_inputs
set image_outputs [get_ports {img_out_data[*] img_out_valid}]
set_output_delay {*}$core -max 470 $image_outputs
set_output_delay {*}$core -min 0 $image_outputs

# register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports
# Nothing samples the chains in functional use, but the pins still switch, so each side gets half
# a period of the chain's clock. Chain 8 runs on ring_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 470 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 470 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# resets
# rst_n and ring_rst_n are asynchronous to both clocks and only reach the asynchronous clears of
# their reset synchronizers here, so their delay is bounded to one core period and hold is left out
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# a reset assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

source constraints/crossings.sdc
