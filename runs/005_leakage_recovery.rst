Run 005: leakage recovery
=========================

``make leakage gds -o build/flow/5_final.odb``, then ``signoff run signoff/vanderhoof_hpu.toml
--only slack,electrical,clocks`` on the new DEF and GDS, and ``check-vt`` and ``report-leakage``
on both final DEFs. The stage ran on the routed design then in the build folder, which was built
before the shift constraints of commit ``4b35d23`` and is timed here with them. ``-o`` keeps make
from rebuilding that design from synthesis for the changed constraints. The stage took 272 s
(255 s of it in swaps), and a repeat wrote the same DEF and netlist in 235 s. The GDS merge took
44 s and sign-off 15 minutes.

Stage
-----

The new stage (``flow/leakage.tcl``, database ``6_final``) reads the routed design with the slow
and fast corners and both modes, and the extraction of the finishing stage for each of the four
scenes. Every LVT and SLVT cell that is off the clock nets is a candidate for its RVT twin, which
has the same footprint and pins, so the wires and their extraction stay valid. Cells are tried in
batches, most setup slack first, and the design is timed after each batch. A cell goes back if a
path through it falls under 20 ps of setup (``setup_margin``) or its hold falls under 10 ps
(``hold_margin``) or its own earlier value, whichever is lower. The whole batch goes back if
the worst slack of a scene falls under the same floors or a slew, load or fanout limit is newly
broken. Cells that went back are tried again in the next pass, in batches a quarter the size,
from 1,024 cells down to 16. SLVT cells are tried before LVT cells, because at TT an SLVT cell
leaks about ten times as much as its LVT twin and a hundred times as much as its RVT twin.

Of 9,799 candidates, 2,113 SLVT and 3,486 LVT cells went to RVT. The other 4,200 lie on paths
with too little setup slack. The functional setup at SS ends exactly at the margin::

    candidates: 9799 cells in LVT and SLVT, 1668 more on clock nets
    pass of 4 batches: 3624 tried, 1142 kept, 2482 back, 20.5 s
    pass of 103 batches: 1638 tried, 127 kept, 1511 back, 29.7 s
    pass of 193 batches: 3086 tried, 397 kept, 2689 back, 46.3 s
    swapped: 3486 LVT and 2113 SLVT cells to RVT, 4200 kept for timing, in 255 s
    scene slow       setup    20.00  tns      0.00  hold   28.87

The check at the end of the stage stops it if any scene or limit is under its floor. With every
candidate forced to RVT it failed as it should, at -420 ps of setup in the functional mode at SS.

Results
-------

Timing is from sign-off, on extracted wires. The flow's own timer read the functional setup at SS
as +29.2 ps before and +20.0 ps after, so sign-off saw 10 ps more than the flow before the swaps
and 2 ps more after them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``5_final``)
     - After (``6_final``)
   * - SLVT, LVT, RVT of 32,031 standard cells
     - 13.2%, 22.6%, 64.2%
     - 6.6%, 11.7%, 81.7%
   * - Standard-cell leakage at TT
     - 57.0 uW
     - 41.8 uW
   * - Leakage at TT with the SRAMs (644.5 uW)
     - 701.5 uW
     - 686.3 uW
   * - Setup, func, SS
     - +38.9 ps
     - +22.2 ps
   * - Hold, func, FF
     - +8.6 ps
     - +8.6 ps
   * - Setup, shift, SS
     - +589.4 ps
     - +589.4 ps
   * - Hold, shift, FF
     - +8.6 ps
     - +8.6 ps
   * - Cells swapped
     -
     - 5,599 (2,113 SLVT, 3,486 LVT)
   * - Cell area
     - 5,243 um2
     - 5,243 um2

Sign-off figures before the swaps come from its slack check on ``5_final.def`` with the same
constraints. By flavour, the leakage at TT went as follows::

    report_leakage: 5_final.def at TT           report_leakage: 6_final.def at TT
      SLVT         4230   13.2%       46.668      SLVT         2117    6.6%       33.383
      LVT          7237   22.6%        7.639      LVT          3751   11.7%        5.358
      RVT         20564   64.2%        2.693      RVT         26163   81.7%        3.067

The Vt mix holds on both DEFs (``check_vt: pass``). The candidates' own leakage fell from
30.3 to 14.7 uW. Of the 41.8 uW that remain, 25.7 uW is in cells on clock nets, which the stage
leaves alone, and 20.7 uW of that in their 606 SLVT cells (355 clock gates and 251 flops). In
LVT the clock nets hold 210 clock gates, 644 flops and 208 tree buffers.

Sign-off
--------

``slack``, ``electrical`` and ``clocks`` passed. The worst functional setup path moved within the
filter::

    setup/func/SS 0.022196 ns (at least 0), u_filter.output_lane[1].high[35]$_DFF_P_/QN to u_filter.output_lane[1].group[0].partial[32]$_DFF_P_/D
    hold/func/FF 0.008565 ns (at least 0), u_passthrough.data3[144]$_DFF_P_/QN to u_passthrough.data2[155]$_DFF_P_/SI
    slew/func/SS 0 pins over; worst u_echo_fifo.entry[0][7]$_DFFE_PP_/SE 0.2794 ns (at most 0.32)
    clocks port_skew/func/SS/clk 0.012888 ns (at most 0.04705), u_input.beat_data[6]$_DFF_P_/CLK at 0.1914, mean 0.1785

Not checked
-----------

The rest of sign-off (DRC, LVS, power, IR drop and the others) did not run on ``6_final``. The
scan shift and reset simulations and the equivalence proof have not been run on ``6_final.v``,
though each swap only exchanges a cell for its twin of the same function. Cells on clock nets
(flops, clock gates and tree buffers) were never tried. After the pass of 16-cell batches the
remaining cells were not tried one at a time, because batches of four kept 12 of 1,511 SLVT
cells in 70 s. The stage has not yet run on a design rebuilt with the shift constraints of commit
``4b35d23``.
