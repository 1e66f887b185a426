Run 016: compact derivative, closure and sign-off
=================================================

The compact stages of commit ``04a2316``, run in the build of this checkout on eight threads
from the eco1 synthesized netlist to GDS, then the sign-off command with ``--record``, the own
checks and the views. It differs from run 015 in the placement density (0.75) and in the
scan-enable tree, whose buffers are kept from placement on.

Flow
----

::

    2_place  worst slack max 24.10, tns max 0.00, worst slack min 17.63
    2_place  scan_en tree: 318 buffers kept
    3_cts    scene slow       setup    30.25  tns      0.00  hold   25.92
    3_cts    scene fast       setup   304.49  tns      0.00  hold   10.01
    5_final  scene slow       setup    35.71  tns      0.00  hold   25.77
    5_final  scene fast       setup   312.13  tns      0.00  hold    9.44
    6_final  swapped: 3715 LVT and 2052 SLVT cells to RVT, 4019 kept for timing, in 146 s
    6_final  scene slow       setup    20.01  tns      0.00  hold   25.77

Global routing ended with no overflow and detailed routing with no violation, so no ECO stage
was needed on the routed database. The widest scan-enable net drives 45 enables.

Sign-off
--------

::

    56f3a0591f3b3864...  build/compact/flow/6_final.def
    SIGNOFF PASS vanderhoof_hpu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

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

::

    frozen   ports | 0 changes;  pin_order | 0 changes
    ir       drop/VDD | 1.462 % (at most 2), 10.2 mV at input1731 (2.835, 31.86)
    ir       drop/VSS | 1.2374 % (at most 2), 8.66 mV at input1728 (3.213, 31.59)
    power    total | 38.65 mW on the run test=workload, mode func, corner TT
    clocks   port_skew/func/SS/clk | 0.0090447 ns (at most 0.04705)
    drc      deck | ran 258 rules (36 of the die's 153 windows)

Power at TT on the workload is 38.65 mW, of which the SRAMs take 29.0 mW: 15.0 mW from their views
and the 14 mW of the specification's estimates, which the sign-off adds. The drop is worst in
the bus band, at the image-bus input buffers by the west pins (``make compact-ir``): 1.46% on
VDD there, 1.41% north and 0.86% south. The record run wrote the derivative's rows of
``runs/signoff.csv``; an earlier ``--record`` run on the same layout before the scan-enable
change, which also passed, had written them first.

Own checks and views
--------------------

Every own check passed on the final layout::

    utilization: 0.681 of 11840.27 um2                                (floorplan)
    chain 0: 790 flops on clk ... chain 7: 791 flops on clk, chain 8: 446 flops on ring_clk
    scan_en: 7336 enables, at most 45 on one net
    check_floorplan: pass
    scan shift: all 9 chains pass
    reset x: pass                                                     (synthesized and final netlist)
    check_utilization: 0.714 of a 11840.3 um2 core
    clk  6329 sinks  148 tree cells  latency mean 193.6  skew 21.5 ps (SS), mean 110.0  skew 15.3 ps (FF)
    report_leakage: 5_final.def  standard cells 50.400 uW
    report_leakage: 6_final.def  standard cells 34.642 uW
    bus band  1319.5 um2 of cells in 2620.6 um2: 50.3%  (north 64.6%, south 65.9%)
    check_vt --exclude spare_: SLVT 5.5%, LVT 12.7%, RVT 81.7% of 31,892 cells, pass
    check_vt --report:         SLVT 5.5%, LVT 12.6%, RVT 81.9% of 32,218 cells
    check_spares: 326 spare cells in 23 groups and 3 ring_clk flops, 26 flops, 35.7 um2
    check_spares: pass

The spare check's failing case takes a group's XOR out of the spares, unties a NAND input and
cuts a spare flop's clock pin on a copy of the final DEF, and fails on all three. Its first run
crashed on the cut clock pin instead of reporting it, and the check now reports it.

``make compact-views`` built every view, and each read-back passed (abstract 820 pins, timing
views at SS, TT and FF, both boundary SDCs), with each failing on its spoiled view. The spare
list ``vanderhoof_hpu_spares.txt`` was written beside them.
