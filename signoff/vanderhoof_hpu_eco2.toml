include = "signoff/vanderhoof_hpu_eco2.limits.toml"
design = "eco2/vanderhoof_hpu_eco2.json"

# the range check wired in metal onto the spares of the compact derivative's final layout, with the
# patched RTL synthesized again
[files]
synth = "build/eco2/synth/vanderhoof_hpu.v"
def = "build/eco2/flow/6_final.def"
gds = "build/eco2/flow/6_final.gds"

# The SoC feeds the block from its bumps onto the M9 straps. Each strap is taken as fed at two
# points, 50 um apart, at the same distance from the south and north edges.
[power]
sources.VDD = [
    ["M9", 7.76, 15.1],
    ["M9", 7.76, 65.1],
    ["M9", 18.56, 15.1],
    ["M9", 18.56, 65.1],
    ["M9", 29.36, 15.1],
    ["M9", 29.36, 65.1],
    ["M9", 40.16, 15.1],
    ["M9", 40.16, 65.1],
    ["M9", 50.96, 15.1],
    ["M9", 50.96, 65.1],
    ["M9", 61.76, 15.1],
    ["M9", 61.76, 65.1],
    ["M9", 72.56, 15.1],
    ["M9", 72.56, 65.1],
    ["M9", 83.36, 15.1],
    ["M9", 83.36, 65.1],
    ["M9", 94.16, 15.1],
    ["M9", 94.16, 65.1],
    ["M9", 104.96, 15.1],
    ["M9", 104.96, 65.1],
    ["M9", 115.76, 15.1],
    ["M9", 115.76, 65.1],
    ["M9", 126.56, 15.1],
    ["M9", 126.56, 65.1],
    ["M9", 137.36, 15.1],
    ["M9", 137.36, 65.1],
    ["M9", 148.16, 15.1],
    ["M9", 148.16, 65.1],
]
sources.VSS = [
    ["M9", 4.16, 15.1],
    ["M9", 4.16, 65.1],
    ["M9", 14.96, 15.1],
    ["M9", 14.96, 65.1],
    ["M9", 25.76, 15.1],
    ["M9", 25.76, 65.1],
    ["M9", 36.56, 15.1],
    ["M9", 36.56, 65.1],
    ["M9", 47.36, 15.1],
    ["M9", 47.36, 65.1],
    ["M9", 58.16, 15.1],
    ["M9", 58.16, 65.1],
    ["M9", 68.96, 15.1],
    ["M9", 68.96, 65.1],
    ["M9", 79.76, 15.1],
    ["M9", 79.76, 65.1],
    ["M9", 90.56, 15.1],
    ["M9", 90.56, 65.1],
    ["M9", 101.36, 15.1],
    ["M9", 101.36, 65.1],
    ["M9", 112.16, 15.1],
    ["M9", 112.16, 65.1],
    ["M9", 122.96, 15.1],
    ["M9", 122.96, 65.1],
    ["M9", 133.76, 15.1],
    ["M9", 133.76, 65.1],
    ["M9", 144.56, 15.1],
    ["M9", 144.56, 65.1],
    ["M9", 155.36, 15.1],
    ["M9", 155.36, 65.1],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Clock domain crossings between clk and ring_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cross_config_request", "u_ring.cross_count_ack", "u_ring.cross_template_request", "u_ring_core.cross_config_ack", "u_ring_core.cross_copy_request", "u_ring_core.cross_count_request", "u_ring_core.cross_template_ack"]
reason = "request and acknowledge bits of the four-phase handshakes, each a register in its own domain sampled by a two-stage sync_bit in the other"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.u_sync.stage1", "u_reset_ring.u_sync.stage2"]
modes = ["func"]
reason = "the ring reset pin is asserted asynchronously and released through sync_reset in ring_clk; in test mode the resets follow the pins"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.u_sync.stage1", "u_reset_core.u_sync.stage2"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through sync_reset in clk; in test mode the resets follow the pins"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_config_gain", "u_ring.cross_config_offset", "u_ring.cross_config_limit_tag"]
reason = "held by the ring node from before its configuration request rises until the acknowledge is seen low; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_template_number", "u_ring.cross_template_data"]
to = ["u_sequencer.u_template.u_ram.addr_in", "u_sequencer.u_template.u_ram.wd_in"]
reason = "held by the ring node for the whole template handshake; the sequencer writes them into the template store only after the synchronized template request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.cross_count_value"]
to = ["u_ring.framing_errors"]
reason = "held by the core from before its count request rises until the acknowledge returns; the ring node loads the count only on the synchronized request"

# The ECO is made in metal alone on the compact derivative's final layout: its spare cells are
# rewired and no cell is added, removed, moved or resized. Only the patch's nets are routed again,
# on M2 to M5, so M6 and above and their vias are held. M1 is not held, because the new V1 vias'
# enclosures on the cells' M1 pins count as M1 changes (40 in the trial, run 018); no M1 wire is
# drawn.
[frozen]
start = "build/compact/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only ECO of release 1.4, the zone range check, on the spare cells of the compact derivative"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patch's nets, from the trial (run 018): its new nets, the released nets that gained or lost a
# pin, the tie nets that lost one, the taken flop's chain net and two neighbours of the rule check
[[goal]]
figure = "nets_rerouted"
min = 44
max = 44

# a second bench of the same top for the mutants of the extra draws that the first bench missed:
# the reset release in functional and test mode, the framing error count to 255, and peaks with
# sub-bin offsets of +32 and -32 after an earlier echo
[[extra_bench]]
top = "hpu_mutants_tb"
files = ["tests/mutants/hpu_mutants_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=resets", "+test=framing_count", "+test=offsets"]
