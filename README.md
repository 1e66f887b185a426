# Vanderhoof-HPU

Vanderhoof-HPU is the pile-up-corrected histogram peak extractor of an automotive flash-lidar
SoC. It takes one 1,024-bin dTOF histogram per zone from the sensor tier on a 64-bit
AXI4-Stream, corrects it for pile-up, correlates it with a pulse template, estimates the
background threshold and sends the strongest echoes of each zone, at most four or the zone's echo
limit, with sub-bin position, on a second AXI4-Stream. Configuration, the echo limit and templates
arrive over the SoC's register ring, and the ambient-image bus crosses the block in three register
stages. The block is hardened flat in ASAP7 with five SRAM macros at 941 ps (1.0625 GHz). Release
1.6, the latest, is the 12-tap derivative of release 1.5 with each SRAM's clock gated by its chip
enable, in release 1.5's slot, at 29.3 mW against 42.1 mW.

![Final layout of release 1.6, the low-power derivative, by unit](doc/layout_lowpower.png)

The final layout of release 1.6 (run 024; run 025's rebuild draws the same picture byte for byte), with the standard cells coloured by unit, the spare
cells in black, the row of five SRAMs along the north edge, the image-bus band with its three
fenced stages and the pin groups (`make lowpower-picture`).

## Release 1.6

| Target | Specification | Release 1.6 | Run | State |
|---|---|---|---|---|
| Power at TT, sustained workload | at most 32.0 mW (locked goal) | 29.28 mW: SRAMs 17.86 mW (views 2.86 mW, the sign-off's estimates 15 mW), clock 3.60, flops 5.21, other logic 2.61 mW; release 1.5 42.10 mW | 024 | met |
| Standard cells' own power | no higher than release 1.5's 12.13 mW | 11.41 mW | 024 | met |
| Standard-cell leakage at TT after recovery | no higher than release 1.5's 59.75 uW | 49.00 uW (63.21 uW before recovery) | 024 | met |
| Function | release 1.5's, bit-exact against the model | 12 of 12 bench runs on the RTL, 24 of 24 on the synthesized and final netlists | 024 | met |
| Sustained throughput | at most 544 cycles per histogram | 520 at L = 1 and at L = 4 | 024 | met |
| Coverage | 90% of lines and branches (sign-off bars) | 100% lines, 98.8% branches by the design's own bench | 024 | met |
| Mutants | 85% of all, 70% of control (sign-off bars); new lines' mutants killed | 29 of 30, control 95.0%; survivors 14 and 102 killed outside the sign-off; 12 of 12 of the new lines | 024; new lines in CI | met |
| Equivalence | final netlist equal to synthesis and RTL | sign-off equiv and rtl pass; placed netlist proved against the RTL in CI | 024 | met |
| SRAM clock edges | an edge only with an access or in shift | 2,048 edges for 2,048 accesses at each bank, 60 for 60 at the template store (10,701 cycles) | 024 | met |
| SRAM clocks against their registers | within 25 ps at SS and FF, on extraction | +6.0 to +13.0 ps at SS, -2.7 to +2.8 ps at FF | 024 | met |
| Placement gate | worst slack at least 0 at SS, SLVT under 20%, no overflow | +11.22 ps, SLVT 10.5%, no overflow | 024 | met |
| Setup, 941 ps, 28 ps uncertainty, 5% OCV | no violation, both modes, every corner | func +24.2 / +217.9 / +305.5 ps at SS / TT / FF, shift +536.8 / +656.2 / +724.3 ps (release 1.5: +23.9 ps at SS) | 024 | met |
| Hold | no violation, both modes, every corner | +30.6, +20.0, +10.9 ps at SS, TT, FF (release 1.5: +12.5 ps at FF) | 024 | met |
| Hold buffers | counted against release 1.5's | 1,597, of which 132 on the SRAM input paths (1,560 and 55) | 024 | reported |
| Slew | 0.32 ns at SS | sign-off electrical items pass; SRAM clock pins 26.0 to 27.6 ps | 024 | met |
| Slot of release 1.5 | ports, pins, pin order and outline frozen against its final layout | 0 changes | 024 | met |
| Die area | at most 18,990 um2 (locked goal) | 18,895.68 um2 (194.400 x 97.200 um) | 024 | met |
| Cells | at most 80,000 | 35,227 at synthesis (release 1.5: 35,204), 39,762 placed, 6,441.4 um2 | 024 | met |
| Utilization | 54% on the floorplan | 54.1% on the floorplan, 56.4% at the end; bands 48.4%, 38.8%, 46.6% | 024 | met |
| Static IR drop | 2% per rail | 0.80% (5.6 mV) | 024 | met |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC on 40 of 200 windows, LVS clean | 024 | met |
| Vt mix at the end | SLVT at most 28%, RVT at least 30%, without spares | SLVT 7.3%, LVT 12.1%, RVT 80.5% | 024 | met |
| Clock | insertion and skew on extraction | `clk` 200.8 ps at SS and 115.1 ps at FF; skew 35.9 and 18.2 ps with the SRAM pins; sign-off clock skew 25.1 ps, port registers 15.9 ps | 024 | met |
| Scan | nine chains, no flop off the chains | 8 x 893 to 894 in `clk`, 574 in `ring_clk`, all shift | 024 | met |
| Spare cells | release 1.5's grid, checked | 35 groups and 3 `ring_clk` flops, 494 cells, 53.7 um2 | 024 | met |
| Hand-off views | built and read back, abstract equal to release 1.5's | LEF, Liberty SS/TT/FF, netlists, SPEF, SDC of both modes, pins, scan chains, GDS, spare list; every read-back passes | 024 | met |

Release 1.6 is signed off and tagged `v1.6` at `a5b7e6d`. Run 025
([runs/025_release_1_6.rst](runs/025_release_1_6.rst)), `make signoff` from a clean checkout of
`a5b7e6d` with `build/` empty, ended in SIGNOFF PASS on all seven configurations in 115 min, with
the final DEFs of releases 1.0 to 1.5 those of run 023 byte for byte, release 1.6's that of run
024, and every own check passing on all seven layouts. The sign-off command's release run on it
(`signoff run signoff/vanderhoof_hpu_lowpower.toml --release`) ended in "SIGNOFF PASS
vanderhoof_hpu_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults". Every
figure in the table comes from run 024 ([runs/024_lowpower_trial.rst](runs/024_lowpower_trial.rst)):
the sign-off's from its recorded run in [runs/signoff.csv](runs/signoff.csv) (rows
`vanderhoof_hpu_lowpower`), which run 025's `record` check found again, and the flow's, the own
checks' and the views' from the build of commit `f0f84de`, whose final DEF run 025 rebuilt byte
for byte. The commits after `a5b7e6d` change documents, run records, the tool notes and one
report target (`lowpower-ir`).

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

The figures, notes and open items of releases 1.0 to 1.5, and the make targets of each, are in
[doc/releases.rst](doc/releases.rst). Open in release 1.6: the sign-off's mutant survivors 14
and 102 are killed only by benches that probe inside the design, outside the sign-off; the SRAM
views are typical-only estimates without layout, so SRAM timing, power and IR drop are estimates
and the SRAMs are black boxes in DRC and LVS; the DRC deck runs on a sample of the die's windows.

## Building and signing off

    make ci

runs what CI runs: the testbench with coverage and mutants through the sign-off command, the flow
through placement with its checks, the equivalence proofs, the early sign-off, the floorplan and
scan checks and the failing case of each own check, for every release side by side.
`bash .ci/run` does the same from a clean checkout. Its items run in six streams side by side
(the proofs, speed grade 2, releases 1.1, 1.3 and 1.4, release 1.5, release 1.6, and release
1.0). On a clean clone of `3b20031` with an empty HOME and no other environment it took 16 min 49
s, against 10 min 24 s at release 1.5, the difference being release 1.6's stream (its bench,
coverage and mutants through the sign-off command, 12 mutants of the new lines, the flow through
placement, two proofs and a failing case, the early sign-off).

    make signoff

rebuilds release 1.0 from synthesis to GDS and signs it off, then each later release after the
one that it starts from, in two streams, each with the sign-off command, the project's own checks
on the final layout and the hand-off views with their read-back. Release 1.6 runs as `make
signoff-lowpower` (stages `lowpower-source`, `lowpower-synth`, `lowpower-floorplan`,
`lowpower-place`, `lowpower-cts`, `lowpower-route`, `lowpower-finish`, `lowpower-leakage`,
`lowpower-gds`, then `lowpower-checks` and `lowpower-views` into `build/lowpower/views`). `signoff
run signoff/vanderhoof_hpu_lowpower.toml --release` is the release run. `make lowpower-measure`
reports power by group and unit, the clock network by level and the SRAM paths.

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
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/`, `doc/` | run records and recorded sign-off figures; documents and layout pictures |
