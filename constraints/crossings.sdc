# core to ring node
# clk and ring_clk are asynchronous. Each crossing ends on a synchronizer or on data that the
# four-phase handshake holds still while it is sampled, so only its delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ring node to core
# the same handshake and synchronizers in the other direction, with the same bound
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
