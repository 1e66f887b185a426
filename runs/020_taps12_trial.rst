Run 020: release 1.5, trial and first full pass
===============================================

The 12-tap derivative's stages of commit ``445eb8a``, run in the build of this checkout on eight
threads from the derivative's own synthesis (RTL of commit ``3659c62``) to GDS, then the own
checks and the sign-off command on the final layout, once as it stood and once, at commit
``9ba16ec``, with the configuration's two corrections, the pending list and ``--record``. It decided
the outline and the floorplan, met the gate for detailed routing on the first placement, and ends
with one item open.

Synthesis
---------

::

    taps12-synth:        35204 cells, 7689 of them registers, area 8859.0; the clock of 941 ps is met with 5 ps to spare
    taps12-filter-size:  filter at 8 taps: cells 11763 registers 1450 area 1741.464
                         filter at 12 taps: cells 17096 registers 2099 area 2544.706
    taps12-narrow:       the RTL at 8 taps and 128-bit templates gives release 1.4's netlist

The plan expected about 19,500 cells for the filter and 34,500 for the design at synthesis. The
filter grew by the plan's factor of 1.45 from a smaller base: at 8 taps it now synthesizes to
11,763 cells, not the 13,419 of the release 1.0 table. The design came to 35,204 cells at
synthesis, 38,196 placed with 494 spare cells, and 39,651 at the end of the pass, against the
plan's 39,000 placed. Area counts the five macros' library area.

Floorplan and placement
-----------------------

::

    outline: cells 5979.4 um2, macros 3511.2 um2, spares 53.7 um2 in 35 groups, core 190.080 x 92.880 um at 2.160, die 194.400 x 97.200 um
    fence image_stage1: 258 cells, 93.9 um2, x 6.160 to 17.770, y 34.830 to 51.030 um
    fence image_stage2: 258 cells, 93.9 um2, x 91.422 to 103.032, y 34.830 to 51.030 um
    fence image_stage3: 258 cells, 93.9 um2, x 176.630 to 188.240, y 34.830 to 51.030 um
    band straps: 69 M5 straps, 6312 vias and 2104 via patches at 2.7 um in the bus band
    utilization: 0.541 of 17654.63 um2
    worst slack max 12.08
    tns max 0.00
    worst slack min 17.58

The spare grid holds 35 groups, and the outline sized with them kept that count on its first
round. The placed design met the gate of the review's finding 37: worst setup slack +12.08 ps at
SS with scan flops, clock gates, 5% OCV and 28 ps uncertainty, 14.8% SLVT (5,659 of 38,196 cells,
23.4% LVT, 61.8% RVT), and no overflow after global routing. The worst paths are the filter's
16 x 8 products, from ``u_filter.window`` or the coefficients to ``output_lane[*].low`` and
``high``, 25 to 27 cells deep (``u_filter.window[100]`` to ``output_lane[1].low[143]``, 878.0 ps
of arrival against 890.1 ps required). No pipeline stage was added.

Worst setup slack at SS in ``func`` by unit and port path, placed (``make taps12-units``):

.. list-table::
   :header-rows: 1

   * - Unit or port path
     - Worst
     - Unit or port path
     - Worst
   * - filter output lanes
     - +12.1 ps (162 within 60 ps)
     - sequencer
     - +216.0 ps
   * - pile-up, other / divider
     - +27.1 / +34.9 ps
     - SRAM inputs
     - +262.3 ps
   * - finalizer divider / other
     - +40.2 / +95.7 ps
     - image bus
     - +364.2 ps
   * - peak search
     - +80.6 ps
     - ``hist_tdata`` in / ``hist_tready`` out
     - +291.2 / +325.7 ps
   * - background
     - +122.5 ps
     - ``echo_tready`` in / ``echo_*`` out
     - +166.2 / +361.2 ps
   * - input buffer, echo FIFO
     - +146.1, +166.2 ps
     - ``img_in_*`` / ``img_out_*``
     - +345.1 / +277.0 ps
   * - ring and crossings
     - +185.7 ps
     - clock-gate enables
     - +179.8 ps

