# Vanderhoof-HPU

Vanderhoof-HPU is the pile-up-corrected histogram peak extractor of an automotive flash-lidar
SoC. It takes one 1,024-bin dTOF histogram per zone from the sensor tier on a 64-bit
AXI4-Stream, corrects it for pile-up, correlates it with a pulse template, estimates the
background threshold and sends the strongest echoes of each zone, at most four or the zone's echo
limit, with sub-bin position, on a second AXI4-Stream. Configuration, the echo limit and templates
arrive over the SoC's register ring, and the ambient-image bus crosses the block in three register
stages. The block is hardened flat in ASAP7 with five SRAM macros at 941 ps (1.0625 GHz). Release
1.8, the latest, is release 1.6, the low-power 12-tap derivative, with the two crossings from the
register ring to the core mended across a core reset, as in release 1.7, and with the core taking
a standing configuration request again after a core reset, so that `hist_tready` no longer waits
for the copy; it is made in metal alone on release 1.6's final layout with seven of its spare
cells, in release 1.6's slot, and takes release 1.7's place in configuration
`vanderhoof_hpu_eco3`.

![Final layout of release 1.8 by unit](doc/layout_eco3.png)

The final layout of release 1.8 (run 028), with the standard cells coloured by unit, the spare
cells in black, the seven spares that the repair takes ringed in red beside the ring node, the row
of five SRAMs along the north edge, the image-bus band with its three fenced stages and the pin
groups (`make eco3-picture`).

## Release 1.8

