Run 024: release 1.6, power recovery on the 12-tap derivative
=============================================================

The power of release 1.5 was measured from its sign-off's power report (run 023's build), the
changes were decided from that measurement, and the low-power derivative was taken from its own
synthesis to a recorded sign-off in the build of this checkout, on eight threads. Four layouts were
made on the way to the one that is kept: with and without release 1.5's ring-node region, and with
three tree settings. The kept layout is that of commit ``f0f84de``, recorded at ``ebc2b9e``. It
ends in "SIGNOFF PASS vanderhoof_hpu_lowpower: 29 passed" at 29.28 mW against the goal of 32.0 mW.

Measurement of release 1.5
--------------------------

``make lowpower-measure-release15`` reads the sign-off's instance power and pin activity on the
sustained workload (10,635 cycles for 16 histograms at 941 ps, TT) and the final DEF. The groups
are those of the sign-off's own clock tracing, and they equal its figures to the last digit.

::

    group            cells  internal  switching  leakage   total
    macro                5    14.304      0.025    0.644  14.974
    clock              893     1.710      2.460    0.011   4.181
    sequential        7727     4.940      0.319    0.026   5.286
    combinational   271312     1.219      1.408    0.033   2.659
    all             279937    22.173      4.213    0.715  27.100
    SRAM estimates                                        15.000
    sign-off total                                        42.100

By unit, in mW without the sign-off's SRAM estimates (a cell without a unit in its name takes
that of the cells it drives, and clock cells whose sinks span units count as the tree):

.. list-table::
   :header-rows: 1

   * - Unit
     - SRAMs
     - Clock
     - Sequential
     - Combinational
     - Total
     - Flops, of which behind a gate
   * - ``u_input``
     - 11.985
     - 0.158
     - 0.134
     - 0.035
     - 12.312
     - 255, 59.6%
   * - ``u_filter``
     -
     - 0.485
     - 2.673
     - 1.469
     - 4.627
     - 2,099, 21.1%
   * - ``u_sequencer``
     - 2.988
     - 0.101
     - 0.103
     - 0.067
     - 3.259
     - 371, 91.1%
   * - ``u_pileup``
     -
     - 0.249
     - 1.187
     - 0.257
     - 1.692
     - 1,096, 24.3%
   * - ``u_peak``
     -
     - 0.128
     - 0.482
     - 0.189
     - 0.799
     - 771, 83.4%
   * - ``u_passthrough``
     -
     - 0.031
     - 0.206
     - 0.510
     - 0.748
     - 771, 99.6%
   * - ``u_echo_fifo``
     -
     - 0.284
     - 0.116
     - 0.000
     - 0.400
     - 741, 98.4%
   * - ``u_background``, ``u_finalize``, ring and reset units, spares, ports
     -
     - 0.186
     - 0.385
     - 0.131
     - 0.703
     - 1,623
   * - tree
     -
     - 2.560
     -
     -
     - 2.560
     -

The five SRAM clocks run every cycle: each macro draws 2.99 mW of its view's power, 2.86 mW of it
the 1.345 pJ charged on each clock edge, while the chip enables are high in 19.1% of the cycles
for each bank and 0.56% for the template store. The SRAMs' clocks are thus 14.3 mW of the 27.1
mW that the views and cells draw, and the rest of the macro group is the 15 mW of the sign-off's
estimates, which no change moves.

Synthesis gates 4,393 of the 7,727 flops (56.9%) with 624 clock gates of five or six flops each.
The flops on the ungated clock are the pipeline stages of the filter (1,657) and the corrector
(830), whose valid bits are high in 76.5% of the cycles. Gating a stage by its valid bit saves
at most the 23.5% of cycles in which it idles, at most 0.30 uW for each flop (the filter's flops
draw 1.27 uW each). The gates of ``u_peak`` that run at a duty of 0.765 cost 78.1 uW for 153
flops, 0.51 uW for each. A gate on those stages would thus cost more than it saves, and none was
added (design review, finding 40). The clock gates of ``u_echo_fifo`` show 98 gates that never
open on the workload and 14 that never close; these are left as synthesis made them.

The clock network of release 1.5, by domain and level, from the ports:

::

    clock     level  nets  cells  cell types                                     flops  macros  wire um  power mW
    clk           1     1      1  BUFx12f:1                                          0       0    116.6     0.017
    clk           2     2      2  BUFx12f:2                                          0       0    288.7     0.047
    clk           3    12     12  BUFx12:1 BUFx12f:11                                0       0    333.9     0.127
    clk           4    25     25  BUFx12:6 BUFx12f:19                                0       0   1160.2     0.390
    clk           5   121    121  BUFx12:3 BUFx12f:113 ICGx5:1 ICGx8DC:4           862       4   3447.1     1.984
    clk           6   670    670  BUFx12:8 BUFx12f:76 ICGx1:4 ICGx2:505 ICGx3:71..  6289       1   8312.8     1.578
    clk         all   832    831                                                  7151       5  13693.1     4.142
    ring_clk    all    63     62  BUFx12f, BUFx12, ICGx2 to ICGx5                  576       0    929.9     0.039

