Releases
========

This document keeps the figures, notes and make targets of releases 1.0 to 1.5 as they stood at
release 1.5, those of release 1.6 as they stood at release 1.6 and those of release 1.7 as they
stood at release 1.7. The README gives the latest release and the state of every release.

Six releases stand, and ``make signoff`` rebuilds and signs off all six from a clean checkout. Run
023 (`runs/023_release_1_5.rst <../runs/023_release_1_5.rst>`_), ``make signoff`` from a clean
checkout of ``31dadbc`` with ``build/`` empty, ended in SIGNOFF PASS on all six configurations in 83
min, with the final DEFs of releases 1.0 to 1.4 those of run 019 byte for byte and every own check
passing on all six layouts. The sign-off command's release run on the 12-tap derivative (``signoff
run signoff/vanderhoof_hpu_taps12.toml --release``) on the same build ended in "SIGNOFF PASS
vanderhoof_hpu_taps12: 30 passed; not applicable: antenna, rebuilt, levels, faults". Release 1.5 is
signed off and tagged ``v1.5`` at ``31dadbc``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit, tag
     - Clock
     - State
   * - 1.0
     - ``48409e4``, ``v1.0``
     - 941 ps
     - signed off in run 008
   * - 1.1, echo limit, ECO on the 1.0 database
     - ``849830d``, ``v1.1``
     - 941 ps
     - signed off in run 011
   * - 1.2, speed grade 2
     - ``b4b800c``, ``v1.2``
     - 888 ps
     - signed off in run 014
   * - 1.3, compact derivative with spare cells
     - ``1dca323``, ``v1.3``
     - 941 ps
     - signed off in run 017
   * - 1.4, zone range check, metal-only ECO on 1.3
     - ``01f5ee5``, ``v1.4``
     - 941 ps
     - signed off in run 019
   * - 1.5, 12-tap derivative with a 256x64 template store
     - ``31dadbc``, ``v1.5``
     - 941 ps
     - signed off in run 023

Release 1.7, crossing repair
----------------------------

Release 1.7 is release 1.6 with the two crossings from the register ring to the core mended across a
core reset, made in metal alone on release 1.6's final layout with six of its spare cells, in
release 1.6's slot. Its files were under ``eco3/`` and its configuration was
``vanderhoof_hpu_eco3``; from release 1.8 on, which takes its place there, it builds and signs off
from its tag ``v1.7``.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.7
     - Run
     - State
   * - Template crossing across a core reset
     - a ``TEMPLATE_WRITE`` accepted while ``rst_n`` is low written whole; ``STATUS`` bit 1, once
       clear, clear until the next accepted ``TEMPLATE_WRITE``
     - test ``core_reset``: case 1 (two core resets, template 21 written while ``rst_n`` is low, its
       histograms checked) and 18 resets with ``STATUS`` in every ring cycle pass; release 1.6's RTL
       fails with 3 echo and 13 bit-1 faults
     - 026
     - met
   * - Configuration crossing across a core reset
     - acknowledged once; ``STATUS`` bit 0, once clear, clear until the next configuration write or
       core reset
     - 40 resets after a ``GAIN`` write and 24 with nothing in flight pass; release 1.6's RTL fails
       with 16 bit-0 faults
     - 026
     - met
   * - Function
     - release 1.6's otherwise, bit-exact against the model
     - 12 of 12 bench runs on the RTL, 24 of 24 on the synthesized and final netlists
     - 026
     - met
   * - Coverage
     - 90% of lines and branches (sign-off bars)
     - 100% lines, 98.8% branches by the design's own bench
     - 026
     - met
   * - Mutants
     - 85% of all, 70% of control (sign-off bars); new lines' mutants killed
     - 96.7% of all, 95.0% of control, survivors 14 and 102 as in release 1.6; 6 of 6 of the new
       lines
     - 026; new lines in CI
     - met
   * - Equivalence
     - final netlist equal to the new synthesis and the RTL
     - sign-off ``equiv`` (no point left) and ``rtl`` pass; patch simulated against the new
       synthesis, 0 of 7,689 registers differing on 4 x 8,192 patterns
     - 026
     - met
   * - Slot and metal only
     - release 1.6's ports, pins, pin order and outline; placement, clock tree and V5 up unchanged
     - frozen check 16 of 16 against release 1.6's final DEF; 6 of 494 spares taken, 19 nets routed
       again on M2 to M5
     - 026
     - met
   * - Setup and hold
     - no violation, both modes, every corner
     - +24.2 ps at SS, +10.9 ps hold at FF, as release 1.6; changed paths at least +247.2 ps setup
       and +42.0 ps hold
     - 026
     - met
   * - Power, leakage, IR drop
     - at most 32.0 mW (locked goal); 2% per rail
     - 29.28 mW; standard-cell leakage 49.00 uW; 0.80%
     - 026
     - met
   * - Routing, DRC, LVS
     - clean
     - 0 router violations, 0 DRC on 40 of 200 windows, LVS clean
     - 026
     - met
   * - Own checks
     - floorplan and scan, scan shift, four-state reset, utilization, skew, SRAM clocks, leakage,
       Vt, spares
     - all pass; utilization 56.4% at the end, SLVT 7.3% without spares, nine chains shift
     - 026
     - met
   * - Hand-off views
     - built and read back, abstract equal to release 1.6's
     - LEF, Liberty SS/TT/FF, netlists, SPEF, SDC of both modes, pins, scan chains, GDS, spare list;
       every read-back passes; 820 pins and size equal
     - 026
     - met

Every figure in the table comes from run 026 (`runs/026_crossing_repair.rst
<../runs/026_crossing_repair.rst>`_): the sign-off's from its recorded run on commit ``2b6a889`` in
`runs/signoff.csv <../runs/signoff.csv>`_ (rows ``vanderhoof_hpu_eco3``), "SIGNOFF PASS
vanderhoof_hpu_eco3: 29 passed", and the bench's, the patch check's, the own checks' and the views'
from the same build. The interface's section Crossing repair gives what firmware sees change, and
the measurement of core resets (``make eco3-measure``) is in the document Vanderhoof-HPU
verification, section Release 1.7.