Global routing overflowed by 3,807 tracks on its first routes and ended with none after three
extra iterations. The router's usage was M2 18.9%, M3 20.6%, M4 33.7%, M5 10.3%, M6 31.8% and M7
9.4%, and its tightest area, at (73.0, 58.1) um, asked for 92% of what detailed routing fills.
The project's reading of the guides (``make taps12-congestion``, tile means) put the bus band's
M4 and M6 at 60.8% and 61.1%, north of it at 17.9% and 18.8%, south at 36.8% and 21.0%. Its
M4 map, one character a tile of 4.56 um (``.`` under 30%, a digit for each tenth above), shows
the bus band evenly loaded and no hot spot at the mouth of the histogram channel or along the
template store's pin edge::

    91.2 ..........444....................455443...
    77.5 ..........33................345435346544..
    63.8 ..........33...............44445..454444..
    50.2 .........3554..334........3644454...34444.
    45.6 556644566566666666666665667766775455555664  bus band
    41.0 456744565556666666566655677766666665556764  bus band
    36.5 446645555545666666666665777777776665666654  bus band
    31.9 ..4543333444554454454444656656755667766544
    18.2 ..4433333455544433.33....44443..354.45545.
     4.6 .3345...355455554.....444566664...37664...

(every third row above and below the band shown; ``make taps12-congestion`` prints all 21).

.. list-table::
   :header-rows: 1

   * - Band (``scripts/band_density.py``)
     - Placed
     - Final
   * - North, beside the SRAM row
     - 45.5%
     - 45.9%
   * - Bus band
     - 34.7%
     - 36.9%
   * - South
     - 47.8%
     - 48.6%

The south band runs echo FIFO, finalizer and peak search, background estimator and ring node
from west to east, but the filter's lanes fill the south-east corner, so the ring node sits at a
mean x of 129 um rather than by its pins at 166 to 191 um. Its ports have 5 ns budgets, and it was
left unguided.

Full pass
---------

::

    4_route  scene slow       setup    25.40  tns      0.00  hold   25.97
    4_route  scene fast       setup   296.59  tns      0.00  hold   10.21
    5_final  scene slow       setup    34.75  tns      0.00  hold   24.15
    5_final  scene fast       setup   301.89  tns      0.00  hold    8.53
    6_final  scene slow       setup    20.00  tns      0.00  hold   24.15
    6_final  scene fast       setup   301.89  tns      0.00  hold    8.53

Detailed routing ended with no violation and no antenna violation. Leakage recovery swapped
4,473 LVT and 2,587 SLVT cells to RVT, and the standard cells' leakage at TT fell from 63.97 to
44.94 uW. The final layout is 7.4% SLVT, 11.8% LVT and 80.8% RVT without the spares. The scan
chains hold 893 or 894 flops on each ``clk`` chain and 574 on ``ring_clk``, and ``scan_en`` has at
most 46 enables on a net. ``make taps12-checks`` passed every own check, and each failing case
failed. From an empty flow folder, floorplan to placement took 56 s, the clock tree 40 s, routing
45 s, finishing 17 s, leakage recovery 371 s and the GDS 45 s. The final DEF::

    3435ba5a27364526fb062943315e28ef296ab380593d4e2b976624540b253940  build/taps12/flow/6_final.def

Sign-off
--------

The first run, on the configuration of commit ``445eb8a``::

    SIGNOFF FAIL vanderhoof_hpu_taps12 (not signed off): 27 passed; failed: frozen, electrical, record; not applicable: antenna, rebuilt, levels, faults

Three items failed, one of the layout and two of the configuration:

* ``frozen`` could not read the start DEF, release 1.4's final layout, because its template store
  is a fakeram7_128x64 that the configuration did not list. The configuration now lists that
  macro, and the design file too, with the reason, and ``frozen`` passes: ports and pin order
  unchanged against release 1.4.
* ``electrical`` found 7 pins of the ``scan_en`` tree over the slew limit at SS, in both modes:
  ``u_pileup.stage_first[6]/SE`` at 0.329 ns and ``clockgate$_450/SE`` at 0.327 ns, against
  0.32 ns. The tree's buffers are kept from setup repair, as in release 1.3, so repair does not
  reach their slew. The item stands on the pending list until the derivative's closure.
* ``record`` had no row for the new configuration.