Its leaf nets hold 22 to 46 register sinks (median 37.5) over 12 to 58 um (median 23 um), bound by
the leaf buffer's load. The five SRAM leaf buffers drew 19.7 uW each.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Where
   * - Each ``sram_256x64`` wrapper clocks its macro through a ``clock_gate`` enabled by the chip
       enable, with ``scan_en`` as test enable. ``scan_en`` reaches the wrappers through
       ``u_input`` and ``u_sequencer``.
     - The macro clocks ran in every cycle, 14.3 mW for 0.99 macro accesses a cycle.
     - ``lowpower/rtl.patch``
   * - The level's own tree step takes each gate and its macro off the clock before the tree is
       built, then places the gate 4 um from the macro's clock pin, with a leaf buffer of the tree's
       type 2 um from the pin between them. The gate is first fed from the net above the register
       leaf nearest the pin, then moved once to the tree net within 80 um whose arrival, with the
       gate's and buffer's delay, comes closest to the mean arrival of the ``clk`` registers that
       feed the macro, if that brings the clock closer at both corners.
     - The ICGx1 alone gives the 25 fF pin a 357 ps edge at SS, and the released tree step looks
       for register leaves on the macro's net, which now has none (design review, finding 38).
       The gate delays the macro's clock past its feed net, and hold at the 370 macro inputs
       follows that delay (finding 39).
     - ``lowpower/cts.tcl``, ``scripts/macro_clocks.tcl``
   * - No ring-node region.
     - With a tree built for it, the region still cost 8.1 uW of leakage after recovery, for no
       slack, since the ring ports have 5 ns budgets.
     - ``LOWPOWER_SCAN`` in ``lowpower/layout.mk``
   * - The tree keeps the builder's own clustering.
     - Clusters bounded from the measured spread gave more tree buffers, or twice the skew.
     - ``tree_clustering`` in ``lowpower/settings.tcl``

Outline, pins, macro places, grid, spare grid, fences, band blockages and straps are those of
release 1.5: the floorplan takes release 1.5's core (190.080 x 92.880 um at 2.160 um) from the
settings, and the spare groups follow from it, 35 as before. The synthesis gives 35,227 cells
(release 1.5: 35,204), the five gates and the wiring of ``scan_en`` among them.

Trials
------

All trial layouts share the placement of the kept one, or release 1.5's with the region. The
placement gate holds without the region: worst slack +11.22 ps at SS (release 1.5 with the
region: +13.97 ps), SLVT 10.5% of the placed cells, and no overflow after global routing (2,185
tracks over capacity in the first routes, none after three extra iterations).

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree buffers, ``clk`` and ``ring_clk``
     - ``clk`` latency at the tree step
     - Leakage at TT after recovery (clock network)
   * - Region, builder's clustering
     - 211, 38
     - 203.3 to 211.4 ps
     - not measured; its sign-off passed but for the record, at 29.62 mW
   * - Region, clusters of 64 sinks over 60 um
     - 192, 28
     - 226.7 to 236.8 ps
     - 57.14 uW (13.88 uW)
   * - No region, clusters of 64 sinks over 60 um
     - 193, 38
     - 200.9 to 210.7 ps
     - 59.17 uW (12.95 uW)
   * - No region, clusters of 46 sinks over 58 um (the measured maxima)
     - 215, 25
     - 199.0 to 208.1 ps
     - 45.62 uW (7.50 uW)
   * - No region, builder's clustering (kept)
     - 170, 25
     - 179.8 to 190.5 ps
     - 49.00 uW (7.31 uW)

The region's price is 57.14 - 49.00 = 8.1 uW with a tree fitted to it, against 8.3 uW in release
1.5, for no slack, so the region was dropped. With the region gone the ring node still sits by its
pins in the south-east corner. With clusters of 64 sinks the clock network leaked 12.95 to 13.88
uW against 7.31 to 7.50 uW with the other two settings. The clusters of the measured maxima
gave 3.4 uW less leakage than the builder's own, but 45 more tree buffers, 199 more hold buffers
(1,796 against 1,597) and 91 more of them in the SRAM row's band (640 against 549), where the pin
channels are. The builder's own clustering, bounded by the leaf buffer's load as in release 1.5,
was kept.

Tree step
---------

