include = "signoff/vanderhoof_hpu_eco1.limits.toml"
design = "eco/vanderhoof_hpu_eco1.json"

# the ECO on the released layout, with the patched RTL synthesized again
[files]
synth = "build/eco1/synth/vanderhoof_hpu.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

# The SoC feeds the block from its bumps onto the M9 straps. Each strap is taken as fed at two
# points, 50 um apart, near a quarter and three quarters of its height.
[power]
sources.VDD = [
    ["M9", 7.76, 20.9],
    ["M9", 7.76, 70.9],
    ["M9", 18.56, 20.9],
    ["M9", 18.56, 70.9],
    ["M9", 29.36, 20.9],
    ["M9", 29.36, 70.9],
    ["M9", 40.16, 20.9],
    ["M9", 40.16, 70.9],
    ["M9", 50.96, 20.9],
    ["M9", 50.96, 70.9],
    ["M9", 61.76, 20.9],
    ["M9", 61.76, 70.9],
    ["M9", 72.56, 20.9],
    ["M9", 72.56, 70.9],
    ["M9", 83.36, 20.9],
    ["M9", 83.36, 70.9],
    ["M9", 94.16, 20.9],
    ["M9", 94.16, 70.9],
    ["M9", 104.96, 20.9],
    ["M9", 104.96, 70.9],
    ["M9", 115.76, 20.9],
    ["M9", 115.76, 70.9],
    ["M9", 126.56, 20.9],
    ["M9", 126.56, 70.9],
    ["M9", 137.36, 20.9],
    ["M9", 137.36, 70.9],
    ["M9", 148.16, 20.9],
    ["M9", 148.16, 70.9],
    ["M9", 158.96, 20.9],
    ["M9", 158.96, 70.9],
    ["M9", 169.76, 20.9],
    ["M9", 169.76, 70.9],
]
sources.VSS = [
    ["M9", 4.16, 20.9],
    ["M9", 4.16, 70.9],
    ["M9", 14.96, 20.9],
    ["M9", 14.96, 70.9],
    ["M9", 25.76, 20.9],
    ["M9", 25.76, 70.9],
    ["M9", 36.56, 20.9],
    ["M9", 36.56, 70.9],
    ["M9", 47.36, 20.9],
    ["M9", 47.36, 70.9],
    ["M9", 58.16, 20.9],
    ["M9", 58.16, 70.9],
    ["M9", 68.96, 20.9],
    ["M9", 68.96, 70.9],
    ["M9", 79.76, 20.9],
    ["M9", 79.76, 70.9],
    ["M9", 90.56, 20.9],
    ["M9", 90.56, 70.9],
    ["M9", 101.36, 20.9],
    ["M9", 101.36, 70.9],
    ["M9", 112.16, 20.9],
    ["M9", 112.16, 70.9],
    ["M9", 122.96, 20.9],
    ["M9", 122.96, 70.9],
    ["M9", 133.76, 20.9],
    ["M9", 133.76, 70.9],
    ["M9", 144.56, 20.9],
    ["M9", 144.56, 70.9],
    ["M9", 155.36, 20.9],
    ["M9", 155.36, 70.9],
    ["M9", 166.16, 20.9],
    ["M9", 166.16, 70.9],
    ["M9", 176.96, 20.9],
    ["M9", 176.96, 70.9],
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

# The ECO starts from the released layout and keeps its ports, pins, outline, placement and clock
# tree. Placement reports the cells that the patch removed: the logic of the replaced cones, swept
# once it had no load. The clock tree reports the new flops of the limit, each hung on a leaf of the
# released tree that clocks registers of its own enable. No resized cell moved and no clock buffer
# was resized.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # placement: logic without a load after the patch
    "_46072_", "_48193_", "_48194_", "_48238_", "_48242_", "_48252_", "_48258_", "_48259_",
    "_48260_", "_48261_", "_48262_", "_48263_", "_48264_", "_48265_", "_48266_", "_48267_",
    "_48268_", "_48269_", "_48270_", "_48271_", "_48272_", "_48273_", "_48274_", "_48275_",
    "_48276_", "_48277_", "_48278_", "_48279_", "_48280_", "_48281_", "_48282_", "_48283_",
    "_48287_", "_48288_", "_48295_", "_48300_", "_48301_", "_48306_", "_48307_", "_48308_",
    "_48309_", "_48310_", "_48311_", "_48312_", "_48313_", "_48314_", "_48315_", "_48316_",
    "_48317_", "_48318_", "_48319_", "_48320_", "_48321_", "_48322_", "_48324_", "_48325_",
    "_48326_", "_48465_", "_48466_", "_48467_", "_48468_", "_48469_", "_48470_", "_48471_",
    "_48472_", "_48473_", "_48474_", "_48475_", "_48477_", "_48478_", "_48479_", "_48480_",
    "_48481_", "_48482_", "_48616_", "_48617_", "_48618_", "remap2754", "remap2781",
    "u_finalize.echo_word[57]$_DFFE_PP__2445", "u_finalize.echo_word[58]$_DFFE_PP__2444",
    # clock_tree: flops of the limit and of its tag
    "u_ring.limit*", "u_ring.cross_config_limit_tag*", "u_ring_core.config_limit_tag*",
    "u_sequencer.pair_limit_tag*", "u_pileup.corr_limit_tag*", "u_filter.filt_limit_tag*",
    "u_peak.limit_tag*", "u_finalize.limit_tag*",
]
reason = "functional ECO of release 1.1, the echo limit per zone: the listed cells of the 1.0 layout are the cones of the changed registers and the tie cells of the tag bits, which the patch left without a load and removed; the listed flops are the 17 new registers of the limit, its held crossing copy and its tag, which the clock tree reports as new sinks"

# bounds a little above the trial run of the ECO (327 added, 81 removed, 6 resized, 821 nets)
[[goal]]
figure = "cells_added"
max = 360

[[goal]]
figure = "cells_removed"
max = 90

[[goal]]
figure = "cells_resized"
max = 12

[[goal]]
figure = "nets_rerouted"
max = 900
