# compact derivative: the function of release 1.1 at 941 ps in a 2:1 outline at 68%
set results build/compact/flow
set synthesis build/eco1/synth
set utilization 0.68

# image-bus stage fences, stage 2 at mid-width
set fence_density 0.5
set fence_gap 4.0

# Partial blockages let global placement fill the bus band outside the fences to 60% at most.
# With the fences that holds the band under release 1.1's 52%, so that its horizontal tracks keep
# room for the bus.
set band_density 60

# M5 straps twice as dense in the bus band, which has no M6 straps
set band_strap_pitch 2.7

# The placer needs at least 0.75 here, because the bus band blockage takes part of the free area.
set place_density 0.75

# spare groups on a square grid over the standard-cell rows, and spare flops of ring_clk
set spare_pitch 20.0
set ring_spares 3