| Target | Specification | Release 1.8 | Run | State |
|---|---|---|---|---|
| `hist_tready` after a core reset alone | 7 to 35 `clk` cycles after the release (integration notes, Clocks and resets) | test `core_reset`: 41 resets of four `clk` edges from 0 to 30 ns after a `GAIN` write rise by edge 11 (release 1.7's logic: up to 64), all 81 after a transfer by edge 32 and 24 with nothing in flight by edge 35; test `crossing_sweep`: 490 of 515 after a transfer by edge 35, 25 at edge 36 to 39 | 028 | missed by up to 4 cycles after a reset during which, or within four `clk` cycles after whose release, the ring node ends the transfer, listed below; met otherwise |
| Crossings across a core reset | each request acknowledged once; `STATUS` bits 0 and 1, once clear, clear until the next write to their crossing, or for bit 0 the next core reset; a `TEMPLATE_WRITE` accepted while `rst_n` is low written whole | test `core_reset` passes with both rules in every test; release 1.7's logic fails only the time to `hist_tready` (62 faults), release 1.6's RTL 3 echo, 13 bit-1 and 23 bit-0 faults | 028 | met |
| Function | release 1.6's otherwise, bit-exact against the model | 12 of 12 bench runs on the RTL, 24 of 24 on the synthesized and final netlists | 028 | met |
| Coverage | 90% of lines and branches (sign-off bars) | 100% lines, 98.8% branches by the design's own bench | 028 | met |
| Mutants | 85% of all, 70% of control (sign-off bars); new lines' mutants killed | 93.3% of all, 95.0% of control; survivors 7, 14 and 102, each killed by a bench that probes inside the design; 10 of 10 of the repair's lines | 028; new lines in CI | met |
| Equivalence | final netlist equal to the new synthesis and the RTL | sign-off `equiv` and `rtl` pass; patch simulated against the new synthesis, 0 of 7,689 registers differing on 4 x 8,192 patterns | 028 | met |
| Slot and metal only | release 1.6's ports, pins, pin order and outline; placement, clock tree and V5 up unchanged | frozen check 16 of 16 against release 1.6's final DEF; 7 of 494 spares taken, 22 nets routed again on M2 to M5 | 028 | met |
| Setup and hold | no violation, both modes, every corner | +24.2 ps at SS, +10.9 ps hold at FF, as release 1.6; changed paths at least +128.5 ps setup and +42.3 ps hold | 028 | met |
| Power, leakage, IR drop | at most 32.0 mW (locked goal); 2% per rail | 29.28 mW; standard-cell leakage 49.00 uW; 0.80% | 028 | met |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC on 40 of 200 windows, LVS clean | 028 | met |
| Own checks | floorplan and scan, scan shift, four-state reset, utilization, skew, SRAM clocks, leakage, Vt, spares | all pass; utilization 56.4% at the end, SLVT 7.3% without spares, nine chains shift | 028 | met |
| Hand-off views | built and read back, abstract equal to release 1.6's | LEF, Liberty SS/TT/FF, netlists, SPEF, SDC of both modes, pins, scan chains, GDS, spare list; every read-back passes; 820 pins and size equal | 028 | met |

Every figure in the table comes from run 028 ([runs/028_configuration_take.rst](runs/028_configuration_take.rst)):
the sign-off's from its recorded run on the build of commit `9c57a6d`'s sources in
[runs/signoff.csv](runs/signoff.csv) (rows `vanderhoof_hpu_eco3`), "SIGNOFF PASS
vanderhoof_hpu_eco3: 30 passed", and the bench's, the patch check's, the own checks' and the views'
from the same build; the bench figures are those of the simulator at RTL. The interface's section
Crossing repair gives what firmware sees, and the measurement of core resets (`make eco3-measure`)
is in the document Vanderhoof-HPU verification, section Release 1.8.

The miss: after a core reset during which, or within four `clk` cycles after whose release, the
ring node ends a configuration transfer that the core took before the reset, the core has lost the
values and the copy follows the transfer, so `hist_tready` rises up to 39 `clk` cycles after the
release (25 of the 515 resets after a transfer in `crossing_sweep`, of 14 to 30 edges; release 1.7
up to 64, release 1.6 up to 25 in the same sweep). The core's registers leave reset some cycles
after `rst_n` rises and see the node's request through a two-stage synchronizer, so a request that
falls within four cycles after the release reaches them as if it had fallen during the reset. The
core cannot keep the taken values across such a reset without a state that a power-up reset would
leave unknown (design review, finding 44). `make eco3-measure` runs that test, which fails the
bound there and nowhere else.

Release 1.8 is signed off and tagged `v1.8` at `8d83d80`. Run 029
([runs/029_release_1_8.rst](runs/029_release_1_8.rst)), `make signoff` from a clean checkout of
`8d83d80`, signed off all eight configurations in 68 min, each "SIGNOFF PASS", with every final
DEF byte for byte that of its earlier run (release 1.8's `3ea1292d`, run 028's) and every `record`
check within its margin; the release run, `signoff run signoff/vanderhoof_hpu_eco3.toml
--release`, then passed on the same build (30 passed; lines 100%, branches 98.8%, mutants 93.3% of
all and 95.0% of control by the design's own bench). The commits after `8d83d80` change documents
and run records only.

## Releases

| Release | Commit, tag | Configuration | State |
|---|---|---|---|
| 1.0 | `48409e4`, `v1.0` | `vanderhoof_hpu` | signed off in run 008 |
| 1.1, echo limit, ECO on the 1.0 database | `849830d`, `v1.1` | `vanderhoof_hpu_eco1` | signed off in run 011 |
| 1.2, speed grade 2 at 888 ps | `b4b800c`, `v1.2` | `vanderhoof_hpu_grade2` | signed off in run 014 |
| 1.3, compact derivative with spare cells | `1dca323`, `v1.3` | `vanderhoof_hpu_compact` | signed off in run 017 |
| 1.4, zone range check, metal-only ECO on 1.3 | `01f5ee5`, `v1.4` | `vanderhoof_hpu_eco2` | signed off in run 019 |
| 1.5, 12-tap derivative with a 256x64 template store | `31dadbc`, `v1.5` | `vanderhoof_hpu_taps12` | signed off in run 023 |
| 1.6, low-power derivative in the slot of 1.5 | `a5b7e6d`, `v1.6` | `vanderhoof_hpu_lowpower` | signed off in run 025 |
| 1.7, crossing repair, metal-only ECO on 1.6 | `d62fb32`, `v1.7` | `vanderhoof_hpu_eco3` at its tag | signed off in run 027 |
| 1.8, configuration take after a core reset, metal-only ECO on 1.6 | `8d83d80`, `v1.8` | `vanderhoof_hpu_eco3` | signed off in run 029 |

Release 1.8 takes release 1.7's place in folder `eco3/`, build folder `build/eco3` and
configuration `vanderhoof_hpu_eco3`, with the same limits and frozen checks; release 1.7 builds
and signs off from its tag `v1.7`. The figures, notes and open items of releases 1.0 to 1.7, and
the make targets of each, are in [doc/releases.rst](doc/releases.rst).

Open in release 1.8: `hist_tready` rises up to 39 `clk` cycles after a core reset during which, or
within four `clk` cycles after whose release, the ring node ends a configuration transfer that the
core took before the reset, against 35 (the miss above); the sign-off's mutant survivors 7, 14 and
102 are killed only by benches that probe inside the design, outside the sign-off (the take watch,
the macro clock bench and the template store watch); the SRAM views are typical-only estimates
without layout, so SRAM timing, power and IR drop are estimates and the SRAMs are black boxes in
DRC and LVS; the DRC deck runs on a sample of the die's windows; the reset measurements are samples
in simulation, and the synchronizers resolve at once there; `ID` reads revision 0x03 in releases
1.6, 1.7 and 1.8 alike, so firmware cannot tell them apart by it.

## Building and signing off

    make ci

runs what CI runs: the testbench with coverage and mutants through the sign-off command, the flow
through placement with its checks, the equivalence proofs, the early sign-off, the floorplan and
scan checks and the failing case of each own check, for every release side by side.
`bash .ci/run` does the same from a clean checkout. Its items run in seven streams side by side
(the proofs, speed grade 2, releases 1.1, 1.3 and 1.4, release 1.5, release 1.6, release 1.8,
and release 1.0). Release 1.8's stream (`eco3-ci`) runs its bench, coverage and mutants through
the sign-off command, test `core_reset` on release 1.6's RTL and on release 1.7's logic, each of
which must fail (`eco3-before`), the measurement of core resets, which must fail the bound on
`hist_tready` only in the listed miss (`eco3-measure`), the take watch on the sign-off's tests and
the ten mutants of the repair's lines (`eco3-mutants`). On a clean clone of `8d83d80`, with an empty HOME and no other
environment, it took 8 min 31 s, beside the first minutes of run 029.

    make signoff

rebuilds release 1.0 from synthesis to GDS and signs it off, then each later release after the
one that it starts from, in two streams, each with the sign-off command, the project's own checks
on the final layout and the hand-off views with their read-back. Release 1.6 runs as `make
signoff-lowpower` (stages `lowpower-source`, `lowpower-synth`, `lowpower-floorplan`,
`lowpower-place`, `lowpower-cts`, `lowpower-route`, `lowpower-finish`, `lowpower-leakage`,
`lowpower-gds`, then `lowpower-checks` and `lowpower-views` into `build/lowpower/views`). Release
1.8 follows it in the same stream as `make signoff-eco3` (stages `eco3-source`, `eco3-synth`,
`eco3-patch`, `eco3-route`, `eco3-finish`, `eco3-gds` on release 1.6's final database, then
`eco3-checks` and `eco3-views` into `build/eco3/views`). `signoff run
signoff/vanderhoof_hpu_eco3.toml --release` is its release run. `make eco3-paths` reports the
slack of the changed paths on both layouts.

The project needs the installed sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator, KLayout, SymbiYosys with Yices,
and the tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` holds every generated file and is not committed.

## Documents

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the SoC integration notes in
[doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the verification in
[doc/verification.rst](doc/verification.rst) and the runs in [runs/runs.rst](runs/runs.rst).

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | release 1.0's RTL, testbenches and SRAM models, reference model, vectors, failing cases, unit benches and proofs |
| `constraints/` | SDC for the `func` and `shift` modes, and speed grade 2's |
| `flow/`, `scripts/` | layout stages in OpenROAD Tcl, the shared make rules, GDS merge and views; the project's own checks and reports |
| `tools/` | synthesis script, tool command lines and tool notes |
| `eco/`, `grade2/`, `compact/`, `eco2/`, `taps12/` | releases 1.1 to 1.5: patches, settings, stages and make targets |
| `lowpower/` | release 1.6: RTL patch, settings, floorplan, tree step, macro clock bench, mutants, measurement and make targets |
| `eco3/` | release 1.8 (release 1.7 at its tag): RTL and bench patches, the patch description onto the spares, the netlist edit, the changed paths' report, the take watch, mutants and make targets |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/`, `doc/` | run records and recorded sign-off figures; documents and layout pictures |