On placement estimates the gates were fed as below: four from register leaf nets near their
SRAMs, and bank 2's from a net of the third level.

::

    sram clock u_input.g_bank[0].u_bank.u_ram: gate fed from clknet_leaf_0_clk, late +14.9 ps and early +3.8 ps against 91 registers
    sram clock u_input.g_bank[1].u_bank.u_ram: gate fed from clknet_leaf_0_clk, late +11.9 ps and early +2.5 ps against 91 registers
    sram clock u_input.g_bank[2].u_bank.u_ram: gate fed from clknet_3_2__f_clk, late +7.2 ps and early -0.9 ps against 91 registers
    sram clock u_input.g_bank[3].u_bank.u_ram: gate fed from clknet_leaf_0_clk, late +11.3 ps and early +2.2 ps against 91 registers
    sram clock u_sequencer.wide.u_template.u_ram: gate fed from clknet_leaf_2_clk, late +1.3 ps and early -3.8 ps against 20 registers

On the final extraction (``make lowpower-macro-clocks``), each SRAM clock's arrival less the mean
arrival of the ``clk`` registers that feed it (the template store's ``ring_clk`` registers come
across the qualified crossing and are left out):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Registers
     - SS, late and early
     - FF, late and early
     - Release 1.5 at SS and FF, late
   * - bank 0
     - 91
     - +13.0, +11.1 ps
     - +2.8, +2.7 ps
     - +3.9, +3.1 ps
   * - bank 1
     - 91
     - +11.4, +9.5 ps
     - +2.2, +2.0 ps
     - +3.5, +2.8 ps
   * - bank 2
     - 91
     - +7.2, +7.8 ps
     - -2.7, -0.9 ps
     - +4.4, +3.7 ps
   * - bank 3
     - 91
     - +11.1, +9.5 ps
     - +1.8, +2.0 ps
     - +4.3, +3.6 ps
   * - template store
     - 20
     - +6.0, +5.2 ps
     - -2.1, -1.5 ps
     - +0.5, -0.6 ps

Every SRAM clock is within the bound of 25 ps at both corners. At SS on the sign-off's extraction
the SRAM clock pins see rising edges of 26.0 to 27.6 ps, against the slew limit of 320 ps, since a
BUFx12f drives each pin. The SRAM paths in the sign-off's tables
(``make lowpower-measure``, release 1.5 beside it):

.. list-table::
   :header-rows: 1

   * - Paths, in ``func`` and ``shift``
     - SS
     - FF
     - Release 1.5, SS and FF
   * - Hold at the 370 SRAM inputs
     - +91.8 ps
     - +16.7 ps
     - +104.1, +16.9 ps
   * - Read data into the sequencer, setup (``func``)
     - +585.4 ps
     - +534.0 ps
     - +599.8, +529.6 ps
   * - Chip enables into the five gates, setup and hold (``func``)
     - +217.8, +265.3 ps
     - +582.7, +124.1 ps
     - no gates