Release 1.7 is signed off and tagged ``v1.7`` at ``d62fb32``. Run 027 (`runs/027_release_1_7.rst
<../runs/027_release_1_7.rst>`_), ``make signoff`` from a clean checkout of ``d62fb32``, signed off
all eight configurations in 131 min, each "SIGNOFF PASS", with every final DEF byte for byte that of
its earlier run (release 1.7's ``88d1a960``, run 026's) and every ``record`` check within its
margin; the release run on the crossing repair, ``signoff run signoff/vanderhoof_hpu_eco3.toml
--release``, then passed on the same build (30 passed; lines 100%, branches 98.8%, mutants 96.7% of
all and 95.0% of control by the design's own bench).

Open in release 1.7: the sign-off's mutant survivors 14 and 102 are killed only by benches that
probe inside the design, outside the sign-off; the SRAM views are typical-only estimates without
layout, so SRAM timing, power and IR drop are estimates and the SRAMs are black boxes in DRC and
LVS; the DRC deck runs on a sample of the die's windows; the reset measurements are samples in
simulation, and the synchronizers resolve at once there; ``ID`` reads revision 0x03 in releases 1.6
and 1.7 alike, so firmware cannot tell them apart by it; after a core reset that comes just after
the core took a configuration transfer, ``hist_tready`` rises up to 64 cycles of ``clk`` after the
release, against 35 for any other core reset alone (design review, finding 43), which release 1.8
mends.

The picture `layout_release17.png <layout_release17.png>`_ shows release 1.7, drawn by ``make
eco3-picture`` at its tag.


Release 1.6, low-power derivative
---------------------------------

Release 1.6 is the 12-tap derivative of release 1.5 with each SRAM's clock gated by its chip
enable, laid out again from its own synthesis in release 1.5's slot, at 29.3 mW against 42.1 mW.
Its files are under ``lowpower/`` and its configuration is ``vanderhoof_hpu_lowpower``.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.6
     - Run
     - State
   * - Power at TT, sustained workload
     - at most 32.0 mW (locked goal)
     - 29.28 mW: SRAMs 17.86 mW (views 2.86 mW, the sign-off's estimates 15 mW), clock 3.60, flops
       5.21, other logic 2.61 mW; release 1.5 42.10 mW
     - 024
     - met
   * - Standard cells' own power
     - no higher than release 1.5's 12.13 mW
     - 11.41 mW
     - 024
     - met
   * - Standard-cell leakage at TT after recovery
     - no higher than release 1.5's 59.75 uW
     - 49.00 uW (63.21 uW before recovery)
     - 024
     - met
   * - Function
     - release 1.5's, bit-exact against the model
     - 12 of 12 bench runs on the RTL, 24 of 24 on the synthesized and final netlists
     - 024
     - met
   * - Sustained throughput
     - at most 544 cycles per histogram
     - 520 at L = 1 and at L = 4
     - 024
     - met
   * - Coverage
     - 90% of lines and branches (sign-off bars)
     - 100% lines, 98.8% branches by the design's own bench
     - 024
     - met
   * - Mutants
     - 85% of all, 70% of control (sign-off bars); new lines' mutants killed
     - 29 of 30, control 95.0%; survivors 14 and 102 killed outside the sign-off; 12 of 12 of the
       new lines
     - 024; new lines in CI
     - met
   * - Equivalence
     - final netlist equal to synthesis and RTL
     - sign-off equiv and rtl pass; placed netlist proved against the RTL in CI
     - 024
     - met
   * - SRAM clock edges
     - an edge only with an access or in shift
     - 2,048 edges for 2,048 accesses at each bank, 60 for 60 at the template store (10,701 cycles)
     - 024
     - met
   * - SRAM clocks against their registers
     - within 25 ps at SS and FF, on extraction
     - +6.0 to +13.0 ps at SS, -2.7 to +2.8 ps at FF
     - 024
     - met
   * - Placement gate
     - worst slack at least 0 at SS, SLVT under 20%, no overflow
     - +11.22 ps, SLVT 10.5%, no overflow
     - 024
     - met
   * - Setup, 941 ps, 28 ps uncertainty, 5% OCV
     - no violation, both modes, every corner
     - func +24.2 / +217.9 / +305.5 ps at SS / TT / FF, shift +536.8 / +656.2 / +724.3 ps (release
       1.5: +23.9 ps at SS)
     - 024
     - met
   * - Hold
     - no violation, both modes, every corner
     - +30.6, +20.0, +10.9 ps at SS, TT, FF (release 1.5: +12.5 ps at FF)
     - 024
     - met
   * - Hold buffers
     - counted against release 1.5's
     - 1,597, of which 132 on the SRAM input paths (1,560 and 55)
     - 024
     - reported
   * - Slew
     - 0.32 ns at SS
     - sign-off electrical items pass; SRAM clock pins 26.0 to 27.6 ps
     - 024
     - met
   * - Slot of release 1.5
     - ports, pins, pin order and outline frozen against its final layout
     - 0 changes
     - 024
     - met
   * - Die area
     - at most 18,990 um2 (locked goal)
     - 18,895.68 um2 (194.400 x 97.200 um)
     - 024
     - met
   * - Cells
     - at most 80,000
     - 35,227 at synthesis (release 1.5: 35,204), 39,762 placed, 6,441.4 um2
     - 024
     - met
   * - Utilization
     - 54% on the floorplan
     - 54.1% on the floorplan, 56.4% at the end; bands 48.4%, 38.8%, 46.6%
     - 024
     - met
   * - Static IR drop
     - 2% per rail
     - 0.80% (5.6 mV)
     - 024
     - met
   * - Routing, DRC, LVS
     - clean
     - 0 router violations, 0 DRC on 40 of 200 windows, LVS clean
     - 024
     - met
   * - Vt mix at the end
     - SLVT at most 28%, RVT at least 30%, without spares
     - SLVT 7.3%, LVT 12.1%, RVT 80.5%
     - 024
     - met
   * - Clock
     - insertion and skew on extraction
     - ``clk`` 200.8 ps at SS and 115.1 ps at FF; skew 35.9 and 18.2 ps with the SRAM pins; sign-off
       clock skew 25.1 ps, port registers 15.9 ps
     - 024
     - met
   * - Scan
     - nine chains, no flop off the chains
     - 8 x 893 to 894 in ``clk``, 574 in ``ring_clk``, all shift
     - 024
     - met
   * - Spare cells
     - release 1.5's grid, checked
     - 35 groups and 3 ``ring_clk`` flops, 494 cells, 53.7 um2
     - 024
     - met
   * - Hand-off views
     - built and read back, abstract equal to release 1.5's
     - LEF, Liberty SS/TT/FF, netlists, SPEF, SDC of both modes, pins, scan chains, GDS, spare list;
       every read-back passes
     - 024
     - met

Release 1.6 is signed off and tagged ``v1.6`` at ``a5b7e6d``. Run 025 (`runs/025_release_1_6.rst
<../runs/025_release_1_6.rst>`_), ``make signoff`` from a clean checkout of ``a5b7e6d`` with
``build/`` empty, ended in SIGNOFF PASS on all seven configurations in 115 min, with the final DEFs
of releases 1.0 to 1.5 those of run 023 byte for byte, release 1.6's that of run 024, and every own
check passing on all seven layouts. The sign-off command's release run on it (``signoff run
signoff/vanderhoof_hpu_lowpower.toml --release``) ended in "SIGNOFF PASS vanderhoof_hpu_lowpower: 30
passed; not applicable: antenna, rebuilt, levels, faults". Every figure in the table comes from run
024 (`runs/024_lowpower_trial.rst <../runs/024_lowpower_trial.rst>`_): the sign-off's from its
recorded run in `runs/signoff.csv <../runs/signoff.csv>`_ (rows ``vanderhoof_hpu_lowpower``), which
run 025's ``record`` check found again, and the flow's, the own checks' and the views' from the
build of commit ``f0f84de``, whose final DEF run 025 rebuilt byte for byte. The commits after
``a5b7e6d`` change documents, run records, the tool notes and one report target (``lowpower-ir``).

Open in release 1.6: the sign-off's mutant survivors 14 and 102 are killed only by benches that
probe inside the design, outside the sign-off; the SRAM views are typical-only estimates without
layout, so SRAM timing, power and IR drop are estimates and the SRAMs are black boxes in DRC and
LVS; the DRC deck runs on a sample of the die's windows.

Release 1.6 runs as ``make signoff-lowpower`` (stages ``lowpower-source``, ``lowpower-synth``,
``lowpower-floorplan``, ``lowpower-place``, ``lowpower-cts``, ``lowpower-route``,
``lowpower-finish``, ``lowpower-leakage``, ``lowpower-gds``, then ``lowpower-checks`` and
``lowpower-views`` into ``build/lowpower/views``). ``signoff run
signoff/vanderhoof_hpu_lowpower.toml --release`` is the release run. ``make lowpower-measure``
reports power by group and unit, the clock network by level and the SRAM paths.

The picture `layout_lowpower.png <layout_lowpower.png>`_ shows release 1.6 (``make
lowpower-picture``).


Release 1.5, 12-tap derivative
------------------------------

Release 1.5 is the function of release 1.4 with ``TAPS`` = 12 and 192-bit templates of 16-bit
coefficients, stored three words a template in a fakeram_256x64, so the block has five equal macros.
``ID`` reads revision 0x03, and ``TEMPLATE_DATA4`` and ``TEMPLATE_DATA5`` stage the upper 64 bits at
0x0B and 0x0C. It is a new implementation from its own synthesis, in a 194.4 x 97.2 um outline sized
at 54%, with the ports of release 1.4 on the same edges in the same order. The RTL, bench, model and
test changes are patches in ``taps12/``, applied after those of ``eco/`` and ``eco2/``; its
configuration is ``vanderhoof_hpu_taps12``. The RTL is frozen at ``3659c62``.

Run 020 (`runs/020_taps12_trial.rst <../runs/020_taps12_trial.rst>`_) took the derivative through
its first full pass, with one item open, the slew of the ``scan_en`` tree. The closure, run 022
(`runs/022_taps12_closure.rst <../runs/022_taps12_closure.rst>`_), made three changes at their
causes (plan, section Release 1.5, Closure): the ``scan_en`` tree is sized for slew at SS with its
case analysis lifted, since every mode holds it constant and the flow's timer gave it no slew (0.329
ns before, 0.223 ns after); the ring node is placed in a region by its pins (mean x 129 um before,
171 um after), which held the placement gate (+13.97 ps, SLVT 18.2%, no overflow) and costs 8.3 uW
of leakage; and hold is repaired 4 ps above the flow's 10 ps target, so that it ends at +12.74 ps at
FF on the flow's extraction (+8.53 ps before). Its sign-off, with ``--record``, ended in "SIGNOFF
PASS vanderhoof_hpu_taps12: 29 passed".

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.5
     - Run
     - State
   * - Function
     - bit-exact against the model, with template races, resets during a write and ``ID`` by
       revision
     - 12 of 12 bench runs at 12 taps on the RTL, and 24 of 24 on the synthesized and final netlists
     - 023
     - met
   * - Sustained throughput
     - at most 544 cycles per histogram
     - 520 at L = 1 and at L = 4
     - 023
     - met
   * - Coverage
     - 90% of lines and branches (sign-off bars)
     - 100% lines, 98.8% branches by the design's own bench (99.39% with the second testbench)
     - 023
     - met
   * - Mutants
     - 85% of all, 70% of control (sign-off bars); new lines' mutants killed
     - 30 of 30; control 95.0%, survivor 102 killed only by the template-store watch outside the
       sign-off; 34 of 34 of the new lines (``make taps12-mutants``)
     - 023; new lines in CI
     - met
   * - Equivalence
     - final netlist equal to synthesis and RTL
     - sign-off equiv and rtl pass; placed netlist proved against the RTL in CI
     - 023
     - met
   * - Cells
     - at most 80,000 (limit)
     - 35,204 at synthesis, 39,933 placed at the end, 6,468.9 um2 of cells
     - 022, 023
     - met
   * - Die area
     - at most 18,990 um2 (locked goal)
     - 18,895.68 um2 (194.400 x 97.200 um)
     - 023
     - met
   * - Utilization
     - 54% on the floorplan
     - 54.1% on the floorplan, 56.5% at the end (cells and SRAMs); bands 49.4% north, 39.4% bus
       band, 46.2% south
     - 022
     - met
   * - Placement gate
     - worst slack at least 0 at SS, SLVT under 20%, no overflow
     - +13.97 ps, SLVT 18.2%, no overflow, with the ring node's region
     - 022
     - met
   * - Setup at SS, 941 ps, 28 ps uncertainty, 5% OCV
     - no violation
     - +23.9 ps (func, filter output lanes), +535.8 ps (shift); TT +251.0 / +660.6, FF +323.1 /
       +726.3; run 020: +24.0 ps
     - 022, 023
     - met
   * - Hold at SS, TT and FF
     - no violation; the flow's own target 10 ps at FF
     - +30.0, +20.0, +12.5 ps, both modes; flow +12.74 ps at FF (run 020: +8.2 and +8.53 ps)
     - 022, 023
     - met
   * - Slew
     - 0.32 ns at SS
     - worst 0.2285 ns (a hold buffer); ``scan_en`` 0.223 ns at
       ``u_filter.output_lane[1].group[0].partial[12]`` SE (0.329 ns in run 020)
     - 022, 023
     - met
   * - Port budgets and clocks
     - as the specification's limits, both modes
     - pass; clock skew 16.4 ps, port register skew 11.0 ps
     - 023
     - met
   * - Ports and pin order of release 1.4
     - frozen against 1.4's final layout
     - 0 changes
     - 023
     - met
   * - Static IR drop
     - 2% per rail
     - 1.46% (10.2 mV) on VSS, 1.13% on VDD, worst in the north band between banks 0 and 1; by band
       in run 022
     - 022, 023
     - met
   * - Layers
     - signals M1 to M7, M8 and M9 power
     - as specified
     - 023
     - met
   * - Routing, DRC, LVS
     - clean
     - 0 router violations, 0 DRC on 40 of 200 windows, LVS clean
     - 023
     - met
   * - Vt mix at the end
     - SLVT at most 28%, RVT at least 30%, without spares
     - SLVT 7.8%, LVT 13.0%, RVT 79.2%; with spares 7.7%, 12.8%, 79.5%
     - 022
     - met
   * - Leakage at TT, standard cells
     - before and after recovery, beside 1.4's
     - 73.99 uW before, 59.75 uW after (1.4: 50.40 and 34.64 uW; run 020: 63.97 and 44.94 uW)
     - 022
     - reported
   * - Power at TT, 941 ps
     - 3 mW for each of the five SRAMs
     - 42.10 mW, of which SRAMs 29.97 mW: their views' own power plus the 15 mW of the
       specification's estimates, which the sign-off adds
     - 022, 023
     - reported
   * - Clock
     - insertion and skew
     - ``clk`` mean insertion 222.1 ps at SS and 127.2 ps at FF, skew 21.4 and 16.1 ps on extraction
     - 022
     - met
   * - Scan
     - nine chains, no flop off the chains
     - 8 x 893 to 894 in ``clk``, 574 in ``ring_clk``, spares included, all shift; at most 45
       enables on one ``scan_en`` net
     - 022
     - met
   * - Spare cells
     - groups on a 20 um grid, ``ring_clk`` flops by the ring node, checked
     - 35 groups and 3 ``ring_clk`` flops, 494 cells, 53.7 um2; spare check passes and fails on its
       spoiled copy
     - 022
     - met
   * - Flow against sign-off
     - ten worst paths and ``hist_tready``; cause of the timers' share
     - ten worst: gaps 3.3 to 5.6 ps, nearly all extraction; ``hist_tready`` 17.5 ps: 11.9
       extraction, 3.1 joint inputs, 2.6 the input delay's reference; run 020's 5.9 ps between the
       timers was 5.8 ps of one gate's joint inputs
     - 022
     - reported
   * - Hand-off views
     - built and read back
     - LEF, Liberty SS/TT/FF, netlists, SPEF, SDC of both modes, pins, scan chains, GDS and the
       spare list (494 spares); every read-back passes, the abstract within the locked die-area goal
     - 022, 023
     - met

