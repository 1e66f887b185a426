Run 023: release 1.5, the 12-tap derivative
===========================================

``make signoff`` in a fresh clone of commit ``31dadbc``, with ``build/`` empty, on a machine
with 15 cores. It rebuilt and signed off release 1.0 alone, then the five later levels in two
streams side by side, each after the level that it starts from: the ECO of release 1.1 and
speed grade 2 in one; the compact derivative, the ECO of release 1.4 and the 12-tap derivative
of release 1.5 in the other. Each level ran its own checks and built and read back its views.
Every layout tool ran on eight threads. It took 83 min 1 s and exited 0::

    1.0:      SIGNOFF PASS vanderhoof_hpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco1:     SIGNOFF PASS vanderhoof_hpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    grade2:   SIGNOFF PASS vanderhoof_hpu_grade2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    compact:  SIGNOFF PASS vanderhoof_hpu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco2:     SIGNOFF PASS vanderhoof_hpu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    taps12:   SIGNOFF PASS vanderhoof_hpu_taps12: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off command's release run on the derivative, ``signoff run
signoff/vanderhoof_hpu_taps12.toml --release --out build/signoff/taps12_release -j 8``, then
judged the same build against the release bars, in 17 min 6 s::

    --release, taps12:  SIGNOFF PASS vanderhoof_hpu_taps12: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of the release run, where coverage and mutants count the design's own bench alone::

    PASS  coverage     3 of 3 items passed, 402 s
    PASS  rtl          7 of 7 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 1016 s
            note: survivor 102 (control): .../taps12/rtl/hpu_sequencer.v:140: bit 0 of a constant inverted in 'step >= TEMPLATE_LOW'
    PASS  record       19 of 19 items passed, 0 s

The final DEFs of releases 1.0 to 1.4 are those of run 019, byte for byte::

    3d07152bb8ddaea4c77f1f2d91436f6677dbee625299f3151dad709c26552524  build/flow/6_final.def
    71073ee44601c574cd021dd9e37d309e8eb931bf96d1314bd70fd7d5ff34e36b  build/eco1/flow/6_final.def
    5fd93da949907f4e072610111575473410e76bff40a4466bad8c24bbd2df2ae3  build/grade2/flow/6_final.def
    56f3a0591f3b3864ee2637002ea410db89f1519af5b9660f0446596521cd9993  build/compact/flow/6_final.def
    207ec9a0f79e185c59a279e4772ae5e3cea22f4d96b3c4d5ca6efe2302b25c3c  build/eco2/flow/6_final.def
    29d365ab6db56624456580155ecce01bfbc19aa7e16c7a2eaa261037277870c8  build/taps12/flow/6_final.def

