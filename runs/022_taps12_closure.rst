Run 022: release 1.5, closure of the 12-tap derivative
======================================================

The 12-tap derivative's stages of commit ``10083a1``, run in the build of this checkout on eight
threads from the scan stage (the floorplan and the synthesis of run 020 were unchanged) to GDS,
then the own checks, the sign-off command with ``--record`` (recorded at commit ``4f5f186``), the
views and the extraction comparison on the final layout. It closed the one item that run 020 left
open, the ``scan_en`` slew, and ends in SIGNOFF PASS.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Where
   * - The ``scan_en`` tree is sized for slew at SS in the place stage, with the case analysis on
       ``scan_en`` lifted in that session, 25% of the slew limit in hand, and its cells turned to
       RVT before the repair, since leakage recovery turns them so anyway. It is kept from later
       repair as before.
     - Every mode holds ``scan_en`` by case analysis, so the flow's timer gives its nets no slew
       and no repair ever sized the tree: the resize stage had left an INVx1 on 106 um of wire,
       364 ps at placement and 329 ps in the sign-off.
     - ``taps12/detail_place.tcl``, ``scan_enable_slew_margin``
   * - The ring node's named cells (``u_ring``, ``u_reset_ring``) are placed in an inclusive region
       by the ring pins, x 156.080 to 192.240 um and y 2.160 to 16.740 um, sized for their 208.9
       um2 at 40%. Other cells may share it; the spare grid ignores it.
     - The filter's lanes filled the south-east corner, and the ring node sat at a mean x of 129
       um, some 50 um west of its pins.
     - ``taps12/ring_region.tcl``, ``taps12/scan_chains.tcl``
   * - Hold is repaired to 14 ps in place of 10 ps.
     - Hold is repaired on global-route estimates, and detailed routing with extraction took 1.7
       ps from the worst FF hold in run 020 (+10.21 to +8.53 ps).
     - ``hold_margin`` in ``taps12/settings.tcl``

Placement
---------

::

    region ring_node: 573 cells, 208.9 um2, x 156.080 to 192.240, y 2.160 to 16.740 um
    spare ring_clk flops: 3 at 170.86 11.07 um, by 568 ring flops
    scan_en tree before sizing: 388 cells, worst slew 275.4 ps at u_filter.output_lane[0].high[26]$_DFF_P_/SE
    scan_en tree after sizing: 390 cells (2 turned to RVT), worst slew 238.1 ps at u_filter.output_lane[1].group[0].partial[4]$_DFF_P_/SE
    scan_en tree: 390 buffers kept
    worst slack max 13.97
    tns max 0.00

The gate of finding 37 holds with the region: worst setup slack +13.97 ps at SS (run 020: +12.08
ps), SLVT 18.2% of 38,247 cells (14.8%), and no overflow after global routing (the first routes
had 1,789 tracks over capacity, run 020 3,807, all cleared in three extra iterations). The ring
node's registers now sit at a mean of (171.1, 10.9) um, by their pins at x 166.1 to 191.2 um
(run 020: (128.8, 11.3) um). The filter, moved out of the corner, fills more of the south band,
and the other units have less slack than in run 020:

.. list-table::
   :header-rows: 1

   * - Unit (``make taps12-units``)
     - Run 020
     - Run 022
   * - pile-up divider stages
     - +34.9 ps, 5 within 60 ps
     - +15.7 ps, 226 within 60 ps
   * - filter output lanes
     - +12.1 ps, 162
     - +14.0 ps, 210
   * - finalizer divider
     - +40.2 ps, 4
     - +32.8 ps, 16
   * - background
     - +122.5 ps
     - +53.8 ps
   * - peak search
     - +80.6 ps
     - +56.2 ps
   * - clock-gate enables
     - +179.8 ps
     - +103.4 ps
   * - ring and crossings
     - +185.7 ps
     - +136.9 ps

Flow
----

