Run 011: release 1.1
====================

``make signoff`` in a fresh clone of commit ``849830d``, tagged ``v1.1``. It rebuilt the 1.0
database from synthesis to GDS and signed it off, ran the project's checks and views on it,
built the ECO, ran the project's checks on the ECO layout, signed it off in the eco1
configuration and built and read back the views of the ECO layout, in 48 min 11 s on eight
threads. The sign-off command's release run,
``signoff run signoff/vanderhoof_hpu_eco1.toml --release``, then judged the same build against
the release bars, in 16 min 32 s.

::

    make signoff, 1.0:   SIGNOFF PASS vanderhoof_hpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, eco1:  SIGNOFF PASS vanderhoof_hpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, eco1:     SIGNOFF PASS vanderhoof_hpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both final DEFs are those of run 010, byte for byte, and both configurations' ``record`` checks
found every figure within its margin of ``runs/signoff.csv``::

    3d07152bb8ddaea4c77f1f2d91436f6677dbee625299f3151dad709c26552524  build/flow/6_final.def
    71073ee44601c574cd021dd9e37d309e8eb931bf96d1314bd70fd7d5ff34e36b  build/eco1/flow/6_final.def

Every recorded figure of run 010 was measured again and is unchanged, and every own check
passed on both layouts. The one difference is in the 1.0 sign-off: its own proof of the
``hpu_peak`` mutant, equivalent in run 010, was undecided in this run, so the 1.0 mutants read
29 of 30 over all modules, above the bar of 26. The filter's invariant settles that mutant
outside the command (``make prove-peak-mutant``). The commits between ``9ad9924`` and ``849830d``
gave the view stage its output folder as a setting, added the checksum lines to the sign-off
targets, the proof of the ``hpu_peak`` mutant and the documents.

Views
-----

``make eco1-views`` built the views of the ECO layout into ``build/eco1/views`` within
``make signoff``, and read each back::

    outline: 179.280 x 89.640 um, 16070.7 um2
    check_abstract: 820 pins, 0 failures
    check_boundary_sdc: build/eco1/views/vanderhoof_hpu_func.sdc read on build/eco1/views/vanderhoof_hpu.v, clocks clk ring_clk
    check_boundary_sdc: build/eco1/views/vanderhoof_hpu_shift.sdc read on build/eco1/views/vanderhoof_hpu.v, clocks clk ring_clk

The largest difference between a timing view and the block's own timing at its corner was
0.42 ps, and every case of ``check-views-case`` failed as it must.

Not checked: the DRC deck ran on its sample of windows, and the SRAMs stay black boxes with
typical-only views.
