Run 019: release 1.4, zone range check
======================================

``make signoff`` in a fresh clone of commit ``01f5ee5``, with ``build/`` empty. It rebuilt and
signed off the 1.0 database, the ECO of release 1.1, speed grade 2 and the compact derivative
with their own checks and views, then made the ECO of release 1.4 on the compact's final
database under ``build/eco2``, ran its own checks, signed it off in the eco2 configuration,
built and read back its views with the spare list and compared the points of its equivalence
checks with the compact's, in 118 min 48 s on eight threads. The sign-off command's release run
on the ECO, ``signoff run signoff/vanderhoof_hpu_eco2.toml --release``, then judged the same build
against the release bars, in 14 min 9 s::

    make signoff, 1.0:      SIGNOFF PASS vanderhoof_hpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, eco1:     SIGNOFF PASS vanderhoof_hpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, grade2:   SIGNOFF PASS vanderhoof_hpu_grade2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, compact:  SIGNOFF PASS vanderhoof_hpu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, eco2:     SIGNOFF PASS vanderhoof_hpu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, eco2:        SIGNOFF PASS vanderhoof_hpu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEFs of the four earlier releases are those of run 017, byte for byte, and that of
release 1.4 is the one signed off in run 018::

    3d07152bb8ddaea4c77f1f2d91436f6677dbee625299f3151dad709c26552524  build/flow/6_final.def
    71073ee44601c574cd021dd9e37d309e8eb931bf96d1314bd70fd7d5ff34e36b  build/eco1/flow/6_final.def
    5fd93da949907f4e072610111575473410e76bff40a4466bad8c24bbd2df2ae3  build/grade2/flow/6_final.def
    56f3a0591f3b3864ee2637002ea410db89f1519af5b9660f0446596521cd9993  build/compact/flow/6_final.def
    207ec9a0f79e185c59a279e4772ae5e3cea22f4d96b3c4d5ca6efe2302b25c3c  build/eco2/flow/6_final.def

The ECO of release 1.1 decided every point of its sweep on the first attempt. Every
configuration's ``record`` check found every figure within its margin of ``runs/signoff.csv``,
and every own check passed on all five layouts, with every failing case failing as it must. The
stage rules that grade 2, the compact derivative and release 1.4 now share
(``flow/variant.mk``) gave the grade 2 and compact DEFs of run 017 again.

Release 1.4 beside release 1.3
------------------------------

Sign-off figures of this run, setup as the worst of register and output checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, ``func``, SS / TT / FF
     - +24.5 / +235.5 / +297.6 ps
     - +22.6 / +236.5 / +298.1 ps
   * - Setup, ``shift``, SS / TT / FF
     - +544.5 / +662.9 / +731.0 ps
     - +544.5 / +662.9 / +731.0 ps
   * - Hold, both modes, SS / TT / FF
     - +25.3 / +14.4 / +9.3 ps
     - +25.4 / +14.5 / +9.3 ps
   * - Worst setup path at SS
     - filter output lanes
     - ``u_input.bin_count[3]`` to ``u_input.hist_tready``
   * - Power at TT, SRAMs
     - 38.654 mW, 28.975 mW
     - 38.655 mW, 28.975 mW
   * - Static drop, VDD / VSS
     - 1.462% (10.2 mV) / 1.237%
     - 1.462% (10.2 mV) / 1.237%
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 44
   * - Frozen against 1.3
     -
     - ports, pins, pin order, outline, placement, base layers, clock tree, M6 to M9, V5 to V9:
       0 changes
   * - Masks changed
     -
     - M1 (enclosures of 40 new V1 vias), V1 to V4, M2 to M5
   * - Coverage, lines / branches
     - 99.8% / 99.4%
     - 99.8% / 99.4%
   * - Mutants, all / control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20; and 21 of 21 of the new lines (``make eco2-mutants``)
   * - Spares
     - 326
     - 18 taken, 308 left

The changed paths are as in run 018 (same layout): ``hist_tready`` +44.9 ps in release 1.3 and
+11.0 ps on the flow's extraction of release 1.4, +22.6 ps in the sign-off; the bank state, bin
counter, header clock-gate enables, receiver and framing error at +178 ps or more; the new flop
+178.7 ps of setup from the pins and +63.5 ps of hold at FF.

::

    equiv: no point left against the new synthesis
    compare_points: released: 796 points, u_filter 768, u_finalize 1, u_peak 16, u_pileup 11
    compare_points: ECO: 789 points, u_filter 768, u_finalize 1, u_peak 15, u_pileup 5
    compare_points: 783 in both, 6 only on the ECO, 13 only on the released layout
    check_spares: 326 spare cells in 23 groups and 3 ring_clk flops, 26 flops, 35.7 um2
    check_spares: 18 taken in build/eco2/patch/taken.txt ...;  check_spares: pass
    compare_lef_pins: 820 pins of build/eco2/views/vanderhoof_hpu.lef equal those of build/compact/views/vanderhoof_hpu.lef

The rtl check left the same 796 points on the compact and the same 789 on the ECO as in runs 016
and 018, so the two lists differ as recorded there, and the criterion that they be equal stays
unmet. Two further runs of ``--only drc`` on the layout of run 018, with ``--seed 2`` and
``--seed 3``, drew other windows of the die and both passed; each run of the deck covers 36 of
153 windows.
