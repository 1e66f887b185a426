Run 015: compact derivative, trial
==================================

The compact stages of commit ``9fcccfd`` with a placement density of 0.70, run in the build of
this checkout on eight threads from the eco1 synthesized netlist to GDS, then the sign-off
command on the routed layout, once with ``--only ir`` in a folder of its own and once in full.
It decided the floorplan, the band blockage and the band straps, and found two faults that the
project's own checks then confirmed.

Floorplan
---------

::

    outline: cells 4895.2 um2, macros 3170.1 um2, core 156.060 x 75.870 um at 1.890, die 160.380 x 80.190 um
    fence image_stage1: 258 cells, 93.9 um2, x 6.160 to 17.770, y 17.550 to 33.750 um
    fence image_stage2: 258 cells, 93.9 um2, x 74.412 to 86.022, y 17.550 to 33.750 um
    fence image_stage3: 258 cells, 93.9 um2, x 142.610 to 154.220, y 17.550 to 33.750 um
    band straps: 57 M5 straps, 5217 vias and 1739 via patches at 2.7 um in the bus band
    utilization: 0.681 of 11840.27 um2

The first band straps copied the M5 straps and their vias but not the short M3 patches that
pdngen lays between the vias of a stack. The router then left 3,538 "Rect Only" markers on M3
at every copied stack, and one copy ran 12 nm from a strap in the histogram channel. The copies
now take the patches along and keep 72 nm from every other M5 shape, and the router ended with
no violation.

Placement
---------

Partial blockages of 50% on the bus band outside the fences gave the band 42.2% after global
placement, below what its tracks allow, while the north and south bands reached 65.4% and
66.9%. At 60% the band came to 47.3% placed:

.. list-table::
   :header-rows: 1

   * - Band, placed (``scripts/band_density.py``)
     - Blockage 50%
     - Blockage 60%
   * - North, beside the SRAM row
     - 65.4%
     - 63.6%
   * - Bus band
     - 42.2%
     - 47.2%
   * - South
     - 66.9%
     - 64.6%

The placer reported ``GPL-0302``, target density 0.70 too low for the free area, and placed at
0.75. Placed worst setup slack was +22.5 ps (filter output lanes) with no negative slack, and the
30,822 placed cells were 13.2% SLVT, 22.9% LVT and 63.9% RVT, so the gate for detailed routing
was met. The spares were placed before the chains were stitched::

    spare ring_clk flops: 3 at 143.37 8.64 um, by 440 ring flops
    scan chain 0: 790 flops   ...   scan chain 7: 791 flops
    scan chain 8: 446 flops

Slack by unit and port path, worst setup at SS in ``func`` (``make compact-units``): every unit
placed at +22.5 ps or more, the loops at +69.9 ps (remainder step), +115.2 ps (peak insert) and
+139.4 ps (background), and the port paths at +164.3 ps (``echo_tready``) or more. The stages
of the image bus sit at mean x = 11.7, 80.1 and 147.4 um, and ``img_out_*`` placed at +270.7 ps.

Route and recovery
------------------

::

    3_cts    scene slow       setup    32.32  tns      0.00  hold   26.98
    3_cts    scene fast       setup   296.04  tns      0.00  hold   10.01
    5_final  scene slow       setup    31.88  tns      0.00  hold   27.51
    5_final  scene fast       setup   310.45  tns      0.00  hold    9.14
    6_final  swapped: 3284 LVT and 1815 SLVT cells to RVT, 3996 kept for timing, in 147 s
    6_final  scene slow       setup    20.05  tns      0.00  hold   27.37

Global routing ended with no overflow, and its tightest area, in the histogram channel, asked
for 92% of what detailed routing fills. The bus band's M4 and M6 carried the highest demand, at
a mean of 67% and 65% of their adjusted tracks, against 21% and 23% north of it
(``make compact-congestion``):

::

    M4 usage by tile, north at the top (. under 30%, 3 to 9 for 30% to 99%, # full):
       73.0 .....3....665....3.........3578435.
       50.2 ...........3...........443..4654563
       36.5 ....3.....565....3.....35655477865.
       31.9 ...3443334666555553...3577576666553
       27.4 57576666666666666666667778777766665  bus band
       22.8 57575666677777776776676778787777755  bus band
       18.2 56576656666777776666666677677666655  bus band
       13.7 .545444555556566555444445667654344.
        0.0 .3333.3.3433333443.334333334445543.

IR drop
-------

The sign-off's IR check ran on this first routed layout in its own folder
(``--only ir --out build/signoff/compact_ir_trial``)::

    PASS  ir           2 of 2 items passed, 394 s
    drop/VDD | 1.4819 % (at most 2), 10.4 mV at input1605 (2.403, 33.48)
    drop/VSS | 1.2439 % (at most 2), 8.71 mV at input1602 (3.159, 33.21)

By band (``scripts/ir_by_band.py`` on its voltage files), the worst drop was 1.48% in the bus band,
1.41% north and 0.87% south on VDD, under the 1.8% aimed at, so the grid was kept.

Sign-off and own checks
-----------------------

The full sign-off of this layout ended ``SIGNOFF FAIL vanderhoof_hpu_compact: 29 passed;
failed: record``, because ``runs/signoff.csv`` had no rows for the derivative yet. Every other
check passed, with setup +24.3 ps, hold +8.8 ps and 38.70 mW. Two own checks failed on the
layout and changed the flow for run 016:

* ``check_utilization: 0.715 is above the placement density 0.70``. The placer had already
  placed at 0.75, so 0.75 is now the setting.
* ``a net of the scan_en tree drives 68 pins``. The placed tree had at most 45 on a net, and
  setup repair after the clock tree removed one of its buffers. The tree's buffers are now kept
  from placement on.

Not run on this layout: the own checks other than those two, and the views.