The second run, with ``--record``::

    SIGNOFF OPEN vanderhoof_hpu_taps12 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup, ``func``, SS / TT / FF
     - +24.0 / +249.7 / +309.9 ps, worst at ``u_finalize.remainder[31]``
   * - Setup, ``shift``, SS / TT / FF
     - +517.1 / +646.2 / +719.0 ps
   * - Hold, both modes, SS / TT / FF
     - +23.8 / +14.3 / +8.2 ps
   * - Power at TT
     - 41.32 mW, of which SRAMs 29.97 mW and leakage 0.70 mW
   * - Static IR drop
     - 1.45% (10.1 mV)
   * - Clock
     - skew 21.4 ps, port skew 12.1 ps, mean insertion 192.2 ps at SS
   * - Bench
     - 520 cycles a histogram, also at L = 1 and L = 4; 16 of 16 items
   * - Coverage and mutants
     - 100% lines, 99.39% branches; 30 of 30 mutants, control 95.0%
   * - DRC, LVS, routing
     - 0 violations (40 of the die's 200 windows), LVS clean, 0 router violations
   * - Cells
     - 35,199 synthesized, 39,651 placed, 56.6% of the core

Static drop by band (``scripts/ir_by_band.py`` on the sign-off's IR results), all under the
1.8% aimed at and the 2% limit. The worst points lie in the 8 um channel between banks 0 and 1:

.. list-table::
   :header-rows: 1

   * - Band
     - VDD worst / mean
     - VSS worst / mean
   * - North
     - 1.12% / 0.19%
     - 1.45% / 0.42%
   * - Bus band
     - 0.70% / 0.40%
     - 0.94% / 0.59%
   * - South
     - 0.65% / 0.22%
     - 0.81% / 0.18%

Flow against sign-off extraction
--------------------------------

``make taps12-extraction`` times the sign-off's ten worst setup endpoints at SS and
``u_input.hist_tready``, with the flow's timer on the flow's SPEF and on the sign-off's. Gap is
the sign-off's slack minus the flow's, and extraction the part that the sign-off's SPEF gives
the flow's timer:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Gap
     - Extraction
     - Data nets, wire C
   * - ``u_finalize.remainder[31]``, ``[29]``
     - +24.0, +24.4 ps
     - +20.1, +20.4 ps
     - +3.8, +4.0 ps
     - +3.2, +3.4 ps
     - 20, -10.3%
   * - ``u_finalize.remainder[36]``, ``[37]``
     - +24.4, +24.5 ps
     - +20.2, +20.2 ps
     - +4.2, +4.3 ps
     - +3.9, +3.9 ps
     - 23, -7.2%
   * - six filter products
     - +24.8 to +25.8 ps
     - +20.0 to +20.7 ps
     - +4.4 to +5.1 ps
     - +4.1 to +5.1 ps
     - 25 to 31, -9.7 to -14.2%
   * - ``u_input.hist_tready``
     - +124.4 ps
     - +108.6 ps
     - +15.8 ps
     - +9.9 ps
     - 15, -14.9%

On the ten worst paths the gap is 3.8 to 5.1 ps, and the sign-off's extraction explains all but
0.7 ps of it: its SPEF gives the data nets 7 to 14% less wire capacitance. ``hist_tready`` is the
one gap over 10 ps. Its 15 short nets between slow RVT cells take 9.9 ps from the extraction, and
the other 5.9 ps lie between the two timers. That path's launch and capture clocks share five
buffers, one a leaf buffer that drives a level-4 buffer, with 34.7 ps of reconvergence
pessimism removed by the flow's timer. The share of each timer was not traced further.

The same comparison on release 1.4's final layout (``make eco2-extraction`` with run 019's
sign-off folder) and, with the same two scripts, on release 1.3's, shows that ``hist_tready`` had
the same gap before the ECO:

.. list-table::
   :header-rows: 1

   * - ``hist_tready``
     - Sign-off
     - Flow
     - Flow on the sign-off's SPEF
     - Gap
     - Data nets, wire C
   * - Release 1.3
     - +56.4 ps
     - +44.9 ps
     - +55.8 ps
     - +11.5 ps
     - 18, -13.6%
   * - Release 1.4
     - +22.6 ps
     - +10.9 ps
     - +22.1 ps
     - +11.6 ps
     - 15, -6.4%

The 4.5 ps that release 1.4's record gave for release 1.3 was the gap on its worst path, in the
filter output lanes, not on ``hist_tready``. In release 1.4 every stage of the path is 0.5 to
1.3 ps faster on the sign-off's SPEF, and the clock paths agree within 0.1 ps.

The release run on the same layout, ``signoff run signoff/vanderhoof_hpu_taps12.toml --release``
at commit ``6a28b8e``, judged the release bars, under which no item may stay open, and found every
recorded figure within its margin::

    SIGNOFF FAIL vanderhoof_hpu_taps12 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

Not run or not checked
----------------------

The hand-off views were built and read back after the run (``make taps12-views``). The DRC deck ran on
40 of the die's 200 windows. The SRAM views are typical-only estimates, as in every release.
