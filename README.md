# Vanderhoof-HPU

Vanderhoof-HPU is the pile-up-corrected histogram peak extractor of an automotive flash-lidar
SoC. It takes one 1,024-bin dTOF histogram per zone from the sensor tier on a 64-bit
AXI4-Stream, corrects it for pile-up, correlates it with a pulse template of 8 taps, estimates
the background threshold and sends the four strongest echoes of each zone, with sub-bin
position, on a second AXI4-Stream. Configuration and templates arrive over the SoC's register
ring, and the ambient-image bus crosses the block in three register stages. The block is
hardened flat in ASAP7 at 941 ps (1.0625 GHz) with five SRAM macros.

![Final layout by unit](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the SoC integration notes in
[doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the verification in
[doc/verification.rst](doc/verification.rst).

## Status

The design is **not signed off**. The last full sign-off run (run 006) ends in SIGNOFF OPEN
because of the two rows in [signoff/pending](signoff/pending): the specification's limits give
the scan ports no budget in the functional mode, which the constraints need. Every other check
of the sign-off command passes, and so do the project's own checks. The RTL is frozen at commit
`619eaa9`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Function | bit-exact against the model | 10 of 10 bench runs, RTL and both netlists | 006 | met |
| Sustained throughput | at most 544 cycles per histogram | 520 | 006 | met |
| Coverage | 90% of lines and branches | 99.8% lines, 98.7% branches | 006 | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | 006 | met |
| Equivalence | final netlist equal to synthesis and RTL | proved | 006 | met |
| Setup at SS, 941 ps, 28 ps uncertainty, 5% OCV | no violation | +23.4 ps (func), +581.3 ps (shift) | 006 | met |
| Hold at SS and FF | no violation | +28.8 ps at SS, +6.7 ps at FF | 006 | met |
| Port budgets and clocks | as the specification's limits | pass, port register skew 13.0 ps | 006 | met except the scan ports in func (pending) |
| Static IR drop | 2% per rail | 1.79% (12.5 mV) | 006 | met |
| Layers | signals M1 to M7, M8 and M9 power | as specified | 006 | met |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC, LVS clean | 006 | met |
| Vt mix at the end | SLVT at most 28%, RVT at least 30% | SLVT 6.6%, LVT 12.3%, RVT 81.1% | 006 | met |
| Leakage at TT, standard cells | reported before and after recovery | 57.0 uW before, 41.6 uW after (SRAMs add 644.5 uW, an estimate) | 006 | reported |
| Starting utilization | 54% | 54.0% | 006 | met |
| Outline | twice as wide as tall | die 177.336 x 90.720 um | 006 | met |
| Placed cells | about 50,000 (estimate) | 32,031 | 006 | noted in the plan |
| Scan | nine chains, eight balanced in `clk` | 8 x 785 to 786, 438 in `ring_clk`, all shift | 006 | met |
| Power at TT | | 38.9 mW, SRAMs an estimate | 006 | reported |

Run 006 is `make signoff` from a clean checkout of commit `3129975`, recorded in
[runs/signoff.csv](runs/signoff.csv). Its report lines are in
[runs/006_release_signoff.rst](runs/006_release_signoff.rst), and the table of all runs is
[runs/runs.rst](runs/runs.rst).

Open work: the functional-mode budget of the scan ports in the specification's limits, SRAM
timing and power views beyond the typical-only kit models, and a larger setup margin in the
matched filter.

## Building and testing

The test command is

    make ci

which runs the testbench with coverage and mutants through the sign-off command, the flow
through placement with its constraint and supply checks, the equivalence proof, the early
sign-off of constraints and taps, the floorplan and scan check, the scan shift and four-state
reset simulations, and the failing case of each own check. `bash .ci/run` does the same from a
clean checkout. `make signoff` rebuilds everything from synthesis to GDS, runs the sign-off
command and then the project's own checks on the final layout, and `make views` writes the
hand-off views. The stages are `synth`, `floorplan`, `place`, `cts`, `route`, `finish`,
`leakage` and `gds`.

The project needs the installed sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator, KLayout and the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` holds
every generated file and is not committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | top-level testbench, scan shift and reset benches, the project's SRAM models |
| `model/` | bit-exact reference model |
| `tests/` | vector generator, generated vectors and failing cases in `tests/cases/`, unit benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages in OpenROAD Tcl, GDS merge and views |
| `scripts/` | the project's own checks |
| `tools/` | synthesis script, tool command lines and tool notes |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | table and records of the deciding runs, and the recorded sign-off figures |
| `doc/` | plan, interface, integration, design review and verification |
