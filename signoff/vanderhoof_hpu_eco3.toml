include = "signoff/vanderhoof_hpu_eco3.limits.toml"
design = "eco3/vanderhoof_hpu_eco3.json"

# the crossing repair: release 1.6 with the template and configuration crossings mended across a
# core reset, as a metal-only ECO on release 1.6's final layout with its spare cells
[files]
synth = "build/eco3/synth/vanderhoof_hpu.v"
def = "build/eco3/flow/6_final.def"
gds = "build/eco3/flow/6_final.gds"

# The SoC feeds the block from its bumps onto the M9 straps, each taken as fed at two points 50 um
# apart, as far from the south edge as from the north edge.
[power]
sources.VDD = [
    ["M9", 7.76, 23.6],
    ["M9", 7.76, 73.6],
    ["M9", 18.56, 23.6],
    ["M9", 18.56, 73.6],
    ["M9", 29.36, 23.6],
    ["M9", 29.36, 73.6],
    ["M9", 40.16, 23.6],
    ["M9", 40.16, 73.6],
    ["M9", 50.96, 23.6],
    ["M9", 50.96, 73.6],
    ["M9", 61.76, 23.6],
    ["M9", 61.76, 73.6],
    ["M9", 72.56, 23.6],
    ["M9", 72.56, 73.6],
    ["M9", 83.36, 23.6],
    ["M9", 83.36, 73.6],
    ["M9", 94.16, 23.6],
    ["M9", 94.16, 73.6],
    ["M9", 104.96, 23.6],
    ["M9", 104.96, 73.6],
    ["M9", 115.76, 23.6],
    ["M9", 115.76, 73.6],
    ["M9", 126.56, 23.6],
    ["M9", 126.56, 73.6],
    ["M9", 137.36, 23.6],
    ["M9", 137.36, 73.6],
    ["M9", 148.16, 23.6],
    ["M9", 148.16, 73.6],
    ["M9", 158.96, 23.6],
    ["M9", 158.96, 73.6],
    ["M9", 169.76, 23.6],
    ["M9", 169.76, 73.6],
    ["M9", 180.56, 23.6],
    ["M9", 180.56, 73.6],
    ["M9", 191.36, 23.6],
    ["M9", 191.36, 73.6],
]
sources.VSS = [
    ["M9", 4.16, 23.6],
    ["M9", 4.16, 73.6],
    ["M9", 14.96, 23.6],
    ["M9", 14.96, 73.6],
    ["M9", 25.76, 23.6],
    ["M9", 25.76, 73.6],
    ["M9", 36.56, 23.6],
    ["M9", 36.56, 73.6],
    ["M9", 47.36, 23.6],
    ["M9", 47.36, 73.6],
    ["M9", 58.16, 23.6],
    ["M9", 58.16, 73.6],
    ["M9", 68.96, 23.6],
    ["M9", 68.96, 73.6],
    ["M9", 79.76, 23.6],
    ["M9", 79.76, 73.6],
    ["M9", 90.56, 23.6],
    ["M9", 90.56, 73.6],
    ["M9", 101.36, 23.6],
    ["M9", 101.36, 73.6],
    ["M9", 112.16, 23.6],
    ["M9", 112.16, 73.6],
    ["M9", 122.96, 23.6],
    ["M9", 122.96, 73.6],
    ["M9", 133.76, 23.6],
    ["M9", 133.76, 73.6],
    ["M9", 144.56, 23.6],
    ["M9", 144.56, 73.6],
    ["M9", 155.36, 23.6],
    ["M9", 155.36, 73.6],
    ["M9", 166.16, 23.6],
    ["M9", 166.16, 73.6],
    ["M9", 176.96, 23.6],
    ["M9", 176.96, 73.6],
    ["M9", 187.76, 23.6],
    ["M9", 187.76, 73.6],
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

# release 1.4's template store, not in the derivative, whose wrapper stands among the RTL files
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
to = ["u_sequencer.wide.u_template.u_ram.addr_in", "u_sequencer.wide.u_template.u_ram.wd_in"]
reason = "held by the ring node for the whole template handshake; the sequencer writes them into the template store only after the synchronized template request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.cross_count_value"]
to = ["u_ring.framing_errors"]
reason = "held by the core from before its count request rises until the acknowledge returns; the ring node loads the count only on the synchronized request"

# The repair fills the slot of release 1.6: the same ports, pin shapes and order, and outline, so
# that the SoC takes it where release 1.6 stood. As a change in metal alone it also keeps release
# 1.6's placement, clock tree and every shape from V5 up.
[frozen]
start = "build/lowpower/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only ECO of the crossing repair on the spare cells of release 1.6, in release 1.6's slot: its pins, their order and its outline are release 1.6's"

# a second bench of the same top for the mutants of the extra draws that the first bench missed:
# the reset release in functional and test mode, the framing error count to 255, and peaks with
# sub-bin offsets of +32 and -32 after an earlier echo
[[extra_bench]]
top = "hpu_mutants_tb"
files = ["build/eco3/tests/mutants/hpu_mutants_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=resets", "+test=framing_count", "+test=offsets"]
