Run 018: release 1.4, zone range check, trial and sign-off
==========================================================

The eco2 stages of this checkout, run in its build on eight threads from the compact
derivative's final database (run 016, DEF ``56f3a059``), with the patch description changed
between attempts, then the sign-off command on the ECO layout: ``--only`` runs in folders of their
own on the first attempts, and in full with ``--record`` on the last. The recorded run ended in
SIGNOFF PASS (29 passed; not applicable: antenna, rebuilt, levels, faults, record) and wrote the
rows ``vanderhoof_hpu_eco2`` of ``runs/signoff.csv``. The committed flow of ``b22d4a6`` rebuilds
the final DEF of the last attempt, ``207ec9a0``.

Points
------

The random simulation of the patch check (``eco2/derive.py``) found these registers of the
compact's final netlist whose next state differs from the new synthesis, besides the new
register ``u_input.beat_out_of_range``::

    u_input.bank_state[0] [2] [4] [6] [7]   u_input.rx_state[0] [1]   u_input.framing_error
    u_ring.ring_out_data[0] [1]

``u_input.hist_tready`` has the same next state in both netlists, but its cone reads the
bank-state and receiver nets, so a patch that changes only some of them changes it too. The
first patch moved bank 0 and the receiver's bit 0 but not its bit 1, and the simulation found
``hist_tready`` different on 7 of 8,192 patterns. Every patch since changes them together.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Patch
     - Result
     - Cause and change
   * - 1
     - ``allocate`` and the ``taken`` terms gated where they are shared, 16 gates
     - Sign-off ``equiv`` and ``rtl`` pass; ``frozen`` fails on M6, M7, V5 and V6 (five vias);
       ``routing`` fails on 3 rules at one place
     - The tapped nets ``_26493_``, ``_08381_`` and ``net1479`` have wiring on M6 and M7, which
       is lost when they are routed again, so taps are limited to nets without wiring on M6 and
       above, and ``derive.py`` refuses others. The router checks fewer rules against special
       wiring, so the route stage now runs the router's rule check on the spliced layout and
       routes a neighbour in a violation again with the patch, or blocks the place.
   * - 2
     - Bank 2 cut after its merge point, two spares in series in group 16
     - ``hist_tready`` -69.7 ps (flow)
     - The cut sits on bank 2's path into ``hist_tready``, 45 ps in release 1.3, 20 um from
       group 16. It moved to the branch that meets the claim, in place of that branch's
       inverter.
   * - 3
     - The branch driven by an AOI22 with one input pair joined, then by a NOR2
     - -24.5 ps, then +2.8 ps (flow); +15.2 ps in the sign-off's ``slack``
     - The joined pair doubles the load on the branch's driver. With a NOR2 the path is
       +41 ps longer than in 1.3: 15 ps in the driver's new load, 20 ps in the NOR2 against the
       inverter it replaces, 7 ps in the slower input slew of the next gate.
   * - 4
     - Functions mapped in order of slack, so that the nine on paths into ``hist_tready`` take
       group 20, and the released inverter ``_47716_`` reused for bank 1
     - +11.0 ps (flow), +22.6 ps in the sign-off
     - Two intermediate orders put ``taken2_bad`` and then bank 1's claim in group 16 (-17.8 ps
       and +5.8 ps): a detour of 20 um through an x1 spare cost about 190 ps on bank 1's path.

Patch
-----

The patch of attempt 4 (``eco2/patch.txt``) takes 18 spares, 17 gates and one flop, and one
released inverter, and moves 12 pins of released cells::

    spare_g20_flop    u_input.beat_out_of_range (QN on range_good), 7.2 um from its pins
    spare_g20_nor2_0  nor2 _26502_ taken2_bad -> state2                      -> _47718_/B
    spare_g20_nor2_1  nor2 net935 range_good -> taken2_bad
    spare_g20_aoi22   aoi22 _08373_ range_bad _26484_ _26484_ -> late_n      -> _47824_/A2
    spare_g20_nand2_0 nand2 _08373_ range_good -> claim_n                    -> _47821_/B2
    spare_g20_nand2_1 nand2 net981 range_good -> taken3_n                    -> _47727_/B2
    spare_g20_oai22   nand2 _26503_ range_good -> taken1_n                   -> _47707_/C1
    spare_g20_inv_0   inv claim_n -> claim                                   -> _47696_/A2
    spare_g20_inv_1   inv taken3_n -> taken3                                 -> _47732_/A2
    spare_g16_inv_1   inv range_good -> range_bad
    spare_g16_inv_0   inv late_n -> late                                     -> _47860_/A1
    spare_g16_nand2_1 inv net1281 -> reset
    spare_g16_nor2_0  nor2 reset claim -> framing_hold                       -> _47860_/B
    spare_g16_nand2_0 nand2 net2874 net2871 -> range_high
    spare_g16_oai22   nand2 net2862 net1533 -> range_low
    spare_g16_nor2_1  nor2 range_high range_low -> range_test                -> spare_g20_flop/D
    spare_g06_xor2    xor2 net4026 _27129_ -> revision0                      -> u_ring.ring_out_data[0] D
    spare_g07_xor2    xor2 _27048_ _27129_ -> revision1                      -> u_ring.ring_out_data[1] D
    _47716_ (INVx1)   input from _26502_ to _08380_, output _26503_ (bank 1 taken)

Route
-----

