Run 010: release 1.1, signed off
================================

``make signoff`` in a fresh clone of commit ``9ad9924``. It rebuilt the 1.0 database from
synthesis to GDS, signed it off and ran the project's checks and views on it, then built the
ECO of release 1.1, ran the project's checks on the ECO layout and signed it off in the eco1
configuration, in 45 min 16 s on eight threads.

::

    SIGNOFF PASS vanderhoof_hpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL vanderhoof_hpu_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The only failing item of eco1 was ``record``, because ``runs/signoff.csv`` held no row of the
new configuration::

    run error runs/signoff.csv has no row for vanderhoof_hpu_eco1: run once with --record, and commit it

``signoff run signoff/vanderhoof_hpu_eco1.toml --record`` on the same build then signed eco1
off and wrote its rows, which are committed::

    SIGNOFF PASS vanderhoof_hpu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 1.0 rebuild gave the final DEF of run 008 again, with its ``record`` check passing on every
recorded figure. The final DEFs of this run are::

    3d07152bb8ddaea4c77f1f2d91436f6677dbee625299f3151dad709c26552524  build/flow/6_final.def
    71073ee44601c574cd021dd9e37d309e8eb931bf96d1314bd70fd7d5ff34e36b  build/eco1/flow/6_final.def

The ECO repeated run 009 exactly: 327 cells added, 81 removed, 6 resized, none moved, 821 nets
rerouted, and the same slack.

Views
-----

The make target stopped after the eco1 sign-off, so the views of the ECO layout were built
afterwards on the same build. The first try wrote them over the 1.0 views, because the view
stage wrote into ``build/views`` whatever layout it read, and passing the ECO's stamp folder to
the sub-make made make start the 1.0 leakage stage again, which was stopped before it wrote
anything. The view stage now takes its folder and its stamp from ``VIEWS`` and ``VIEWS_STAMP``
(commit ``908e9cb``), and ``make eco1-views`` then built every view into ``build/eco1/views``
and read it back::

    outline: 179.280 x 89.640 um, 16070.7 um2
    check_abstract: 820 pins, 0 failures
    check_boundary_sdc: build/eco1/views/vanderhoof_hpu_func.sdc read on build/eco1/views/vanderhoof_hpu.v, clocks clk ring_clk
    check_boundary_sdc: build/eco1/views/vanderhoof_hpu_shift.sdc read on build/eco1/views/vanderhoof_hpu.v, clocks clk ring_clk

The largest difference between a timing view and the block's own timing was 0.42 ps
(``ring_out_data[0]`` at SS), and every case of ``check-views-case`` failed as it must. The
abstract and the pin file equal those of 1.0 byte for byte.

Figures by configuration
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - eco1
   * - Setup, func SS / TT / FF (ps)
     - +20.6 / +195.0 / +269.9
     - +20.7 / +195.0 / +270.0
   * - Setup, shift SS / FF (ps)
     - +592.1 / +752.3
     - +592.1 / +752.3
   * - Hold, SS / TT / FF in both modes (ps)
     - +26.4 / +15.2 / +6.9
     - +26.4 / +15.2 / +7.6
   * - Port register skew (ps)
     - 7.5
     - 11.1
   * - IR drop
     - 1.64%
     - 1.64%
   * - Power at TT
     - 38.93 mW
     - 38.94 mW
   * - Placed cells, cell area
     - 31,807, 5,237 um2
     - 32,053, 5,264 um2
   * - Synthesized cells, registers
     - 28,483, 6,729
     - 28,348, 6,746
   * - Coverage, lines and branches
     - 99.8%, 98.7%
     - 99.8%, 98.7%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Gate-level runs
     - 20 of 20
     - 24 of 24
   * - Cycles per histogram
     - 520
     - 520 at L = 4 and at L = 1

The worst hold path at FF moved from ``scan_in[8]`` into ``u_reset_ring.assert2`` (+6.9 ps) to
+7.6 ps, because the five new ring flops lengthened the ring chain. The eco1 ``rtl`` check
proved 5,959 of 6,746 registers and left 787 partial sums of the filter to 64 random runs of
20,000 cycles, as in 1.0. In the 1.0 sign-off the command's own proof found the ``hpu_peak``
mutant equivalent.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 final layout
     - ECO layout
   * - Scan shift
     - 8 x 785 to 786, 438, all pass
     - 8 x 787 to 788, 443, all pass
   * - Four-state reset
     - pass on synthesis and final netlist
     - pass on the patched synthesis and the ECO netlist
   * - Floorplan and scan check
     - pass (in CI, on the placed layout)
     - pass on the final DEF
   * - Utilization
     - 0.563
     - 0.565
   * - Vt shares, SLVT, LVT, RVT
     - 6.7%, 11.9%, 81.3%
     - 6.8%, 11.8%, 81.3%
   * - ``clk`` skew at SS and FF, on extraction
     - 18.7 ps, 12.0 ps
     - 20.6 ps, 13.3 ps
   * - Standard-cell leakage at TT, before and after recovery
     - 58.7 uW, 46.9 uW
     - 47.41 uW, 47.33 uW (clock network 15.19 uW)

The skew check read each layout's extraction for the first time in this run. On the 1.0 final
layout the figures moved from those estimated from placement (20.6 ps at SS and 18.4 ps at FF,
run 008) to 18.7 ps and 12.0 ps, and the ``clk`` latency fell by 10 to 17 ps. On the ECO layout
the latest ``clk`` sink is a new flop, ``u_filter.filt_limit_tag[0]``, which raises the skew at
SS by 1.9 ps.

Not checked: the DRC deck ran on its sample of windows in each configuration, and the SRAMs
stay black boxes with typical-only views.
