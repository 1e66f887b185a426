Run 021: make signoff with release 1.5
======================================

``make signoff`` in a fresh clone of commit ``5c8a84a``, with ``build/`` empty. It rebuilt and
signed off releases 1.0 to 1.4 with their own checks and views, then built the 12-tap derivative
of release 1.5 under ``build/taps12`` from its own synthesis, ran its own checks, signed it off in
the taps12 configuration and built and read back its views, in 172 min 0 s on eight threads::

    1.0:      SIGNOFF PASS vanderhoof_hpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco1:     SIGNOFF PASS vanderhoof_hpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    grade2:   SIGNOFF PASS vanderhoof_hpu_grade2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    compact:  SIGNOFF PASS vanderhoof_hpu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco2:     SIGNOFF PASS vanderhoof_hpu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    taps12:   SIGNOFF OPEN vanderhoof_hpu_taps12 (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults

The final DEFs of releases 1.0 to 1.4 are those of run 019, byte for byte, and the derivative's is
that of run 020::

    3d07152bb8ddaea4c77f1f2d91436f6677dbee625299f3151dad709c26552524  build/flow/6_final.def
    71073ee44601c574cd021dd9e37d309e8eb931bf96d1314bd70fd7d5ff34e36b  build/eco1/flow/6_final.def
    5fd93da949907f4e072610111575473410e76bff40a4466bad8c24bbd2df2ae3  build/grade2/flow/6_final.def
    56f3a0591f3b3864ee2637002ea410db89f1519af5b9660f0446596521cd9993  build/compact/flow/6_final.def
    207ec9a0f79e185c59a279e4772ae5e3cea22f4d96b3c4d5ca6efe2302b25c3c  build/eco2/flow/6_final.def
    3435ba5a27364526fb062943315e28ef296ab380593d4e2b976624540b253940  build/taps12/flow/6_final.def

Every own check passed on all six layouts, and every failing case failed as it must. The
derivative's sign-off is open only on the ``scan_en`` slew of the pending list, so ``make
signoff`` went on to its views, which were built and read back; release 1.5 is not signed off.
Every configuration's ``record`` check found every figure within its margin of
``runs/signoff.csv``, the derivative's rows among them. The abstract check now reads each
configuration's own limits, and the compact derivative's and release 1.4's abstracts passed
against their die-area goal of 13,100 um2.