Repair added 1,597 hold buffers (release 1.5: 1,560). Of them, 132 lie on the paths into the
SRAM inputs (55), nearly all on the banks' ``wd_in`` pins, which the ``beat_data`` registers feed
over short wires, and 549 stand in the SRAM row's band of the core (500). The forecast of about
1,000 in the pin channels did not come, because the SRAM clocks arrive with their registers.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.5 (run 023)
     - Release 1.6
   * - Setup ``func`` at SS, TT, FF
     - +23.9, +251.0, +323.1 ps
     - +24.2, +217.9, +305.5 ps
   * - Setup ``shift`` at SS, TT, FF
     - +535.8, +660.6, +726.3 ps
     - +536.8, +656.2, +724.3 ps
   * - Hold, both modes, at SS, TT, FF
     - +30.0, +20.0, +12.5 ps
     - +30.6, +20.0, +10.9 ps
   * - Clock skew, port register skew
     - 16.4, 11.0 ps
     - 25.1, 15.9 ps
   * - Power at TT
     - 42.10 mW
     - 29.28 mW
   * - Static IR drop
     - 1.46%
     - 0.80% (5.6 mV)
   * - Cells at synthesis (sign-off's count), placed
     - 35,199, 39,933
     - 35,222, 39,762
   * - Cell area, utilization at the end
     - 6,468.9 um2, 56.5%
     - 6,441.4 um2, 56.4%
   * - Standard-cell leakage at TT, before and after recovery
     - 73.99, 59.75 uW
     - 63.21, 49.00 uW
   * - Vt shares without spares, SLVT, LVT, RVT
     - 7.8%, 13.0%, 79.2%
     - 7.3%, 12.1%, 80.5%
   * - ``clk`` insertion at SS and FF (mean), skew with the SRAM pins
     - 222.1, 127.2 ps; 21.4, 16.1 ps
     - 200.8, 115.1 ps; 35.9, 18.2 ps

Setup at TT and FF fell by 33.1 and 17.6 ps. Both worst paths there run from the port
``echo_tready`` into the echo FIFO, whose input budget is counted from the port, so their slack
follows the capture clock. In the flow's timer at TT the smaller tree brings
``u_echo_fifo.tail[0]``'s clock 18.2 ps earlier (140.2 against 158.5 ps), and the path from the pin
is 26 ps longer in this placement. Hold at FF fell by 1.6 ps. The
clock skew of 25.1 ps counts the SRAM clock pins, which arrive up to 13 ps after their registers at
SS and are the latest sinks there.

Power
-----

From the recorded sign-off, with ``make lowpower-measure``:

.. list-table::
   :header-rows: 1

   * - Group, mW
     - Release 1.5
     - Release 1.6
     - Change
   * - SRAM views' own power
     - 14.974
     - 2.861
     - -12.113
   * - SRAM estimates of the sign-off
     - 15.000
     - 15.000
     -
   * - Clock
     - 4.181
     - 3.596
     - -0.585
   * - Sequential
     - 5.286
     - 5.212
     - -0.074
   * - Combinational
     - 2.659
     - 2.606
     - -0.053
   * - Leakage, part of the groups above
     - 0.715
     - 0.705
     - -0.010
   * - Total
     - 42.100
     - 29.276
     - -12.824
   * - Standard cells alone
     - 12.126
     - 11.414
     - -0.712

By unit, in mW without the sign-off's SRAM estimates:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.5
     - Release 1.6
     - Of which SRAMs, release 1.6
   * - ``u_input``
     - 12.312
     - 2.941
     - 2.716
   * - ``u_filter``
     - 4.627
     - 4.619
     -
   * - ``u_sequencer``
     - 3.259
     - 0.332
     - 0.145
   * - ``u_pileup``
     - 1.692
     - 1.649
     -
   * - ``u_peak``
     - 0.799
     - 0.793
     -
   * - ``u_passthrough``
     - 0.748
     - 0.761
     -
   * - ``u_echo_fifo``
     - 0.400
     - 0.374
     -
   * - ``u_background``, ``u_finalize``, ring and reset units, spares, ports
     - 0.703
     - 0.633
     -
   * - tree
     - 2.560
     - 2.174
     -
   * - all
     - 27.100
     - 14.276
     - 2.861

Each bank's clock gate opens in 19.13% of the cycles and the template store's in 0.56%, and each
bank's SRAM draws 0.679 mW, the template store 0.145 mW. The synthesized gates of the units kept
their duties (for example 0.0015 in the filter and the corrector, 0.198 in ``u_peak``), and
``u_input``'s 32 gates, its 28 and the four new ones, draw 18.3 uW against 11.8 uW. The five gates draw 4.3 uW together and the five SRAM leaf buffers 15.0 uW,
which drew 98.3 uW when they ran every cycle. The tree without the region has 195 buffers in both
domains against 264, 12,372 um of ``clk`` tree wire against 13,693 um, and 3.559 mW against 4.142
mW. The 1,597 hold buffers draw 338.8 uW and leak 0.20 uW (release 1.5: 1,560, 328.3 uW, 0.19 uW),
so the 37 more cost 10.5 uW, in the combinational group, which still fell.

The static drop by band (``make lowpower-ir``) follows the SRAMs' lower current. The worst of
release 1.5, 1.46% on VSS in the north band between banks 0 and 1, is now 0.77%, and the worst
of the block, 0.80% on VSS, lies in the bus band by the west edge.

.. list-table::
   :header-rows: 1

   * - Band, worst on VDD and VSS
     - Release 1.5
     - Release 1.6
   * - North, beside the SRAM row
     - 1.13%, 1.46%
     - 0.53%, 0.77%
   * - Bus band
     - 0.73%, 0.97%
     - 0.66%, 0.80%
   * - South
     - 0.56%, 0.69%
     - 0.55%, 0.64%

The SRAM clock edges were counted in the RTL with the macro clock bench (``hpu_macro_clock_tb``,
``make lowpower-mutants``) on ``workload``: each bank sees 2,048 edges for 2,048 accesses in 10,701
cycles, the template store 60 for 60, and release 1.5's RTL gives 10,701 edges for each macro.

Not checked
-----------

The power is the sign-off's, from its gate-level workload without delays, with the SRAMs' typical
views. The trial layouts were judged by the flow's figures and their leakage, and only the first
one, with the region, was signed off, before the record existed. Three tree-step runs on four
threads, which do not repeat the eight-thread trees, are left out of the table.
