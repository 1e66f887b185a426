Run 014: release 1.2, speed grade 2
===================================

``make signoff`` in a fresh clone of commit ``b4b800c``, with ``build/`` empty. It rebuilt the
1.0 database from synthesis to GDS and signed it off, ran the project's checks and views on it,
built the ECO of release 1.1 and signed it off, built speed grade 2 under ``build/grade2``,
checked its slot against the final DEF of 1.1, ran the own checks on the grade's layout, signed
it off in the grade2 configuration and built and read back its views, in 71 min 57 s on eight
threads. The sign-off command's release run on grade 2,
``signoff run signoff/vanderhoof_hpu_grade2.toml --release``, then judged the same build against
the release bars, in 16 min 21 s::

    make signoff, 1.0:     SIGNOFF PASS vanderhoof_hpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, eco1:    SIGNOFF PASS vanderhoof_hpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, grade2:  SIGNOFF PASS vanderhoof_hpu_grade2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, grade2:     SIGNOFF PASS vanderhoof_hpu_grade2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEFs of 1.0 and 1.1 are those of run 011, byte for byte, and that of grade 2 is the
one signed off in run 013::

    3d07152bb8ddaea4c77f1f2d91436f6677dbee625299f3151dad709c26552524  build/flow/6_final.def
    71073ee44601c574cd021dd9e37d309e8eb931bf96d1314bd70fd7d5ff34e36b  build/eco1/flow/6_final.def
    5fd93da949907f4e072610111575473410e76bff40a4466bad8c24bbd2df2ae3  build/grade2/flow/6_final.def

Every configuration's ``record`` check found every figure within its margin of
``runs/signoff.csv``, and every own check passed on all three layouts. The figures of grade 2
are those of run 013; only the branch coverage moved, from 98.7% to 99.4%, because the second
testbench joined the configuration after that run.

Grade 2
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +43.1 ps
     - +243.0 ps
     - +279.0 ps
   * - Setup, ``shift``
     - +500.0 ps
     - +618.4 ps
     - +684.7 ps
   * - Hold, ``func`` and ``shift``
     - +25.2 ps
     - +15.8 ps
     - +6.8 ps
   * - ``clk`` insertion (mean), skew, on extraction
     - 224.6 ps, 24.8 ps
     -
     - 130.0 ps, 14.3 ps

::

    check_utilization: 0.569 of a 14927.6 um2 core
      cells     32727     5328.1 um2  0.357
      SLVT    2310   7.1%
      LVT     4678  14.3%
      RVT    25739  78.6%
    report_leakage: 5_final.def  standard cells 63.312 uW, of which the clock network (803 cells) 12.892 uW
    report_leakage: 6_final.def  standard cells 49.932 uW, of which the clock network (803 cells) 12.892 uW
    scan shift: all 9 chains pass
    compare_lef_pins: 820 pins of build/grade2/views/vanderhoof_hpu.lef equal those of build/eco1/views/vanderhoof_hpu.lef

Power at TT on the workload is 41.62 mW, of which the SRAMs take 30.83 mW by their scaled
estimates, and the static drop is 1.38% (9.64 mV) on VSS and 1.35% on VDD. Coverage is 99.8% of
lines and 99.4% of branches with both testbenches (98.7% of branches by the design's own bench,
which binds at a release), and the mutants are 30 of 30 over all modules and 20 of 20 in
control logic.

Not checked: the DRC deck ran on its sample of windows, and the SRAMs stay black boxes with
typical-only views.
