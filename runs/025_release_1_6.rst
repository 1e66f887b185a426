Run 025: release 1.6, the low-power derivative
==============================================

``make signoff`` in a fresh clone of commit ``a5b7e6d``, with ``build/`` empty, on a machine with
15 cores. It rebuilt and signed off release 1.0 alone, then the six later levels in two streams
side by side, each after the level that it starts from: the ECO of release 1.1, speed grade 2 and
the low-power derivative of release 1.6 in one; the compact derivative, the ECO of release 1.4
and the 12-tap derivative of release 1.5 in the other. Each level ran its own checks and built and
read back its views. Every layout tool ran on eight threads. It took 115 min 17 s and exited 0::

    1.0:       SIGNOFF PASS vanderhoof_hpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco1:      SIGNOFF PASS vanderhoof_hpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    grade2:    SIGNOFF PASS vanderhoof_hpu_grade2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    compact:   SIGNOFF PASS vanderhoof_hpu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco2:      SIGNOFF PASS vanderhoof_hpu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    taps12:    SIGNOFF PASS vanderhoof_hpu_taps12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    lowpower:  SIGNOFF PASS vanderhoof_hpu_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off command's release run on the low-power derivative, ``signoff run
signoff/vanderhoof_hpu_lowpower.toml --release --out build/signoff/lowpower_release -j 8``, then
judged the same build against the release bars, in 21 min 56 s::

    --release, lowpower:  SIGNOFF PASS vanderhoof_hpu_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of the release run, where coverage and mutants count the design's own bench alone::

    PASS  coverage     3 of 3 items passed, 538 s
    PASS  rtl          7 of 7 items passed, 909 s
    PASS  mutants      2 of 2 items passed, 1304 s
            note: survivor 14 (all): .../lowpower/rtl/clock_gate.v:8: u_input.g_bank[0].u_bank.u_clock_gate.test_enable inverted at pin SE of u_input.g_bank[3].u_bank.u_clock_gate.u_icg
            note: survivor 102 (control): .../lowpower/rtl/hpu_sequencer.v:141: bit 0 of a constant inverted in 'step >= TEMPLATE_LOW'
    PASS  record       19 of 19 items passed, 0 s

The final DEFs of releases 1.0 to 1.5 are those of run 023, byte for byte, and release 1.6's is
that of run 024::

    3d07152bb8ddaea4c77f1f2d91436f6677dbee625299f3151dad709c26552524  build/flow/6_final.def
    71073ee44601c574cd021dd9e37d309e8eb931bf96d1314bd70fd7d5ff34e36b  build/eco1/flow/6_final.def
    5fd93da949907f4e072610111575473410e76bff40a4466bad8c24bbd2df2ae3  build/grade2/flow/6_final.def
    56f3a0591f3b3864ee2637002ea410db89f1519af5b9660f0446596521cd9993  build/compact/flow/6_final.def
    207ec9a0f79e185c59a279e4772ae5e3cea22f4d96b3c4d5ca6efe2302b25c3c  build/eco2/flow/6_final.def
    29d365ab6db56624456580155ecce01bfbc19aa7e16c7a2eaa261037277870c8  build/taps12/flow/6_final.def
    e5b588e098eafe3557dc8a84308df6c32c16c09dfdca04bfa2e2fe9dbe3bd9ee  build/lowpower/flow/6_final.def

Every configuration's ``record`` check found every figure within its margin of
``runs/signoff.csv`` (the low-power derivative's 19 of 19, recorded in run 024). ``doc/layout.py``
draws from the low-power DEF a picture equal byte for byte to ``doc/layout_lowpower.png``. Every own
check passed on all seven layouts, and every failing case failed as it must. The low-power level
added, beside release 1.5's checks, the SRAM clocks against their registers (pass at SS and FF),
the abstract's 820 pins and its size of 194.4 x 97.2 um against release 1.5's abstract (equal),
and the power and clock-network measurement.

Excerpt of the low-power level's sign-off in ``make signoff``::

    PASS  frozen       4 of 4 items passed, 350 s
    PASS  coverage     3 of 3 items passed, 375 s
    PASS  power        4 of 4 items passed, 1120 s
    PASS  gatesim      24 of 24 items passed, 1296 s
    PASS  drc          3 of 3 items passed, 1360 s
    PASS  mutants      2 of 2 items passed, 1435 s
    PASS  record       19 of 19 items passed, 0 s

Time by level
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Start and end (UTC)
     - Time
   * - 1.0 synthesis and layout
     - 18:52:56 to 19:03:09
     - 10 min 13 s
   * - 1.0 sign-off, own checks and views
     - 19:03:09 to 19:20:19
     - 17 min 10 s
   * - Sources and syntheses that both streams read
     - 19:20:19 to 19:21:34
     - 1 min 15 s
   * - Stream 1: eco1, grade2, lowpower
     - 19:21:34 to 20:48:11
     - 23 min 53 s, 26 min 51 s, 35 min 53 s
   * - Stream 2: compact, eco2, taps12
     - 19:21:34 to 20:43:00
     - 24 min 51 s, 21 min 11 s, 35 min 24 s

The low-power level built its layout and ran its own checks from 20:12:18 to 20:22:08, and its
sign-off began at 20:22:10 without waiting, since the 12-tap level's sign-off had begun at
20:18:34. Its views then waited for the 12-tap level's end at 20:43:00 to compare the abstracts.
CI ran from a clean clone of ``ebc2b9e`` during the first 15 minutes of this run, while release
1.0 was built, which took 10 min 13 s against 4 min 51 s in run 023. The later levels took 3% (eco2)
to 58% (taps12) longer than in run 023, after CI had ended; that was not traced further.

CI
--

``.ci/run`` on a clean clone of ``3b20031``, with an empty HOME and no other environment, alone
on the machine, passed in 16 min 49 s (release 1.5: 10 min 24 s), within the 20 minutes that CI
may take. Release 1.6's stream adds its bench, coverage and mutants through the sign-off command,
the 12 mutants of the new lines, the flow through placement, the proofs of the synthesized and
placed netlists with the failing case, the early sign-off and the floorplan check. A clone of
``ebc2b9e`` had passed in 15 min 13 s while this run's release 1.0 was built beside it.

