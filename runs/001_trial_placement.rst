Run 001: trial netlist placed at 941 ps
=======================================

``make place`` at commit ``d2ed8fa``, TAPS = 8, eight threads. It took the full-size RTL through
synthesis, the floorplan, the scan swap and stitching, timing-driven placement, repair and
detailed placement in about 70 s, and a clean rebuild gave the same figures.

Synthesis gave 28,397 cells (the five SRAMs included), 6,729 registers and 4,407 um2 of standard
cells, with 566 clock gates (563 inferred, three from the pass-through). The floorplan sized the
core from that netlist with every flop counted at the area of its scan twin, so that cells and
macros fill 54.0% of a 172.91 x 86.40 um core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed standard cells (no taps, fill or decap)
     - 30,568, 5,090 um2
   * - Setup at SS, ideal clocks, 5% OCV, 28 ps uncertainty
     - WNS +42.8 ps, TNS 0
   * - Hold at SS
     - +27.5 ps
   * - Scan chains
     - eight of 785 or 786 flops in ``clk``, one of 438 in ``ring_clk``
   * - Taps
     - 2,260

The worst paths all end in the matched filter's output lanes, after the byte products and the
carry-save tree of one tap group::

    u_filter.output_lane[0].high[118]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  872.37  829.58   42.79 (MET)
    u_filter.output_lane[0].high[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   872.44  823.15   49.29 (MET)
    u_finalize.remainder[34]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)          871.96  821.41   50.55 (MET)

The worst path has 25 cells, most of them FAx1 and MAJx2 in SLVT. The filter, the finalizer's
divider and the pile-up margins (+58.3 ps) keep less than the plan's 10% (94 ps), which these
paths need before cells return to RVT in leakage recovery. That margin is left to the clock tree
and routing runs. If it is not found there, the filter's first stage is split once more.

Band densities
--------------

``scripts/band_density.py build/flow/2_place.def`` gives the standard-cell density of each band
of the floorplan (the SRAM row's own channels are left out):

.. list-table::
   :header-rows: 1

   * - Band
     - Cells
     - Area
     - Density
   * - North, east of the SRAM row
     - 1,010.9 um2
     - 2,499.6 um2
     - 40.4%
   * - Bus band
     - 1,513.1 um2
     - 2,898.7 um2
     - 52.2%
   * - South
     - 1,974.2 um2
     - 4,987.2 um2
     - 39.6%

No band is crowded. The bus band holds logic as well as the three pass-through stages, so its
routing is judged at global route in the next run.

Not checked in this run: clock tree, routing, parasitics, the FF corner, the shift mode's hold and
IR drop.
