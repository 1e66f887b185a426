Run 017: release 1.3, compact derivative
========================================

``make signoff`` in a fresh clone of commit ``1dca323``, with ``build/`` empty. It rebuilt and
signed off the 1.0 database, the ECO of release 1.1 and speed grade 2 with their own checks and
views, then built the compact derivative under ``build/compact`` from the eco1 synthesized
netlist, ran its own checks, signed it off in the compact configuration and built and read back
its views with the spare list, in 96 min 11 s on eight threads. The sign-off command's release
run on the derivative, ``signoff run signoff/vanderhoof_hpu_compact.toml --release``, then
judged the same build against the release bars, in 14 min 21 s::

    make signoff, 1.0:      SIGNOFF PASS vanderhoof_hpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, eco1:     SIGNOFF PASS vanderhoof_hpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, grade2:   SIGNOFF PASS vanderhoof_hpu_grade2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, compact:  SIGNOFF PASS vanderhoof_hpu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, compact:     SIGNOFF PASS vanderhoof_hpu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEFs of 1.0, 1.1 and grade 2 are those of run 014, byte for byte, and that of the
derivative is the one signed off in run 016::

    3d07152bb8ddaea4c77f1f2d91436f6677dbee625299f3151dad709c26552524  build/flow/6_final.def
    71073ee44601c574cd021dd9e37d309e8eb931bf96d1314bd70fd7d5ff34e36b  build/eco1/flow/6_final.def
    5fd93da949907f4e072610111575473410e76bff40a4466bad8c24bbd2df2ae3  build/grade2/flow/6_final.def
    56f3a0591f3b3864ee2637002ea410db89f1519af5b9660f0446596521cd9993  build/compact/flow/6_final.def

The ECO's points sweep decided every point on its first attempt. Every configuration's
``record`` check found every figure within its margin of ``runs/signoff.csv``, and every own
check passed on all four layouts. The figures of the derivative are those of run 016.

Compact derivative
------------------

Setup is the worst of the register and output checks, as the sign-off's figures give it:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +24.5 ps
     - +235.5 ps
     - +297.6 ps
   * - Setup, ``shift``
     - +544.5 ps
     - +662.9 ps
     - +731.0 ps
   * - Hold, ``func`` and ``shift``
     - +25.3 ps
     - +14.4 ps
     - +9.3 ps
   * - ``clk`` insertion (mean), skew, on extraction
     - 193.6 ps, 21.5 ps
     -
     - 110.0 ps, 15.3 ps

::

    die_area_um2=12860.8722  core_area_um2=11840.2722  placed_cells=32218  cell_area_um2=5283.36918
    power_mw=38.654  macro_power_mw=28.975  ir_drop_pct=1.462  drc_violations=0  router_violations=0
    check_floorplan: utilization: 0.681 of 11840.27 um2;  check_floorplan: pass
    scan shift: all 9 chains pass (790 or 791 flops on clk, 446 on ring_clk)
    reset x: pass (synthesized and final netlist)
    check_utilization: 0.714 of a 11840.3 um2 core
    bus band  1319.5 um2 of cells in 2620.6 um2: 50.3%  (north 64.6%, south 65.9%)
    report_leakage: 5_final.def  standard cells 50.400 uW;  6_final.def  standard cells 34.642 uW
    check_vt --exclude spare_: SLVT 5.5%, LVT 12.7%, RVT 81.7%, pass;  with spares 5.5%, 12.6%, 81.9%
    check_spares: 326 spare cells in 23 groups and 3 ring_clk flops, 26 flops, 35.7 um2;  pass
    check_abstract: 820 pins, 0 failures;  check_timing_views: ss, tt, ff, 0 failures

The sign-off's DRC deck ran on 36 of the die's 153 windows in each run. On the layout of run 016,
two further runs of ``--only drc`` with ``--seed 2`` and ``--seed 3`` drew other windows and both
passed.
