set design vanderhoof_hpu
set platform $::env(FLOW_HOME)/platforms/asap7
set results build/flow
set synthesis build/synth
set constraints constraints
set mode func
set clock_period 941
set asynchronous_inputs {rst_n ring_rst_n}

# floorplan
set utilization 0.54
set aspect_ratio 2.0
set core_margin 2.16
set macro_halo 2.0
set pin_channel 8.0

# pins
set bus_pitch 0.064
set bus_layers {M4 M6}
set edge_pitch 0.192
set edge_layer M5

# taps and grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set core_chains 8
set ring_chains 1

# clock tree and repair
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew 25
set hold_margin 10
set setup_margin 20
# input ports of clk that repair and leakage recovery time at a larger input delay than the
# constraints give, by port name and delay in ps, for more margin on their paths
set port_delays {}

# routing
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# a derivative implementation, such as a speed grade, sets its own values last
if {[info exists ::env(SETTINGS)]} {
    source $::env(SETTINGS)
}
