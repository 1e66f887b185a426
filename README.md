# Vanderhoof-HPU

Vanderhoof-HPU is the pile-up-corrected histogram peak extractor of an automotive flash-lidar
SoC. It takes one 1,024-bin dTOF histogram per zone from the sensor tier on a 64-bit
AXI4-Stream, corrects it for pile-up, correlates it with a pulse template of 8 taps, estimates
the background threshold and sends the four strongest echoes of each zone, with sub-bin
position, on a second AXI4-Stream. Configuration and templates arrive over the SoC's register
ring, and the ambient-image bus crosses the block in three register stages. The block is
hardened flat in ASAP7 at 941 ps (1.0625 GHz) with five SRAM macros.

![Placed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, the testbench and the flow through detailed placement
are complete and pass CI. Clock tree, routing, GDS and the first full sign-off run are the open
work. Open items of the sign-off command stand in [signoff/pending](signoff/pending).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Function | bit-exact against the model | 10 of 10 bench runs pass | CI, commit of this README | met |
| Sustained throughput | at most 544 cycles per histogram | 520 | bench `+test=workload` | met |
| Coverage | 90% of lines and branches | passed | CI `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | passed, 2 survivors listed | CI `mutants` | met |
| Equivalence, placed netlist to RTL | proved | proved in two steps | CI `make equivalence` | met |
| Core clock, setup at SS | 941 ps, 28 ps uncertainty, 5% OCV | WNS +42.8 ps, placed, ideal clocks | run 001 | open until routed sign-off |
| Hold | no violation at SS and FF | +27.5 ps at SS, placed | run 001 | open until routed sign-off |
| Starting utilization | 54% | 54.0% | run 001 | met |
| Outline | twice as wide as tall | die 177.23 x 90.72 um, core 172.91 x 86.40 um | run 001 | met |
| Placed cells | about 50,000 (estimate) | 30,568 | run 001 | noted in the plan |
| Scan | nine chains, eight balanced in `clk` | 8 x 785 to 786 flops, 438 in `ring_clk` | run 001 | stitched, shift simulation open |
| Static IR drop | 2% per rail | not run | | open |
| Vt mix | SLVT at most 28%, RVT at least 30% | not run | | open |
| Routing, DRC, LVS | clean | not run | | open |

Figures of run 001 come from `make place` at commit `d2ed8fa`.

## Building and testing

The test command is

    make ci

which runs the testbench with coverage and mutants through the sign-off command, the flow
through placement with its constraint and supply checks, the equivalence proof, the early
sign-off of constraints and taps, and the floorplan and scan check with its failing case.
`bash .ci/run` does the same from a clean checkout. Other targets: `synth`, `floorplan`,
`place`, `equivalence`, `early`, `check-floorplan`, `signoff`.

The project needs the installed sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator, KLayout and the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` holds
every generated file and is not committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | top-level testbench and the project's SRAM models |
| `model/` | bit-exact reference model |
| `tests/` | vector generator, generated vectors in `tests/cases/`, unit benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages in OpenROAD Tcl |
| `scripts/` | the project's own checks |
| `tools/` | synthesis script, tool command lines and tool notes |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | table and records of the deciding runs |
| `doc/` | plan, interface and design review |
