# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the functional core period, which bounds the crossings in this mode too
if {![info exists core_period]} {
    set core_period 941
}

# shift mode
# test mode is static during test, so the resets follow their pins and the clock gates open on
# scan_en; scan_en itself is a timed input, which times both shift and capture
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# core ports
set core_inputs [get_ports {hist_tdata[*] hist_tvalid hist_tlast echo_tready img_in_data[*] img_in_valid
    rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {hist_tready echo_tdata[*] echo_tuser[*] echo_tvalid echo_tlast img_out_data[*]
    img_out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring ports, with the ring chain
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_rst_n scan_in[8]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[8]}]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

source constraints/crossings.sdc

# scan enable
# scan_en serves the chains of both clocks and is timed against clk. It only switches between
# shift and capture, so its path into the ring chain is bounded by one shift period here instead
# of by the one-core-period bound of the handshakes, which would apply on top of its 5 ns input delay.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
