# speed grade 2 at 888 ps, in the slot of release 1.1
set results build/grade2/flow
set synthesis build/grade2/synth
set constraints constraints/grade2
set slot grade2/slot.def
set clock_period 888

# image-bus stage fences, as wide as their flops need at the fence density, centred at these x
set stage_centres {west 90 east}
set fence_density 0.5
set fence_gap 4.0

# repair and leakage recovery keep every path 40 ps inside the period, twice the margin of 1.0
set setup_margin 40

# echo_tready feeds the echo FIFO's output load and its pointers through six levels of logic, so
# its paths are repaired as if the formatter took 60 ps more of the period
set port_delays {echo_tready 435}
