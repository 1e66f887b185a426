Run 029: release 1.8 from a clean checkout
==========================================

``make signoff`` in a fresh clone of commit ``8d83d80``, with ``build/`` empty, on a machine with
15 cores. It rebuilt and signed off release 1.0 alone, then the seven later levels in two streams
side by side, each after the level that it starts from: the ECO of release 1.1, speed grade 2, the
low-power derivative of release 1.6 and release 1.8 in configuration ``vanderhoof_hpu_eco3`` in
one; the compact derivative, the ECO of release 1.4 and the 12-tap derivative of release 1.5 in
the other. Each level ran its own checks and built and read back its views. Every layout tool ran
on eight threads. It took 68 min 22 s, from 15:38:28 to 16:46:50 UTC, and ended with no stream
failed::

    1.0:       SIGNOFF PASS vanderhoof_hpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco1:      SIGNOFF PASS vanderhoof_hpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    grade2:    SIGNOFF PASS vanderhoof_hpu_grade2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    compact:   SIGNOFF PASS vanderhoof_hpu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco2:      SIGNOFF PASS vanderhoof_hpu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    taps12:    SIGNOFF PASS vanderhoof_hpu_taps12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    lowpower:  SIGNOFF PASS vanderhoof_hpu_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco3:      SIGNOFF PASS vanderhoof_hpu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off command's release run on release 1.8, ``signoff run signoff/vanderhoof_hpu_eco3.toml
--release --out build/signoff/eco3_release -j 8``, then judged the same build against the release
bars, from 16:50:02 to 17:00:09 UTC, and exited 0::

    --release, eco3:  SIGNOFF PASS vanderhoof_hpu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its coverage and mutants, which count the design's own bench alone, from its ``report.json``::

    coverage  lines     100 % (at least 90), 674 of 674 covered
    coverage  branches  98.777 % (at least 90), 323 of 327 covered
    mutants   all       93.333 % (at least 85), 28 of 30 caught
    mutants   control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    survivors 7 and 14 (all) and 102 (control)

Survivor 7 is the take of release 1.8 with the acknowledge's term stuck at 1, which the take watch
kills in ``make eco3-mutants`` (mutant ``take_while_held``); 14 and 102 are release 1.6's.

The final DEFs of releases 1.0 to 1.6 are those of runs 025 and 027, byte for byte, and release
1.8's is that of run 028::

    3d07152bb8ddaea4c77f1f2d91436f6677dbee625299f3151dad709c26552524  build/flow/6_final.def
    71073ee44601c574cd021dd9e37d309e8eb931bf96d1314bd70fd7d5ff34e36b  build/eco1/flow/6_final.def
    5fd93da949907f4e072610111575473410e76bff40a4466bad8c24bbd2df2ae3  build/grade2/flow/6_final.def
    56f3a0591f3b3864ee2637002ea410db89f1519af5b9660f0446596521cd9993  build/compact/flow/6_final.def
    207ec9a0f79e185c59a279e4772ae5e3cea22f4d96b3c4d5ca6efe2302b25c3c  build/eco2/flow/6_final.def
    29d365ab6db56624456580155ecce01bfbc19aa7e16c7a2eaa261037277870c8  build/taps12/flow/6_final.def
    e5b588e098eafe3557dc8a84308df6c32c16c09dfdca04bfa2e2fe9dbe3bd9ee  build/lowpower/flow/6_final.def
    3ea1292d3c6a1a60b4e34fead68a2c3e42a0fb74ac15ba7768decdb81e1d29d7  build/eco3/flow/6_final.def

Every configuration's ``record`` check found every figure within its margin of
``runs/signoff.csv`` (release 1.0's 17 of 17, every other 19 of 19); release 1.8's rows are those
of run 028. ``make eco3-picture RUN="release 1.8, run 028, commit 9c57a6d"`` on this build draws a
picture equal byte for byte to ``doc/layout_eco3.png``. Every own check passed on all eight
layouts, and every failing case failed as it must. Release 1.8's level ran the patch (``patch: 7
gates and 0 flops on spares, 6 pins moved``), release 1.6's checks, the seven spares taken as the
patch lists them with the failing case, the SRAM clocks against their registers at SS and FF, and
compared the abstract's 820 pins and its size with release 1.6's abstract (equal).

Excerpt of release 1.8's sign-off in ``make signoff``::

    PASS  frozen       16 of 16 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 166 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 98.8% by the design's own bench alone, which is what binds at a release
    PASS  lvs          7 of 7 items passed, 216 s
    PASS  routing      6 of 6 items passed, 368 s
    PASS  rtl          7 of 7 items passed, 409 s
    PASS  gatesim      24 of 24 items passed, 515 s
    PASS  drc          3 of 3 items passed, 550 s
    PASS  mutants      2 of 2 items passed, 598 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  record       19 of 19 items passed, 0 s

Time by level
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Start and end (UTC)
     - Time
   * - 1.0 synthesis and layout
     - 15:38:28 to 15:44:06
     - 5 min 38 s
   * - 1.0 sign-off, own checks and views
     - 15:44:06 to 15:53:01
     - 8 min 55 s
   * - Sources and syntheses that both streams read
     - 15:53:01 to 15:53:34
     - 33 s
   * - Stream 1: eco1, grade2, lowpower, eco3
     - 15:53:34 to 16:46:50
     - 11 min 23 s, 12 min 34 s, 17 min 5 s, 12 min 14 s
   * - Stream 2: compact, eco2, taps12
     - 15:53:34 to 16:31:19
     - 11 min 23 s, 9 min 42 s, 16 min 40 s

Run 027 took 131 min 11 s for the same levels on the same thread counts; the cause of the
difference was not looked into.

CI
--

``.ci/run`` on a clean clone of ``8d83d80``, with an empty HOME and no other environment, passed in
8 min 31 s beside the first minutes of this run, within the 20 minutes that CI may take. Release
1.8's stream (``eco3-ci``) ran its bench, coverage and mutants through the sign-off command,
``core_reset`` on release 1.6's RTL (3 echo, 13 bit-1 and 23 bit-0 faults) and on release 1.7's
logic (62 faults on the time to ``hist_tready``, no other), the measurement of core resets (25
resets missing the bound, the listed miss, no other fault), the take watch on the eleven tests and
the ten mutants of the repair's lines, all killed.

Release
-------

Release 1.8 is tagged ``v1.8`` at ``8d83d80``, the commit that this run rebuilt. The commit after
it, ``df61441``, and the one that records this run change documents and run records only.
