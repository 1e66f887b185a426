Run 012: speed grade 2, trial
=============================

The patched RTL of release 1.1, synthesized for 888 ps and placed in the slot of release 1.1,
with scan flops, clock gates, OCV and uncertainty in, from the grade 2 stages of commit
``5161f96`` with a setup margin of 20 ps (the 1.0 setting) and no port delays, on eight
threads. It decided the levers. Slack by unit and by port path comes from
``scripts/report_units.tcl`` (worst setup slack at SS in ``func``).

Synthesis and floorplan
-----------------------

Synthesis for the grade's clock was the first lever. At 888 ps the synthesis chose faster adder
trees and more LVT and SLVT cells than at 941 ps, for 0.9% more cell area::

    888 ps: [FLOW-040] 29228 cells, 6746 of them registers, area 7567.1; the clock of 888 ps is met with 3 ps to spare
    941 ps: [FLOW-040] 28353 cells, 6746 of them registers, area 7499.6; the clock of 941 ps is met with 2 ps to spare

The floorplan read the slot of release 1.1 and fenced the image-bus stages::

    slot: 818 pins, core 174.96 x 85.32 um
    fence image_stage1: 258 cells, 93.9 um2, x 6.160 to 17.770, y 28.350 to 44.550 um
    fence image_stage2: 258 cells, 93.9 um2, x 84.186 to 95.796, y 28.350 to 44.550 um
    fence image_stage3: 258 cells, 93.9 um2, x 161.510 to 173.120, y 28.350 to 44.550 um

The new netlist fills 54.5% of the core on the floorplan (1.1: 54.1%) and 55.7% once placed.

Placement
---------

Placed worst setup slack was +13.2 ps with no negative slack, and SLVT made up 11.6% of the
31,198 placed cells (LVT 25.9%, RVT 62.5%). Both are inside the gate for detailed routing
(worst slack at or above zero, SLVT under 20%), so Vt, placement and RTL were not needed for
setup. The first two columns time the final layout of release 1.1 (run 011) with its
extraction, at 941 ps and with the grade's constraints at 888 ps; the last times the trial's
placement with estimated wires and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Unit or port path
     - 1.1 at 941 ps
     - 1.1 at 888 ps
     - Grade 2 placed
   * - Pile-up divider stages
     - +20.5 ps
     - -32.5 ps
     - +20.0 ps
   * - Pile-up, other (running sum)
     - +21.0 ps
     - -32.0 ps
     - +30.9 ps
   * - Filter output lanes
     - +20.0 ps
     - -33.0 ps
     - +13.2 ps
   * - Finalizer divider (remainder step)
     - +20.4 ps
     - -32.6 ps
     - +56.0 ps
   * - Background (accumulator, gain multiply)
     - +24.3 ps
     - -28.7 ps
     - +82.9 ps
   * - Peak search (sorted insert)
     - +21.5 ps
     - -31.5 ps
     - +77.2 ps
   * - Input buffer (``u_input.hist_tready``)
     - +39.0 ps
     - -14.0 ps
     - +145.3 ps
   * - Clock-gate enables
     - +20.6 ps
     - -32.4 ps
     - +145.2 ps
   * - ``hist_tdata``, ``hist_tvalid``, ``hist_tlast`` in
     - +226.2 ps
     - +173.2 ps
     - +254.4 ps
   * - ``hist_tready`` out
     - +251.1 ps
     - +198.1 ps
     - +275.1 ps
   * - ``echo_tready`` in
     - +103.6 ps
     - +50.6 ps
     - +156.1 ps
   * - ``img_out_*`` out
     - +37.1 ps
     - -15.9 ps
     - +174.9 ps

At 888 ps, 296 endpoints of the pile-up dividers, 354 of the filter lanes, 52 of the
finalizer's divider, 29 of the background and 169 of the peak search lie within 60 ps on the
layout of 1.1. The one-cycle loops (peak insert, background, remainder step) placed at +56 to
+83 ps, so none needs the RTL change that the plan names for it. The fences put the image-bus
stages at mean x = 11.7, 89.6 and 166.6 um, where release 1.1 had them at 49.2, 64.9 and 81.2 um.

First route
-----------

The trial was then taken to the end with the flow's 1.0 margins. Leakage recovery brought
every path down to the setup margin of 20 ps::

    scene slow       setup    20.01  tns      0.00  hold   25.88
    scene fast       setup   261.14  tns      0.00  hold    7.99
    swapped: 3626 LVT and 1656 SLVT cells to RVT, 4791 kept for timing, in 176 s

The router left no violation, and the final layout had SLVT 7.0%, LVT 12.6% and RVT 80.5% of
32,454 cells, with 41.1 uW of standard-cell leakage at TT. Two things were short of the plan.
Every critical unit ended at +20 ps, so the grade kept less margin than its own risk called
for, and ``echo_tready`` ended at +48.3 ps, below the +50.6 ps that release 1.1 has at 888 ps.
Its path runs from the port buffer through ``load`` (``!echo_tvalid || echo_tready``), an OR2
with 18 loads and 124 ps of slew, and five more levels of logic to ``u_echo_fifo.count``. At
+48 ps it sat above the repair margin, so no repair touched it. Run 013 takes both up.

Not run: sign-off on this layout.