::

    3_cts    scene slow setup 23.32 hold 30.58 / fast setup 305.04 hold 14.01 / shift_slow setup 500.59
    4_route  scene slow setup 30.04 hold 31.79 / fast setup 307.76 hold 14.00 / shift_slow setup 504.93
    5_final  scene slow setup 30.27 hold 30.41 / fast setup 319.79 hold 12.74 / shift_slow setup 519.45
    swapped: 4595 LVT and 2031 SLVT cells to RVT, 5767 kept for timing, in 376 s
    6_final  scene slow setup 20.00 hold 30.28 / fast setup 309.43 hold 12.74 / shift_slow setup 519.45

Detailed routing left 0 violations and 0 antenna violations. The flow's hold at FF ends at +12.74
ps on its own extraction, above its 10 ps target (run 020: +8.53 ps). The stages from the scan
stage to the GDS took 9 min 45 s.

Own checks (``make taps12-checks``)
-----------------------------------

::

    utilization: 0.541 of 17654.63 um2
    scan_en: 8347 enables, at most 45 on one net
    scan shift: all 9 chains pass
    check_utilization: 0.565 of a 17654.6 um2 core
    check_skew: SS  clk 7156 sinks 240 tree cells latency mean 222.1 skew 21.4 ps, ring_clk skew 5.6 ps
    check_skew: FF  clk latency mean 127.2 skew 16.1 ps
    report_leakage: 5_final.def standard cells 73.994 uW, 6_final.def standard cells 59.753 uW
    check_vt: without spares SLVT 7.8%, LVT 13.0%, RVT 79.2%
    check_spares: 494 spare cells in 35 groups and 3 ring_clk flops, 38 flops, 53.7 um2

Every check passed, and the reset check found no X on either netlist. The failing cases of the
spare check fail as they must.

Sign-off
--------

``signoff run signoff/vanderhoof_hpu_taps12.toml --out build/signoff/taps12 -j 8 --record``, 24
min 31 s, on the final DEF::

    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  frozen       2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vanderhoof_hpu_taps12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first run with ``--only electrical,slack`` had failed ``electrical`` only because the pending