Every figure of release 1.5 comes from runs 022 and 023: the sign-off's from run 022's recorded run
in `runs/signoff.csv <../runs/signoff.csv>`_ (rows ``vanderhoof_hpu_taps12``), which run 023's
``record`` check found again within its margins, and the flow's, the own checks' and the views' from
the build of commit ``10083a1`` in run 022, which run 023 gave again to the last digit printed. The
commits after ``4f5f186`` up to ``31dadbc`` change documents, run records and one failing case of CI
(the placed equivalence's); those after ``31dadbc`` change only documents and run records.

The picture `layout_taps12.png <layout_taps12.png>`_ shows the final layout of release 1.5, the
12-tap derivative (run 022; run 023's rebuild of it draws the same picture byte for byte), with the
standard cells coloured by unit, the spare cells in black, the row of five SRAMs along the north
edge, the image-bus band with its three fenced stages, the ring node by its pins in the south-east
corner and the pin groups. It is generated by ``doc/layout.py`` (``make taps12-picture``).

Release 1.4, zone range check
-----------------------------

Release 1.4 drops a histogram whose header names a zone of 61,440 or more, which the 240 x 256
sensor does not have, as a framing error, and reads 0x02 in the revision byte of ``ID``. The change
is an ECO in metal alone on the final layout of the compact derivative: 17 spare gates, one spare
flop and one released inverter take the new logic, 44 nets are routed again on M2 to M5, and no cell
is added, removed, moved or resized. The RTL, bench, model and test changes are patches in
``eco2/``, and the ECO has its own sign-off configuration, ``vanderhoof_hpu_eco2``. Run 019, ``make
signoff`` from a clean checkout of ``01f5ee5``, rebuilt and signed off releases 1.0 to 1.3 to the
same final DEFs as run 017, then made the ECO and signed it off: all five configurations ended in
SIGNOFF PASS, and every own check passed on all five layouts. The sign-off command's release run on
the ECO (``signoff run signoff/vanderhoof_hpu_eco2.toml --release``) on the same build ended in
SIGNOFF PASS (30 passed). The trial (run 018) took four patches to reach this one, and its recorded
sign-off gave the same figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.4
     - Run
     - State
   * - Function
     - bit-exact against the model, with the range check's cases
     - 12 of 12 bench runs on RTL and both netlists
     - 019
     - met
   * - Sustained throughput
     - at most 544 cycles per histogram, also with headers out of range mixed in
     - 520 at L = 4 and at L = 1
     - 019
     - met
   * - Coverage
     - 90% of lines and branches (sign-off bars)
     - 99.85% lines, 99.36% branches with both testbenches
     - 019
     - met
   * - Mutants
     - 85% of all, 70% of control logic (sign-off bars); the new lines' mutants killed
     - 30 of 30, 20 of 20; 21 of 21 mutants of the new lines (``make eco2-mutants``)
     - 019; new lines in CI
     - met
   * - Equivalence
     - final netlist equal to the new synthesis, with no point left, and to the RTL
     - 6,771 of 6,771 registers proved against the new synthesis, ``points.txt`` empty; against the
       RTL 789 points on random runs, none in ``u_input`` or ``u_ring``
     - 019
     - met
   * - RTL check's list equal to 1.3's
     - the same points left to random runs
     - 783 in both, with the filter's 768 partial sums; 6 only on 1.4 and 13 only on 1.3, in
       ``u_peak`` and ``u_pileup``
     - 019
     - not met
   * - Setup at SS, 941 ps, 28 ps uncertainty, 5% OCV
     - no violation
     - +22.6 ps (func, at ``hist_tready``), +544.5 ps (shift); TT +236.5 / +662.9, FF +298.1 /
       +731.0; 1.3: +24.5 ps
     - 019
     - met
   * - Hold at SS, TT and FF
     - no violation
     - +25.4, +14.5, +9.3 ps, both modes
     - 019
     - met
   * - Changed paths
     - slack of bank state, bin counter, ``hist_tready``, header clock-gate enables and the new flop
       before and after
     - ``hist_tready`` +44.9 to +11.0 ps on the flow's extraction (+22.6 ps in the sign-off); the
       others at least +178 ps; the new flop's hold at FF +63.5 ps (table in
       `runs/018_eco2_trial.rst <../runs/018_eco2_trial.rst>`_)
     - 018
     - reported
   * - Metal only
     - 0 cells added, removed, moved or resized; nets rerouted at the patch's
     - 0, 0, 0, 0; 44 nets
     - 019
     - met
   * - Frozen against 1.3
     - ports, pins, pin order, outline, placement, base layers, clock tree; M6 to M9 and V5 up
     - 0 changes on every item
     - 019
     - met
   * - Masks
     - changed and held listed
     - changed: M1 (enclosures of new V1 vias only), V1 to V4, M2 to M5; held: base layers, M6 to
       M9, V5 to V9
     - 019
     - met
   * - Static IR drop
     - 2% per rail
     - 1.46% (10.2 mV) on VDD, 1.24% on VSS, as 1.3
     - 019
     - met
   * - Routing, DRC, LVS
     - clean
     - 0 router violations, 0 DRC, LVS clean
     - 019
     - met
   * - Die area
     - at most 13,100 um2, the outline of 1.3
     - 12,860.87 um2 (160.380 x 80.190 um)
     - 019
     - met
   * - Utilization
     - that of 1.3
     - 71.4% at the end (cells and SRAMs)
     - 019
     - met
   * - Vt mix at the end
     - SLVT at most 28%, RVT at least 30%, without spares
     - SLVT 5.5%, LVT 12.7%, RVT 81.7%
     - 019
     - met
   * - Leakage at TT, standard cells
     - beside 1.3's
     - 34.64 uW, as 1.3
     - 019
     - reported
   * - Power at TT, 941 ps
     -
     - 38.65 mW, of which SRAMs 29.0 mW (1.3: 38.65 mW)
     - 019
     - reported
   * - Clock
     - insertion and skew, at most 25 ps (plan)
     - the tree of 1.3: mean insertion 193.6 ps at SS and 110.0 ps at FF, skew 21.6 and 15.4 ps;
       port registers within 9.3 ps
     - 019
     - met
   * - Scan
     - nine chains, no flop off the chains
     - 8 x 790 to 791, 446 in ``ring_clk``, the taken flop on its chain, all shift
     - 019
     - met
   * - Spare cells
     - the taken ones listed and exempt, every other one tied, unloaded and on its chain
     - 18 taken, 308 left; spare check passes and fails on an untied spare off the list
     - 019
     - met
   * - Hand-off views
     - built and read back, abstract as 1.3's
     - LEF, Liberty SS/TT/FF, netlists, SPEF, SDC of both modes, pins, scan chains, GDS, spare list
       with the taken spares; every read-back passes; 820 pins equal to 1.3's
     - 019
     - met

Every figure of release 1.4 comes from run 019, recorded in `runs/019_release_1_4.rst
<../runs/019_release_1_4.rst>`_ and in `runs/signoff.csv <../runs/signoff.csv>`__ (rows
``vanderhoof_hpu_eco2``), but the slack of the changed paths, which comes from the trial,
`runs/018_eco2_trial.rst <../runs/018_eco2_trial.rst>`__, on the same final layout. The RTL check
leaves 19 different points in two units that the patch does not touch, so its list does not equal
that of release 1.3, which the review of the plan asked for (finding 33). The flow's own extraction
reads ``hist_tready`` at +11.0 ps, under the 20 ps margin that release 1.3 kept, and the sign-off at
+22.6 ps.

The picture `layout_eco2.png <layout_eco2.png>`_ shows release 1.4 with the spares that its ECO took
(``make eco2-picture``).

Release 1.3, compact derivative
-------------------------------

Release 1.3 is the compact derivative, the function and synthesized netlist of release 1.1 laid out
again at 941 ps in a 2:1 outline sized at 68% starting utilization, with the pin edges and pin order
of 1.1 at new positions and with 326 spare cells for later fixes in metal alone. Run 017, ``make
signoff`` from a clean checkout of ``1dca323``, rebuilt and signed off 1.0, 1.1 and 1.2 to the same
final DEFs as run 014, then built the derivative and signed it off: all four configurations ended in
SIGNOFF PASS, and every own check passed on all four layouts. The sign-off command's release run on
the derivative (``signoff run signoff/vanderhoof_hpu_compact.toml --release``) on the same build
ended in SIGNOFF PASS (30 passed). No item is pending. The commits after ``1dca323`` change only
documents, the picture and the list of CI targets, which no longer runs the derivative's placed
constraint checks, since its early sign-off reads the same constraints.

The trial (run 015) met the route gate on its first placement. The band blockage holds the bus band
at 50%, the fenced stages put ``img_out_*`` at +214 ps, and the denser M5 straps in the bus band
hold the static drop at 1.46%. Two own checks changed the flow before sign-off (run 016): the
placement density is 0.75, and the scan-enable tree keeps its buffers after placement. No RTL change
was made.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Compact derivative
     - Run
     - State
   * - Function
     - bit-exact against the model
     - 12 of 12 bench runs on RTL and both netlists
     - 017
     - met
   * - Sustained throughput
     - at most 544 cycles per histogram
     - 520 at L = 4 and at L = 1
     - 017
     - met
   * - Coverage
     - 90% of lines and branches (sign-off bars)
     - 99.8% lines, 99.4% branches with both testbenches; 98.7% branches by the design's own bench
     - 017
     - met
   * - Mutants
     - 85% of all, 70% of control logic (sign-off bars)
     - 30 of 30, 20 of 20
     - 017
     - met
   * - Equivalence
     - final netlist equal to synthesis and RTL
     - proved by the sign-off, with ``scan_en`` at 0
     - 017
     - met
   * - Setup at SS, 941 ps, 28 ps uncertainty, 5% OCV
     - no violation
     - +24.5 ps (func), +544.5 ps (shift); TT +235.5 / +662.9, FF +297.6 / +731.0
     - 017
     - met
   * - Hold at SS, TT and FF
     - no violation
     - +25.3, +14.4, +9.3 ps, both modes
     - 017
     - met
   * - Port budgets and clocks
     - as the specification's limits, both modes
     - pass, port register skew 9.0 ps; ``echo_tready`` +69 ps, ``img_out_*`` +214 ps,
       ``hist_tready`` +256 ps
     - 017
     - met
   * - Static IR drop
     - 2% per rail; 1.8% aimed at on the first routed layout
     - 1.46% (10.2 mV) on VDD, 1.24% on VSS, worst in the bus band; first routed layout 1.48%
     - 015, 017
     - met
   * - Layers
     - signals M1 to M7, M8 and M9 power
     - as specified
     - 017
     - met
   * - Routing, DRC, LVS
     - clean
     - 0 router violations, 0 DRC, LVS clean
     - 017
     - met
   * - Ports and pin order of release 1.1
     - frozen against the 1.1 final layout
     - 0 changes to ports and pin order
     - 017
     - met
   * - Die area
     - at most 13,100 um2
     - 12,860.87 um2 (160.380 x 80.190 um); 1.1: 16,070.66 um2
     - 017
     - met
   * - Utilization
     - 68% on the floorplan
     - 68.1% on the floorplan, 71.4% at the end (cells and SRAMs); bands 64.6% north, 50.3% bus
       band, 65.9% south
     - 017
     - met
   * - Vt mix at the end
     - SLVT at most 28%, RVT at least 30%, without spares
     - SLVT 5.5%, LVT 12.7%, RVT 81.7%; with spares 5.5%, 12.6%, 81.9%
     - 017
     - met
   * - Leakage at TT, standard cells
     - before and after recovery, beside 1.1's
     - 50.40 uW before, 34.64 uW after (1.1: 47.41 and 47.33 uW)
     - 017
     - reported
   * - Power at TT, 941 ps
     -
     - 38.65 mW, of which SRAMs 29.0 mW: 15.0 mW from their views plus the 14 mW of the
       specification's estimates, which the sign-off adds (1.1: 38.9 mW)
     - 017
     - reported
   * - Clock
     - insertion and skew, at most 25 ps (plan)
     - ``clk`` mean insertion 193.6 ps at SS and 110.0 ps at FF; skew 21.5 ps at SS, 15.3 ps at FF,
       on extraction
     - 017
     - met
   * - Scan
     - nine chains, eight balanced in ``clk``, no flop off the chains
     - 8 x 790 to 791, 446 in ``ring_clk``, spares included, all shift
     - 017
     - met
   * - Spare cells
     - about 22 groups on a 20 um grid, ring_clk flops, checked
     - 23 groups and 3 ``ring_clk`` flops, 326 cells, 35.7 um2; spare check passes and fails on its
       spoiled copy
     - 017
     - met
   * - Cells
     - about 50,000 (estimate)
     - 32,218 placed, 5,283 um2 of cell area (1.1: 32,053 and 5,264 um2)
     - 017
     - noted in the plan
   * - Hand-off views
     - built and read back
     - LEF, Liberty SS/TT/FF, netlists, SPEF, SDC of both modes, pins, scan chains, GDS and the
       spare list; every read-back passes
     - 017
     - met

Every figure of the derivative comes from run 017, recorded in `runs/017_release_1_3.rst
<../runs/017_release_1_3.rst>`_ and in `runs/signoff.csv <../runs/signoff.csv>`__ (rows
``vanderhoof_hpu_compact``), whose final layout is that of run 016 byte for byte. The trial and
closure runs are `runs/015_compact_trial.rst <../runs/015_compact_trial.rst>`_ and
`runs/016_compact_signoff.rst <../runs/016_compact_signoff.rst>`_.

The picture `layout_compact.png <layout_compact.png>`_ shows the compact derivative (``make
compact-picture``).

Release 1.2, speed grade 2
--------------------------

Release 1.2 is speed grade 2, the function of release 1.1 laid out again at 888 ps for the SoC's
variant at 33 frames/s, in the slot of 1.1: the same outline, pins, pin order, layers, port delays
in ps, ring clock, scan mode and Vt, IR and throughput targets. Run 014, ``make signoff`` from a
clean checkout of ``b4b800c``, rebuilt and signed off 1.0 and 1.1 to the same final DEFs as run 011,
then built grade 2 and signed it off, and run 017 rebuilt it to the same final DEF. The release run
on grade 2 ended in SIGNOFF PASS (30 passed).

Synthesis for the new clock closed every unit at placement (run 012); the image-bus stages are
fenced by their pins, ``echo_tready`` is repaired with 60 ps to spare, and the grade keeps 40 ps of
setup margin (run 013). No RTL change was needed.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Speed grade 2
     - Run
     - State
   * - Function
     - bit-exact against the model
     - 12 of 12 bench runs on RTL and both netlists; the bench also passes at 941 ps
     - 014
     - met
   * - Sustained throughput
     - at most 544 cycles per histogram
     - 520 at L = 4 and at L = 1
     - 014
     - met
   * - Coverage
     - 90% of lines and branches (sign-off bars)
     - 99.8% lines, 99.4% branches with both testbenches; 98.7% branches by the design's own bench
     - 014
     - met
   * - Mutants
     - 85% of all, 70% of control logic (sign-off bars)
     - 30 of 30, 20 of 20; of the seven survivors of two extra draws, four killed by a second
       testbench and three proved equivalent by the project's own proofs
     - 014
     - met
   * - Equivalence
     - final netlist equal to synthesis and RTL
     - proved by the sign-off; placed netlist proved equal to the grade's RTL by the equivalence
       checker in CI
     - 014
     - met
   * - Setup at SS, 888 ps, 28 ps uncertainty, 5% OCV
     - no violation
     - +43.1 ps (func), +500.0 ps (shift); TT +243.0 / +618.4, FF +279.0 / +684.7
     - 014
     - met
   * - Hold at SS, TT and FF
     - no violation
     - +25.2, +15.8, +6.8 ps, both modes
     - 014
     - met
   * - Port budgets and clocks
     - as the specification's limits, both modes, delays of 1.0 in ps
     - pass, port register skew 8.9 ps; ``echo_tready`` +201 ps, ``img_out_*`` +165 ps,
       ``hist_tready`` +209 ps
     - 014
     - met
   * - Static IR drop
     - 2% per rail
     - 1.38% (9.6 mV)
     - 014
     - met
   * - Layers
     - signals M1 to M7, M8 and M9 power
     - as specified
     - 014
     - met
   * - Routing, DRC, LVS
     - clean
     - 0 router violations, 0 DRC, LVS clean
     - 014
     - met
   * - Slot of release 1.1
     - ports, pins, pin order and outline of the 1.1 final layout
     - frozen check passes; abstract equal to 1.1's on all 820 pins
     - 014
     - met
   * - Die area
     - at most 16,150 um2
     - 16,070.66 um2 (179.280 x 89.640 um)
     - 014
     - met
   * - Utilization
     - reported, in the fixed outline
     - 54.5% on the floorplan, 56.9% at the end (cells and SRAMs)
     - 014
     - reported
   * - Vt mix at the end
     - SLVT at most 28%, RVT at least 30%
     - SLVT 7.1%, LVT 14.3%, RVT 78.6%
     - 014
     - met
   * - Leakage at TT, standard cells
     - before and after recovery, beside 1.1's
     - 63.31 uW before, 49.93 uW after, 12.89 uW of it in the clock network (1.1: 47.41 and 47.33
       uW); SRAMs 644.5 uW by the estimates
     - 014
     - reported
   * - Power at TT, 888 ps
     -
     - 41.6 mW, of which SRAMs 30.8 mW, their views' own power plus the scaled estimates; 1.1: 38.9
       mW at 941 ps
     - 014
     - reported
   * - Clock
     - insertion and skew, at most 25 ps (plan)
     - ``clk`` mean insertion 224.6 ps at SS and 130.0 ps at FF; skew 24.8 ps at SS, 14.3 ps at FF,
       on extraction
     - 014
     - met
   * - Scan
     - nine chains, eight balanced in ``clk``
     - 8 x 787 to 788, 443 in ``ring_clk``, all shift
     - 014
     - met
   * - Cells
     - about 50,000 (estimate)
     - 32,727 placed, 5,328 um2 of cell area
     - 014
     - noted in the plan
   * - Hand-off views
     - built and read back
     - LEF, Liberty SS/TT/FF, netlists, SPEF, SDC of both modes, pins, scan chains, GDS; every
       read-back passes
     - 014
     - met

Every figure of grade 2 comes from run 014, recorded in `runs/014_release_1_2.rst
<../runs/014_release_1_2.rst>`_ and in `runs/signoff.csv <../runs/signoff.csv>`__ (rows
``vanderhoof_hpu_grade2``). The trial and closure runs are `runs/012_grade2_trial.rst
<../runs/012_grade2_trial.rst>`_ and `runs/013_grade2_signoff.rst
<../runs/013_grade2_signoff.rst>`_, and the table of all runs is `runs/runs.rst
<../runs/runs.rst>`_.

The picture `layout_grade2.png <layout_grade2.png>`_ shows speed grade 2 (``make grade2-picture``).

Release 1.1, echo limit
-----------------------

Release 1.1 adds the echo limit: a ring register, ``ECHO_LIMIT``, caps the echoes of each zone at L
= 1 to 4, and every echo beat carries 4 - L in ``echo_tdata[58:57]``. It is a functional ECO on the
routed 1.0 database, and its RTL, bench and model changes are patches in ``eco/``. Its figures are
those of run 011 (`runs/011_release_1_1.rst <../runs/011_release_1_1.rst>`_) and stand in the
Release 1.1 section of `Vanderhoof-HPU integration <integration.rst>`_; runs 014 and 017 rebuilt 1.0
and 1.1 to the same final DEFs, byte for byte. The work for grade 2 added settings to the
constraints and the flow that keep the values of 1.0, and a rerun of the ECO's points sweep while
the equivalence checker leaves points undecided (see the document `Tools <../tools/README.rst>`_).

The picture `layout.png <layout.png>`_ shows release 1.1 (``make picture``).

Release 1.0
-----------

Release 1.0 is tagged ``v1.0`` at ``48409e4`` and runs at 941 ps. It was signed off in run 008
(`runs/008_release.rst <../runs/008_release.rst>`_).

Open items
----------

The SRAM views are the kit's typical-only models without layout, so SRAM timing, power and IR drop
are estimates and the SRAMs are black boxes in DRC and LVS. The SRAM power in every figure is the
views' own plus the specification's estimates, which the sign-off adds, so it is about twice the
estimates. The DRC deck of the sign-off command runs on a sample of the die's windows in each run.
Three mutants of the extra draws are settled by proofs outside the sign-off command, and the second
testbench that kills four others does not count at a release (see the document `Verification
<verification.rst>`_). The finalizer's proof shows the invariant that settles its mutant rather than
comparing two copies, and the link from it to the mutant is argued in that document. The ECO's
points sweep can still fail if the machine stays loaded through all ten attempts. In release 1.4 the
RTL check's list of points left to random runs is not that of release 1.3, as the review of its plan
asked (finding 33): each list repeats on its own netlist, and they differ in 19 points of units that
the patch does not touch. The patch's simulation against the new synthesis is a random sample, and
the sign-off's equivalence check is its proof. Group 20, the spare group beside the input unit, has
only its XOR2 and buffers left, so a later fix there reaches group 16, 20 um away, or group 10. In
release 1.5 the sign-off's control survivor 102 is killed only by the template-store watch, which
the sign-off cannot run, so its control figure stays at 95.0%; the patched RTL at release 1.4's
parameters is checked by its netlist, not simulated; amplitude bit 35 is never set, since the
largest reachable 12-tap sum is under 2^35; the ring node's region costs 8.3 uW of standard-cell
leakage after recovery, with no slack gained, since its ports have 5 ns budgets; and the flow and
the sign-off count the input delays from different reference registers, 6.5 ps apart, because each
picks the register nearest its own mean clock arrival.

Building each release
---------------------

The test command is ::

    make ci

which runs the testbench with coverage and mutants through the sign-off command, the flow through
placement with its constraint and supply checks, the equivalence proof, the early sign-off of
constraints and taps, the floorplan and scan check, the scan shift and four-state reset simulations,
and the failing case of each own check. For release 1.1 it also runs the patched testbench with
coverage and mutants in the eco1 configuration, proves the patched synthesis equal to the patched
RTL, and proves the invariant that settles the ``hpu_peak`` mutant of 1.0 with its failing case. For
speed grade 2 it runs the lock, design and bench in the grade2 configuration, the bench at 941 and
888 ps with the failing case of each landing check, the grade's synthesis and flow through placement
with its constraint checks, the early sign-off, the floorplan check against the slot of 1.1 with its
failing case, and the proof of the placed netlist against the grade's RTL. For the compact
derivative it runs the lock, design and bench in the compact configuration, the flow through
placement, the early sign-off, and the floorplan check at 68% with its failing case. For release 1.4
it applies the patches of ``eco2/`` and runs the lock, design, bench, coverage and mutants in the
eco2 configuration, and the mutants of the new lines (``eco2-mutants``). For release 1.5
(``taps12-ci``, beside the rest) it applies the patches of ``taps12/`` and runs the lock, design,
bench, coverage and mutants in the taps12 configuration, the mutants of the new lines
(``taps12-mutants``), the synthesis at release 1.4's parameters against release 1.4's netlist with
its failing case (``taps12-narrow``, ``taps12-narrow-case``), the flow through placement, the proofs
of the synthesized and placed netlists against the RTL with a failing case (``taps12-equivalence``,
``taps12-equivalence-case``), the early sign-off, and the floorplan and scan check with its failing
case. It also runs the proofs of the three equivalent mutants of the extra draws, each with its
failing case, beside the rest.

``bash .ci/run`` does the same from a clean checkout. The items run in five streams side by side
(the proofs, speed grade 2, releases 1.1, 1.3 and 1.4, release 1.5, and release 1.0), after the
sources and syntheses that two streams share; on a clean clone of ``31dadbc`` with an empty HOME and
no other environment that took 10 min 24 s, on the closed flow of release 1.5 (13 min 35 s at
``0e7097e``, 21 min 32 s with release 1.5 in a second stream alone).

``make signoff`` rebuilds the 1.0 database from synthesis to GDS, runs the sign-off command, the
project's own checks on the final layout and the views with their read-back, and then does the same
for each later release, each after the release that it starts from, in two streams side by side:
releases 1.1 and 1.2 in one, releases 1.3, 1.4 and 1.5 in the other, with the sources and syntheses
that both read made first. It marks each level's start and end in its output. The first is the ECO
of release 1.1 (``make signoff-eco1``). The 1.0 stages are ``synth``, ``floorplan``, ``place``,
``cts``, ``route``, ``finish``, ``leakage`` and ``gds``. The ECO stages, under ``build/eco1``, are
``eco1-source`` (the patched copy of the sources), ``eco1-synth``, ``eco1-points``, ``eco1-patch``,
``eco1-place``, ``eco1-scan``, ``eco1-route``, ``eco1-finish`` and ``eco1-gds``, then
``eco1-equivalence`` and ``eco1-checks``; ``make eco1`` runs them all. Then ``make signoff-grade2``
builds speed grade 2 under ``build/grade2`` (``grade2-source``, ``grade2-synth``,
``grade2-floorplan``, ``grade2-place``, ``grade2-cts``, ``grade2-route``, ``grade2-finish``,
``grade2-leakage``, ``grade2-gds``), checks its slot against the final DEF of 1.1 (``grade2-slot``),
runs the own checks (``grade2-checks``) and the sign-off command in the grade2 configuration, and
builds and reads back its views (``grade2-views``, ``grade2-views-case``). Last, ``make
signoff-compact`` builds the compact derivative under ``build/compact`` from the eco1 synthesized
netlist (``compact-floorplan``, ``compact-place``, ``compact-cts``, ``compact-route``,
``compact-finish``, ``compact-leakage``, ``compact-gds``), runs its own checks (``compact-checks``,
the spare check and its failing case among them) and the sign-off command in the compact
configuration, and builds and reads back its views with the spare list (``compact-views``). ``make
compact-units``, ``make compact-congestion`` and ``make compact-ir`` report slack by unit,
global-route demand by band and the static drop by band. Last, ``make signoff-eco2`` builds release
1.4 under ``build/eco2`` on the compact's final database: ``eco2-source`` and ``eco2-synth``,
``eco2-patch`` (the patch's simulation against the new synthesis, the choice of spares and the
netlist edit), ``eco2-route`` (the patch's nets routed with every other net held, spliced and
checked), ``eco2-finish`` and ``eco2-gds``; then the own checks (``eco2-checks``, the spare check
with the taken spares and its failing case among them), the sign-off command in the eco2
configuration, the views with the abstract's pins compared to 1.3's (``eco2-views``), and the
comparison of the equivalence checks' points with the compact's (``eco2-points``,
``eco2-points-case``). ``make eco2-paths`` reports the slack of the changed paths on both layouts.
Last, ``make signoff-taps12`` builds release 1.5 under ``build/taps12`` from its own synthesis
(``taps12-source``, ``taps12-synth``, ``taps12-floorplan``, ``taps12-place``, ``taps12-cts``,
``taps12-route``, ``taps12-finish``, ``taps12-leakage``, ``taps12-gds``), runs its own checks
(``taps12-checks``, the spare check and its failing case among them), the sign-off command in the
taps12 configuration and the views. ``make taps12-units``, ``make taps12-congestion``, ``make
taps12-filter-size`` and ``make taps12-extraction`` report slack by unit, global-route demand by
band, the filter's size at 8 and 12 taps, and the flow's timing on its own and on the sign-off's
extraction, also with the inputs of a gate that one net drives timed one at a time (``make
eco2-extraction`` does the same for release 1.4), and ``make taps12-scan-enable`` the slew of the
``scan_en`` tree on the final layout.

``make views`` writes the hand-off views of the 1.0 final layout into ``build/views``, ``make
eco1-views`` those of release 1.1 into ``build/eco1/views``, ``make grade2-views`` those of speed
grade 2 into ``build/grade2/views``, ``make compact-views`` those of the compact derivative into
``build/compact/views`` and ``make eco2-views`` those of release 1.4 into ``build/eco2/views`` and
``make taps12-views`` those of release 1.5 into ``build/taps12/views``, with the same names:

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``vanderhoof_hpu.gds``
     - layout, merged with the cells' layouts
   * - ``vanderhoof_hpu.lef``
     - abstract with the outline, pins and supply straps
   * - ``vanderhoof_hpu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, one corner each
   * - ``vanderhoof_hpu.v``, ``vanderhoof_hpu_physical.v``
     - logical netlist, and physical netlist with supplies
   * - ``vanderhoof_hpu.spef``
     - parasitics of the final extraction
   * - ``vanderhoof_hpu_func.sdc``, ``vanderhoof_hpu_shift.sdc``
     - boundary constraints of both modes
   * - ``vanderhoof_hpu_pins.txt``
     - pin order: name, direction, edge, layer, position
   * - ``vanderhoof_hpu_scan_chains.txt``
     - scan chains in shift order
   * - ``vanderhoof_hpu_spares.txt``
     - compact derivative, releases 1.4 and 1.5: spare cells with cell, place, and each flop's clock
       net and chain; in 1.4 each taken spare with its function

``make check-views`` reads each view back against the final layout, and ``make check-views-case``
shows each of those checks failing on a spoiled view; ``make eco1-views``, ``make grade2-views``,
``make compact-views``, ``make eco2-views`` and ``make taps12-views`` run both on the views of
releases 1.1 to 1.5, and ``make grade2-views`` also compares the grade's abstract with that of 1.1
pin by pin. ``make picture RUN="run NNN, commit HASH"``, ``make grade2-picture`` and ``make
compact-picture``, ``make eco2-picture`` and ``make taps12-picture`` redraw the layout pictures.
Generated files are committed only with their generators: the pictures, the vectors in
``tests/cases/`` and the slot of release 1.1 in ``grade2/slot.def``, which ``grade2/slot.py`` writes
from the final DEF of 1.1 and ``make grade2-slot`` checks against it.
