Run 009: release 1.1, trial of the ECO
======================================

The ECO of release 1.1 run on the rebuilt 1.0 database, with ``eco/rtl.patch`` of commit
``5fb4647`` and the ECO stages of the working tree just before commit ``3255af1``. It set the
goals and the ``[frozen]`` exceptions of the eco1 configuration. The whole ECO, from the
patched synthesis to GDS, took 3 min 7 s. Its start and result were the same files as in run
010::

    3d07152bb8ddaea4c77f1f2d91436f6677dbee625299f3151dad709c26552524  build/flow/6_final.def
    71073ee44601c574cd021dd9e37d309e8eb931bf96d1314bd70fd7d5ff34e36b  build/eco1/flow/6_final.def

Points and cones
----------------

Synthesis of the patched RTL gave 28,353 cells and 6,746 registers (1.0: 28,488 and 6,729).
The equivalence checker found three data points of the new synthesis that differ from the 1.0
final netlist, and the cone script found nine more whose fan-in reaches one of the 17 new
registers::

    points: 3 from the checker, 9 on new registers, 17 new registers, 0 new clock gates
    patch: 310 logic cells, 17 flops, 0 clock gates added; 29 points driven; 0 registers and 81 dead cells removed

.. list-table::
   :header-rows: 1

   * - Points
     - Why they differ
   * - ``u_ring.config_pending``, ``u_ring.ring_out_data[44]``, ``[45]``
     - A write to 0x03 starts a transfer, and its answer status changes
   * - ``u_ring.ring_out_data[2:0]``
     - Read data of ``ECHO_LIMIT``
   * - ``u_finalize.keep[3:1]``, ``u_finalize.echo_word[58:57]``
     - Ranks cut at L, and the tag
   * - 17 new registers
     - The limit, its held crossing copy and the tag at each stage

No changed state register brought a large cone: the 29 points together copied 310 cells, so
the cell figures below, and the goals set from them, come from this cone copy and not from an
estimate. Every new flop shares the 1.0 clock gate of its enable, found through the registers that
synthesis put behind the same enable, so no clock gate was added. The copied cones hold 310
cells with 251 leaves, and the sweep removed 81 cells of the 1.0 layout left without a load: the
1.0 cones of the changed registers, among them the two tie cells that held the tag bits at
zero.

Placement, scan and route
-------------------------

The 327 new cells were placed with every other cell locked, 0.48 um from their seeds on
average. The 12 new ``clk`` flops joined the eight ``clk`` chains at their nearest gaps, shared
so that the chains end within one flop, and the 5 ``ring_clk`` flops joined the ring chain::

    scan: 12 core and 5 ring flops stitched, 228.26 um of detour, core chains within 1

.. list-table::
   :header-rows: 1

   * - Chain
     - Before
     - After
   * - 0
     - 785
     - 788
   * - 1 to 5
     - 786
     - 787
   * - 6, 7
     - 786
     - 788
   * - 8 (``ring_clk``)
     - 438
     - 443

The patch was routed first and extracted, and the whole design was then timed on that
extraction in both modes at both corners. Timing on global-route estimates had read untouched
paths about 57 ps worse than on extraction, and a repair on those estimates resized 5,674 cells
and undid the 1.0 leakage recovery, so the repair stage times on the extraction and estimates
only the nets that it changes. One endpoint failed setup by 0.32 ps after the patch, and the
repair resized 14 cells. No hold repair was needed, in ``func`` or in ``shift``. The hold
repair runs at a margin just under zero, because at a margin of 5 ps it padded 151 endpoints of
untouched paths that meet hold narrowly, and 682 at 10 ps.

Timing before and after
-----------------------

Worst slack in ps, from the flow on extracted parasitics, and from the sign-off command on the
ECO layout (``--only timing``).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - 1.0 final, flow
     - ECO after the patch, flow
     - ECO final, flow
     - ECO final, sign-off
   * - ``func`` SS, setup / hold
     - 20.01 / 26.76
     - -0.32 / 26.76
     - 20.01 / 26.76
     - 20.7 / 26.4
   * - ``func`` FF, setup / hold
     - 257.09 / 5.90
     - 257.09 / 5.86
     - 257.09 / 5.86
     - 311.3 / 7.6
   * - ``shift`` SS, setup / hold
     - 584.08 / 26.76
     - 584.08 / 26.76
     - 584.08 / 26.76
     - 592.1 / 26.4
   * - ``shift`` FF, setup / hold
     - 749.15 / 5.90
     - 749.14 / 5.86
     - 749.14 / 5.86
     - 752.3 / 7.6

Frozen items and goals
----------------------

With the exceptions listed (the 81 removed cells by name, and the 17 new flops, which the clock
tree item reports as new sinks), every frozen item passed::

    PASS  frozen       7 of 7 items passed
      placement: frozen.except allows 81 changes
      clock_tree: frozen.except allows 17 changes

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Goal (at most)
   * - ``cells_added``
     - 327
     - 360
   * - ``cells_removed``
     - 81
     - 90
   * - ``cells_resized``
     - 6
     - 12
   * - ``cells_moved``
     - 0
     -
   * - ``nets_rerouted``
     - 821
     - 900

The router left no violation and no antenna fault. The leakage recovery of new and resized cells
returned 42 LVT and 10 SLVT cells to RVT, for an ECO layout of 81.3% RVT, 11.8% LVT and 6.8%
SLVT, and a standard-cell leakage at TT of 47.41 uW before and 47.33 uW after that recovery
(1.0: 46.9 uW).

A first timing sign-off failed ``parasitics`` on 69 nets, because the new flops had been created
with unescaped brackets in their names while the database holds the netlist's escaped names, so
the extraction named pins that timing could not find. The patch stage now escapes them, and the
rebuilt ECO gave the same figures and passed ``parasitics``.

Not run in this trial: the bench, gate-level simulation, ``rtl``, power, IR drop, DRC and LVS of
the eco1 configuration. They run in the release run of 1.1.