row no longer matched a failure ("nothing fails under the pending row
vanderhoof_hpu_taps12:electrical: remove the row"); the row was removed.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 020
     - Run 022
   * - Setup in ``func``, SS, TT, FF
     - +24.0, +249.7, +309.9 ps
     - +23.9, +251.0, +323.1 ps, worst at ``u_filter.output_lane[0].high[263]``
   * - Setup in ``shift``, SS, TT, FF
     - +517.1, +646.2, +719.0 ps
     - +535.8, +660.6, +726.3 ps
   * - Hold in ``func`` and ``shift``, SS, TT, FF
     - +23.8, +14.3, +8.2 ps
     - +30.0, +20.0, +12.5 ps
   * - Worst slew at SS
     - 0.329 ns at ``u_pileup.stage_first[6]`` SE (``scan_en``), 7 pins over 0.32 ns
     - 0.2285 ns at ``hold3710/Y``; no pin over
   * - Clock skew, port skew
     - 21.4 ps, 12.1 ps
     - 16.4 ps, 11.0 ps
   * - Power at TT
     - 41.32 mW, SRAMs 29.97 mW
     - 42.10 mW, SRAMs 29.97 mW, leakage 0.715 mW
   * - Static IR drop, VDD and VSS
     - 1.12%, 1.449%
     - 1.127%, 1.460% (10.2 mV)
   * - Placed cells, cell area, utilization
     - 39,651, 6,417 um2, 56.6%
     - 39,933, 6,468.9 um2, 56.9%
   * - Wire length
     - 274,329 um
     - 285,130 um
   * - DRC
     - 0 in 40 of 200 windows
     - 0 in 40 of 200 windows

The ``scan_en`` tree on the final layout at SS with the sign-off's extraction and the case
analysis lifted (``make taps12-scan-enable``)::

    net net380  driver rebuffer380 (INVx2_ASAP7_75t_R)  fanout 16 wire 78.6 um worst 223.3 ps at u_filter.output_lane[1].group[0].partial[12]$_DFF_P_/SE
    scan_en tree: 392 nets, worst slew at SS 223.3 ps at u_filter.output_lane[1].group[0].partial[12]$_DFF_P_/SE

The same report on run 020's layout gives 328.9 ps at ``u_pileup.stage_first[6]$_DFF_P_/SE``,
behind the INVx1 ``rebuffer141`` on 106.4 um of wire, the sign-off's 0.329 ns.

IR drop by band (``scripts/ir_by_band.py`` on the sign-off's IR results)::

    net       band          pins      mean     worst  worst at (x, y) um
    VDD       north        81318     0.20%     1.13%  (21.5, 94.2)
    VDD       bus band     72568     0.42%     0.73%  (3.2, 42.4)
    VDD       south       126051     0.23%     0.56%  (85.9, 32.7)
    VSS       north        80005     0.44%     1.46%  (21.5, 94.5)
    VSS       bus band     72766     0.61%     0.97%  (3.6, 44.3)
    VSS       south       127166     0.19%     0.69%  (85.9, 32.4)

Views
-----

``make taps12-views`` built the views from the final layout and read them back: the abstract's
820 pins with 0 failures and its outline, 18,895.7 um2, within the locked die-area goal of
18,990 um2; the timing views at SS, TT and FF against the block at their ports; the SDC of both
modes on the netlist; every failing case failed as it must; the spare list has 494 cells.

Flow against sign-off
---------------------

``make taps12-extraction``::

    endpoint                                           sign-off    flow flow+so    gap   extr  joint timers
    u_filter.output_lane[0].high[263]$_DFF_P_/D           +23.9   +20.1   +23.8   +3.8   +3.7   +0.1   +0.0
    u_filter.output_lane[0].group[0].partial[27]$_DFF_P_/D  +24.1   +20.0   +23.3   +4.1   +3.3   +0.8   +0.0
    ...
    u_pileup.divider[1].stage[5].remainder[2]$_DFF_P_/D   +25.9   +21.2   +25.1   +4.7   +3.9   +0.7   +0.1
    u_input.hist_tready$_DFF_P_/D                        +132.2  +114.7  +126.5  +17.5  +11.9   +3.1   +2.6

On the ten worst endpoints the gap is +3.3 to +5.6 ps, the extraction +2.8 to +5.5 ps of it,
gates whose inputs one net drives up to 0.9 ps, and less than 0.2 ps is left between the timers.
On ``hist_tready`` the flow's worst path starts at the input ``hist_tlast``, whose input delay
counts from the register nearest the mean clock arrival. The two timers pick different registers
(``u_filter.coefficient1[138]`` behind a clock gate at 229.1 ps in the flow,
``u_filter.output_lane[0].low[67]`` at 222.7 ps in the sign-off), so that path starts 6.5 ps
later in the flow, and the sign-off's worst path to that register is another
(``u_input.beat_ready``, +132.2 ps). That choice of reference is the 2.6 ps left.

On run 020's layout the same comparison splits the 5.9 ps that lay between the timers into 5.8
ps of joint inputs and 0.1 ps left: the path's AO32 ``_61711_`` has A2 and A3 on one net, and
the flow's timer takes the two inputs as switching together (53.26 ps), where the sign-off's
timer takes each input's arc alone (47.56 ps in the flow's timer timed so; 47.87 ps in the
sign-off's). Common-path pessimism removal (34.69 against 34.60 ps), derating and slew agree
within 0.1 ps.

Ring node without its region
----------------------------

The same commit with the ring node unguided (``make taps12-leakage
TAPS12_SCAN=compact/scan_chains.tcl``, in a separate folder) gave the figures of run 020 at
placement, +12.08 ps with 14.8% SLVT, and at the end +20.02 ps setup at SS, +12.22 ps hold at FF,
51.49 uW of standard-cell leakage after recovery (71.18 uW before) and 2,734 SLVT cells (6.8%).
The region thus costs 8.3 uW of leakage after recovery, 5.4 uW of it in the clock network, whose
``clk`` tree has 240 cells in place of 155 and 232 SLVT clock gates, which leakage recovery does
not touch. The ring node's ports have 5 ns budgets, so the region gains no slack.