The netlist edit changed the pins of 42 nets: 17 new ones, 19 released nets that gained or
lost a pin, five tie nets that lost one and the taken flop's chain net. Routed on M2 to M5 with
every other net held as special wiring, spliced and checked by the router's rules::

    route: 4 violations, 1 neighbouring nets to route again, 0 places blocked
    route: 2 violations, 1 neighbouring nets to route again, 0 places blocked
    route: 0 violations, 0 neighbouring nets to route again, 0 places blocked
    route: nets routed: 44

The two neighbours are ``_07994_``, whose pin on ``_47727_`` lies beside the moved ``B2``, and
``_26513_``. The sign-off counts 44 nets rerouted and no cell added, removed, moved or resized.
With M1 in the frozen layer list, the trial's sign-off failed on 40 M1 changes, every one the M1
enclosure of a new V1 via on a cell pin. No M1 wire is drawn, but M1 is listed as changed, and the
list holds M6 to M9 and V5 to V9::

    frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
    frozen: layer/M6 M7 M8 M9 V5 V6 V7 V8 V9: 0 changes
    goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 44

Changed paths
-------------

Worst slack, setup at SS and hold at FF, on the flow's extraction of each final layout
(``make eco2-paths``):

.. list-table::
   :header-rows: 1

   * - Path group
     - Release 1.3 (run 016)
     - Release 1.4
   * - Bank state
     - +235.2 / +61.1 ps
     - +208.5 / +61.2 ps
   * - Bin counter
     - +217.7 / +73.2 ps
     - +216.7 / +73.3 ps
   * - ``hist_tready``
     - +44.9 / +40.8 ps
     - +11.0 / +41.3 ps
   * - Header clock-gate enables (28)
     - +370.5 / +93.0 ps
     - +295.9 / +93.1 ps
   * - Receiver state
     - +312.3 / +62.2 ps
     - +264.9 / +62.7 ps
   * - Framing error
     - +207.7 / +64.0 ps
     - +256.3 / +64.1 ps
   * - New flop, from ``hist_tdata[15:12]``
     -
     - +178.7 / +63.5 ps
   * - ``ID`` read data (``ring_clk``)
     - +4,008.4 / +24.0 ps
     - +3,924.5 / +53.3 ps

The sign-off reads the ``hist_tready`` path at +22.6 ps, the whole design's worst in ``func``
at SS (release 1.3: +24.5 ps in the filter output lanes).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +22.6 ps
     - +236.5 ps
     - +298.1 ps
   * - Setup, ``shift``
     - +544.5 ps
     - +662.9 ps
     - +731.0 ps
   * - Hold, ``func`` and ``shift``
     - +25.4 ps
     - +14.5 ps
     - +9.3 ps
   * - ``clk`` insertion (mean), skew, on extraction
     - 193.6 ps, 21.6 ps
     -
     - 110.0 ps, 15.4 ps

::

    power_mw=38.655  macro_power_mw=28.975  ir_drop_pct=1.462 (VDD, 10.2 mV), VSS 1.237
    router_violations=0  drc_violations=0  lvs: 0 opens, 0 shorts
    equiv: 6771 of 6771 registers proved equal to the synthesised netlist; points.txt empty
    rtl: 5981 of 6770 registers proved equal to the RTL, 789 points on 64 random runs
    coverage: lines 99.85%, branches 99.36%;  mutants 30 of 30, control 20 of 20
    bench_cycles_per_histogram=520 (also at L = 1 and L = 4)

The rtl check's list of points left to random runs is not that of the compact derivative. Of the
compact's 796 (run 016) and the ECO's 789, 783 are in both, among them the filter's 768 partial
sums; 6 are only on the ECO and 13 only on the compact, all in ``u_peak`` and ``u_pileup``, which
the patch does not touch. No point is in ``u_input`` or ``u_ring`` (``make eco2-points``). The
ECO's list was the same in the trial's sign-off and in the recorded one, and a second
``--only rtl`` run on the compact's final layout, in a folder of its own, gave the compact's 796
points again, so each list repeats on its own netlist. The 19 points follow from the checker's
work on the patched netlist, in units whose logic the patch leaves as it was. No other patch was
tried against this criterion.

Own checks
----------

::

    check_floorplan: 9 chains, 790 or 791 flops on clk and 446 on ring_clk; scan_en at most 45 loads; pass
    scan shift: all 9 chains pass;  reset x: pass (synthesized and final netlist)
    check_utilization: 0.714 of a 11840.3 um2 core
    check_skew: clk mean 193.6 ps, skew 21.6 ps at SS; 110.0 ps, 15.4 ps at FF; pass
    report_leakage: standard cells 34.642 uW at TT, before and after the patch
    check_vt --exclude spare_: SLVT 5.5%, LVT 12.7%, RVT 81.7%, pass
    check_spares: 326 spare cells, 18 taken in build/eco2/patch/taken.txt; pass
    eco2-spares-case: spare_g05_nand2_0/A untied and not taken fails; spare_g20_nor2_0/A cut, taken, passes
    check_abstract: 820 pins, 0 failures;  check_timing_views: ss, tt, ff, 0 failures
    compare_lef_pins: 820 pins equal those of release 1.3

The abstract has the pins, shapes and obstructions of release 1.3, but lists the supply pins
first, because the final database is read from the spliced DEF. The scratch route session
reports 32,511 violations among the held special wiring, none on a patch net, which the rule
check on the spliced layout does not find. The DRC deck sampled 36 of 153 windows, as in every
run.
