# 12-tap derivative: its own synthesis at 941 ps in a 2:1 outline at 54%
set results build/taps12/flow
set synthesis build/taps12/synth

# floorplan
# The core is sized for the cells, the spare groups that its grid will hold and the five SRAMs.
set utilization 0.54
set spare_grid taps12/spare_grid.tcl

# image-bus stage fences, stage 2 at mid-width
set fence_density 0.5
set fence_gap 4.0

# Partial blockages let global placement fill the bus band outside the fences to this share at
# most, so that its horizontal tracks keep room for the bus.
set band_density 60

# M5 straps twice as dense in the bus band, which has no M6 straps
set band_strap_pitch 2.7

# placement
set place_density 0.62

# spare groups on a square grid over the standard-cell rows, and spare flops of ring_clk
set spare_pitch 20.0
set ring_spares 3