The derivative's final DEF was built from its own synthesis in this run. Run 022 did not record
its DEF's hash, so the two are not compared byte for byte; the sign-off's figures are those
that run 022 recorded (setup +23.923 ps, hold +12.535 ps, 42.100 mW, 6,468.9 um2 of cells,
285,125 um of wire), the flow's and the own checks' figures below are those of run 022 to the
last digit printed, and ``doc/layout.py`` draws from this DEF a picture equal byte for byte to
``doc/layout_taps12.png``, which it drew from run 022's. Every configuration's ``record`` check
found every figure within its margin of ``runs/signoff.csv`` (the derivative's 19 of 19). Every
own check passed on all six layouts, and every failing case failed as it must. The ECO of
release 1.1 decided every point of its sweep on the first attempt.

Time by level
-------------

From the ``level`` lines of the log and of ``build/signoff/stream_1.log`` (UTC):

.. list-table::
   :header-rows: 1

   * - Level
     - Stream
     - Start
     - End
     - Time
   * - 1.0 synthesis and layout (``make gds``)
     - alone
     - 12:57:51
     - 13:02:42
     - 4 min 51 s
   * - 1.0 sign-off, own checks, views
     - alone
     - 13:02:42
     - 13:18:11
     - 15 min 29 s
   * - sources and syntheses shared by the streams
     - alone
     - 13:18:11
     - 13:18:48
     - 37 s
   * - eco1
     - 1
     - 13:18:48
     - 13:37:19
     - 18 min 31 s
   * - grade2
     - 1
     - 13:37:19
     - 14:01:23
     - 24 min 4 s
   * - compact
     - 2
     - 13:18:48
     - 13:37:48
     - 19 min 0 s
   * - eco2
     - 2
     - 13:37:48
     - 13:58:25
     - 20 min 37 s
   * - taps12, synthesis to views
     - 2
     - 13:58:25
     - 14:20:52
     - 22 min 27 s

Stream 2 binds: 62 min 4 s after the shared syntheses, against 42 min 35 s for stream 1. Run 021,
the same levels in one stream, took 172 min 0 s on a loaded machine.

The 12-tap derivative
---------------------

Sign-off figures of this run, setup as the worst of register and output checks, beside run 020,
the derivative's first full pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 023
   * - Setup, ``func``, SS / TT / FF
     - +24.0 / +249.7 / +309.9 ps
     - +23.9 / +251.0 / +323.1 ps, worst at ``u_filter.output_lane[0].high[263]``
   * - Setup, ``shift``, SS / TT / FF
     - +517.1 / +646.2 / +719.0 ps
     - +535.8 / +660.6 / +726.3 ps
   * - Hold, both modes, SS / TT / FF
     - +23.8 / +14.3 / +8.2 ps
     - +30.0 / +20.0 / +12.5 ps
   * - Worst slew at SS
     - 0.329 ns, ``scan_en`` at ``u_pileup.stage_first[6]`` SE
     - 0.2285 ns; ``scan_en`` 0.223 ns
   * - Power at TT, of which SRAMs
     - 41.32 mW, 29.97 mW
     - 42.10 mW, 29.97 mW (the views' own power plus the sign-off's 3 mW estimate a macro)
   * - Cells at synthesis, placed at the end, cell area
     - 35,204, 39,651, 6,417 um2
     - 35,204, 39,933, 6,468.9 um2
   * - Die area
     - 18,895.68 um2
     - 18,895.68 um2, within the locked goal of 18,990 um2

The derivative's level::

    taps12-synth:  35204 cells, 7689 of them registers, area 8859.0
    region ring_node: 573 cells, 208.9 um2, x 156.080 to 192.240, y 2.160 to 16.740 um
    scan_en tree after sizing: 390 cells (2 turned to RVT), worst slew 238.1 ps at u_filter.output_lane[1].group[0].partial[4]$_DFF_P_/SE
    worst slack max 13.97
    5_final  scene slow setup 30.27 hold 30.41 / fast setup 319.79 hold 12.74
    6_final  scene slow setup 20.00 hold 30.28 / fast setup 309.43 hold 12.74 / shift_slow setup 519.45
    scan shift: all 9 chains pass
    reset x: pass (synthesis and final netlists)
    check_utilization: 0.565 of a 17654.6 um2 core
    north 49.4%, bus band 39.4%, south 46.2%
    check_vt: without spares SLVT 7.8%, LVT 13.0%, RVT 79.2%
    check_skew: SS clk latency mean 222.1 skew 21.4 ps; FF mean 127.2 skew 16.1 ps
    report_leakage: 5_final.def standard cells 73.994 uW, 6_final.def standard cells 59.753 uW
    check_spares: 494 spare cells in 35 groups and 3 ring_clk flops, 38 flops, 53.7 um2
    check_abstract: 820 pins, 0 failures; outline 18895.7 um2
    check_timing_views: view at ss, tt and ff, 0 failures
    check_boundary_sdc: func and shift read on the netlist

Two further runs of ``--only drc`` on this layout, with ``--seed 2`` and ``--seed 3``, each drew
40 of the die's 200 windows and both passed (``PASS  drc  3 of 3 items passed``, 627 s and 604
s); how far their draws overlap with each other and with the release run's was not counted.

The sign-off's control survivor 102 (``step >= TEMPLATE_LOW`` in ``hpu_sequencer.v``) remains, as
in run 022, and the control figure is 95.0%; the template-store watch that kills it runs in CI.
