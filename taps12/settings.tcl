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

# The ring node's region reaches this far west of the westmost ring pin, in um, and holds the
# ring node's registers at this density.
set ring_region_reach 10.0
set ring_region_density 0.4

# The scan_en tree is sized with this share of each slew limit in hand, in percent: placement's
# wire estimate against the routed extraction, and the sign-off's extraction against the flow's.
set scan_enable_slew_margin 25

# spare groups on a square grid over the standard-cell rows, and spare flops of ring_clk
set spare_pitch 20.0
set ring_spares 3

# clock tree and repair
# Hold is repaired on global-route estimates. Detailed routing and extraction took 1.7 ps from the
# worst hold slack at FF in the first pass (+10.2 ps at global route, +8.5 ps extracted), so repair
# aims 4 ps above the flow's 10 ps target.
set hold_margin 14
