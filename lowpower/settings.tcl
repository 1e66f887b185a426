# low-power 12-tap derivative: release 1.5's settings, in its own folders, with the macros' clocks
# gated
source taps12/settings.tcl
set results build/lowpower/flow
set synthesis build/lowpower/synth

# floorplan
# The core of the 12-tap derivative, whose slot the release fills: width, height and bottom edge in
# um, as its floorplan solved them for 54% utilization (die 194.4 x 97.2 um).
set slot_core {190.080 92.880 2.160}

# clock tree
# Each SRAM's gate is fed from a tree net whose driver stands at most this far away, in um, and
# its clock must arrive within macro_clock_bound ps of the mean arrival of the registers that
# feed the SRAM.
set sram_gate_reach 80
set macro_clock_bound 25
# The tree keeps the builder's own clustering. Release 1.5's leaf nets hold 22 to 46 sinks over
# 12 to 58 um, bound by the leaf buffer's load rather than by a cluster limit, and clusters
# bounded from that spread gave as many tree buffers or more at twice the skew in run 024.
set tree_clustering {}
