Run 027: release 1.7 from a clean checkout
==========================================

``make signoff`` in a fresh clone of commit ``d62fb32``, with ``build/`` empty, on a machine with
15 cores. It rebuilt and signed off release 1.0 alone, then the seven later levels in two streams
side by side, each after the level that it starts from: the ECO of release 1.1, speed grade 2, the
low-power derivative of release 1.6 and the crossing repair of release 1.7 in one; the compact
derivative, the ECO of release 1.4 and the 12-tap derivative of release 1.5 in the other. Each
level ran its own checks and built and read back its views. Every layout tool ran on eight
threads. It took 131 min 11 s, from 09:39:55 to 11:51:06 UTC, and ended with no stream failed::

    1.0:       SIGNOFF PASS vanderhoof_hpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco1:      SIGNOFF PASS vanderhoof_hpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    grade2:    SIGNOFF PASS vanderhoof_hpu_grade2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    compact:   SIGNOFF PASS vanderhoof_hpu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco2:      SIGNOFF PASS vanderhoof_hpu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    taps12:    SIGNOFF PASS vanderhoof_hpu_taps12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    lowpower:  SIGNOFF PASS vanderhoof_hpu_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco3:      SIGNOFF PASS vanderhoof_hpu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off command's release run on the crossing repair, ``signoff run
signoff/vanderhoof_hpu_eco3.toml --release --out build/signoff/eco3_release -j 8``, then judged
the same build against the release bars, in 16 min 45 s, and exited 0::

    --release, eco3:  SIGNOFF PASS vanderhoof_hpu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its coverage and mutants, which count the design's own bench alone, from its ``report.json``::

    coverage  lines     100 % (at least 90), 674 of 674 covered
    coverage  branches  98.777 % (at least 90), 323 of 327 covered
    mutants   all       96.667 % (at least 85), 29 of 30 caught
    mutants   control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    survivors 14 (all) and 102 (control), as in release 1.6

The final DEFs of releases 1.0 to 1.6 are those of run 025, byte for byte, and release 1.7's is
that of run 026::

    3d07152bb8ddaea4c77f1f2d91436f6677dbee625299f3151dad709c26552524  build/flow/6_final.def
    71073ee44601c574cd021dd9e37d309e8eb931bf96d1314bd70fd7d5ff34e36b  build/eco1/flow/6_final.def
    5fd93da949907f4e072610111575473410e76bff40a4466bad8c24bbd2df2ae3  build/grade2/flow/6_final.def
    56f3a0591f3b3864ee2637002ea410db89f1519af5b9660f0446596521cd9993  build/compact/flow/6_final.def
    207ec9a0f79e185c59a279e4772ae5e3cea22f4d96b3c4d5ca6efe2302b25c3c  build/eco2/flow/6_final.def
    29d365ab6db56624456580155ecce01bfbc19aa7e16c7a2eaa261037277870c8  build/taps12/flow/6_final.def
    e5b588e098eafe3557dc8a84308df6c32c16c09dfdca04bfa2e2fe9dbe3bd9ee  build/lowpower/flow/6_final.def
    88d1a96020f5461610346ac211859876e2a87e6067735b012d859ccff2bdf834  build/eco3/flow/6_final.def

Every configuration's ``record`` check found every figure within its margin of
``runs/signoff.csv`` (release 1.0's 17 of 17, every other 19 of 19); release 1.7's rows are those
of run 026. ``make eco3-picture RUN="release 1.7, run 026, commit a72e76f"`` on this build draws a
picture equal byte for byte to ``doc/layout_eco3.png``. Every own check passed on all eight
layouts, and every failing case failed as it must. The crossing repair's level added, beside
release 1.6's checks, the six spares taken as the patch lists them with the failing case, the SRAM
clocks against their registers, and the abstract's 820 pins and its size against release 1.6's
abstract (equal).

Excerpt of the crossing repair's sign-off in ``make signoff``::

    PASS  frozen       16 of 16 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 308 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 98.8% by the design's own bench alone, which is what binds at a release
    PASS  lvs          7 of 7 items passed, 417 s
    PASS  routing      6 of 6 items passed, 563 s
    PASS  power        4 of 4 items passed, 740 s
    PASS  rtl          7 of 7 items passed, 806 s
    PASS  gatesim      24 of 24 items passed, 922 s
    PASS  drc          3 of 3 items passed, 1031 s
    PASS  mutants      2 of 2 items passed, 1079 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  record       19 of 19 items passed, 0 s

The mutant survivors are 14 and 102, as in release 1.6.

Time by level
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Start and end (UTC)
     - Time
   * - 1.0 synthesis and layout
     - 09:39:55 to 09:53:53
     - 13 min 58 s
   * - 1.0 sign-off, own checks and views
     - 09:53:53 to 10:12:05
     - 18 min 12 s
   * - Sources and syntheses that both streams read
     - 10:12:05 to 10:12:54
     - 49 s
   * - Stream 1: eco1, grade2, lowpower, eco3
     - 10:12:54 to 11:51:06
     - 22 min 41 s, 22 min 52 s, 30 min 36 s, 22 min 3 s
   * - Stream 2: compact, eco2, taps12
     - 10:12:54 to 11:24:43
     - 24 min 45 s, 17 min 37 s, 29 min 27 s

CI ran from a clean clone of ``d62fb32`` during the first 19 minutes of this run, while release
1.0 was built, which took 13 min 58 s against 10 min 13 s in run 025.

CI
--

``.ci/run`` on a clean clone of ``d62fb32``, with an empty HOME and no other environment, passed in
18 min 28 s (real time 18 min 27.7 s) beside this run's release 1.0, within the 20 minutes that CI
may take. Release 1.7's stream (``eco3-ci``) adds its bench, coverage and mutants through the
sign-off command, the new test on release 1.6's RTL, which must fail (``eco3-before``), the
measurement of core resets (``eco3-measure``) and the six mutants of the new lines, each killed by
``core_reset``. A first attempt of this run, on a clean clone of ``d07e96a``, was stopped by the
machine's shutdown during the crossing repair's level, after release 1.0, eco1, grade2, compact and
lowpower had passed; its CI beside it had passed in 18 min 52 s.
