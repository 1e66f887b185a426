Vanderhoof-HPU integration
==========================

Vanderhoof-HPU is delivered to the SoC as one hard macro, ``vanderhoof_hpu``, which is placed
once. It is hardened flat in ASAP7 with its five SRAMs inside and is closed at a ``clk`` period of
941 ps. Its ports, registers and reset behaviour are specified in the Vanderhoof-HPU interface
document. This document gives what the SoC team needs to place, connect and time the macro.

Unless a run is named, every figure was read from the views of the layout of run 003 (the RTL of
commit ``619eaa9`` and the flow through finishing). The final layout of run 006 differs from it
only by the threshold swaps of leakage recovery, which keep every footprint and wire, so its
outline, pins and grid are the same. The timing views must be written again with ``make views``
from the final layout before they are handed over.

Macro
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 177.336 x 90.72 um (16,088 um2), origin at the south-west corner
   * - Standard-cell rows
     - 173.016 x 86.40 um, 2.16 um inside every edge
   * - Contents
     - 32,031 cells and 5 SRAMs, with fill and 2,260 tap cells
   * - Area in the timing views
     - 8,339 um2, roughly the cells and SRAMs (8,413 um2) and not the outline
   * - Routing blockage
     - The whole outline, M1 to M9
   * - Signal pins
     - 818, on M4, M5 and M6 at the edges
   * - Supply pins
     - ``VDD`` and ``VSS``, 16 straps each on M9

The views are given for the macro in its own orientation (R0). The top can't route over the
block on any metal layer, because the abstract blocks M1 to M9 over the outline.

Pins
----

The ports are placed in groups. Within a group they follow the order of the table, lowest bit
first, from west to east on the north and south edges and from south to north on the west and
east edges. Every pin's layer and centre are listed in ``vanderhoof_hpu_pins.txt``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pin centres (um)
     - Pitch (um)
   * - ``hist_tdata``, ``hist_tvalid``, ``hist_tlast``, ``hist_tready``
     - North
     - M5
     - x 45.708 to 58.380
     - 0.192
   * - ``img_in_data``, ``img_in_valid``
     - West
     - M4 and M6
     - y 28.140 to 44.508
     - see Image bus
   * - ``img_out_data``, ``img_out_valid``
     - East
     - M4 and M6
     - y 28.140 to 44.508
     - see Image bus
   * - ``echo_tdata``, ``echo_tuser``, ``echo_tvalid``, ``echo_tlast``, ``echo_tready``
     - South
     - M5
     - x 3.180 to 18.924
     - 0.192
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``scan_out``
     - South
     - M5
     - x 86.364 to 90.396, ``clk`` at 88.668
     - 0.192
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - South
     - M5
     - x 149.004 to 174.156
     - 0.192

The histogram pins sit over the 16.9 um channel between SRAM banks 1 and 2, the echo pins at the
south-west corner and the register-ring pins at the south-east corner.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are brought out as straps on M9,
1.6 um wide, which run from y 2.151 to 88.569 um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Strap centres, x (um)
     - Count
   * - ``VDD``
     - 7.76 + 10.8 k, k = 0 to 15
     - 16
   * - ``VSS``
     - 4.16 + 10.8 k, k = 0 to 15
     - 16

The top must connect every strap. Because M9 is blocked elsewhere over the macro, the top's own
M9 straps must lie on the block's straps with the same centre and width, or reach them from the
pad layer. Inside the block, the grid has M1 and M2 rails, M5 straps every 5.4 um (2.7 um over
the SRAMs), M6 straps outside the image-bus band, M7 only where vias to M8 land, and M8 and M9
straps every 10.8 um. The static drop inside the block was 1.79% (12.5 mV) on ``VDD`` at TT in
run 006, fed at two points on each M9 strap, and the drop of the top's grid comes on top of it.

Clocks and resets
-----------------

``clk`` clocks everything but the register-ring node, which runs on ``ring_clk``. The two clocks
are asynchronous, and every crossing between them is inside the block. No port path crosses
from one clock to the other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
   * - ``clk``
     - 941 ps
     - 6,289 registers and the 5 SRAMs
   * - ``ring_clk``
     - 10 ns
     - 440 registers

The clock trees are inside the block, so the top drives each clock pin as one load. The
insertion delays and pin capacitance below are those of the timing views, at a clock transition
of 20 ps. The top's clock tree must balance its port registers against them. The timer counts
the insertion delay into the clock-to-output arcs only while the top's clocks are propagated.
With ideal clocks, before the top's tree is built, the outputs appear about 180 ps early at SS.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, min to max (ps)
     - ``ring_clk`` insertion, min to max (ps)
     - ``clk`` capacitance (fF)
     - ``ring_clk`` capacitance (fF)
   * - SS, 0.63 V, 100 C
     - 145.8 to 177.2
     - 78.3 to 89.4
     - 4.05
     - 3.79
   * - TT, 0.70 V, 25 C
     - 109.8 to 134.0
     - 58.9 to 67.7
     - 4.23
     - 3.97
   * - FF, 0.77 V, 0 C
     - 88.9 to 109.5
     - 46.8 to 55.0
     - 4.51
     - 4.25

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each reaches only the clear of its
reset synchronizer, within 941 ps of the pin, and has no hold requirement. The core
must see at least 4 rising edges of ``clk`` while ``rst_n`` is low, and the ring node 3 of
``ring_clk`` while ``ring_rst_n`` is low. In functional use ``test_mode`` and ``scan_en`` must be
held at 0.

Port budgets
------------

The block was closed with the external delays below, all in ps. They count from the mean arrival
of the port's clock at the block's own registers, and the minimum delays are 0. The top gets the
external delay for its side of each port path, and the block uses the rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``hist_tdata``, ``hist_tvalid``, ``hist_tlast`` in, ``hist_tready`` out
     - ``clk``
     - 425
     - 425
   * - ``echo_tready`` in, ``echo_tdata``, ``echo_tuser``, ``echo_tvalid``, ``echo_tlast`` out
     - ``clk``
     - 375
     - 375
   * - ``img_in_data``, ``img_in_valid`` in, ``img_out_data``, ``img_out_valid`` out
     - ``clk``
     - 470
     - 470
   * - ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - ``clk``
     - 470
     - 470
   * - ``ring_in_data``, ``ring_in_valid``, ``scan_in[8]`` in, ``ring_out_data``,
       ``ring_out_valid``, ``scan_out[8]`` out
     - ``ring_clk``
     - 5000
     - 5000

The budgets assume a BUFx4_ASAP7_75t_R driving every input and 5 fF on every port, a clock
uncertainty of 28 ps for setup and 8 ps for hold, and derates of 0.95 and 1.05 on cells and wires
(0.90 and 1.10 on the SRAMs, whose models have a typical view only). Two port paths pass logic
before their register, and both fit their budgets. ``echo_tready`` drives the load enable of the
echo output register in the same cycle, and ``hist_tvalid`` and ``hist_tlast`` reach the
``hist_tready`` register through a few gates.

The timing views give these arcs at the boundary, at an input transition of 20 ps and a load of
5 fF. The setup and hold times count from the clock pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``hist_tdata[0]`` setup (ps)
     - ``hist_tdata[0]`` hold (ps)
     - ``echo_tdata[0]`` clock to output, max (ps)
     - ``echo_tdata[0]`` clock to output, min (ps)
   * - SS
     - 18.9
     - 54.6
     - 314.4
     - 289.0
   * - TT
     - -5.2
     - 53.9
     - 222.4
     - 207.9
   * - FF
     - -11.5
     - 54.5
     - 171.3
     - 161.9

Image bus
---------

The ambient-image bus crosses the block from the west edge to the east edge. ``img_out_data`` and
``img_out_valid`` equal ``img_in_data`` and ``img_in_valid`` three ``clk`` cycles earlier. The
three register stages have no reset, and each data stage loads only when the valid beside it is
high.

Inside the block the bus runs through its own band under the SRAM row, from y 28.1 to 44.6 um,
where the M6 straps stop. Its 257 pins on each edge lie at the same heights, bit 0 to the south
and ``img_in_valid`` and ``img_out_valid`` at the top. Even bits and the valid are on M4, odd bits
on M6. The M6 pins sit on every second M6 track, 0.128 um apart. The M4 pins are snapped to the
M4 tracks (0.048 um pitch), so they are 0.096 or 0.144 um apart. A neighbour on either side can
meet the pins with straight wires at the same heights.

Views
-----

``make views`` writes every view into ``build/views`` from the final layout. The GDS is the one
that the flow merges, copied unchanged.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use at the top
   * - ``vanderhoof_hpu.lef``
     - Abstract: outline, pins on their layers, supply straps, blockage
     - Floorplan and routing
   * - ``vanderhoof_hpu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of the functional mode, one per corner
     - Timing
   * - ``vanderhoof_hpu.v``
     - Netlist of the logic and SRAMs, without fill, taps or supply ports
     - Simulation and flat timing
   * - ``vanderhoof_hpu_physical.v``
     - Netlist of every cell, fill and taps included, with ``VDD`` and ``VSS``
     - LVS
   * - ``vanderhoof_hpu.spef``
     - Extracted parasitics of the logical netlist
     - Flat timing
   * - ``vanderhoof_hpu_func.sdc``, ``vanderhoof_hpu_shift.sdc``
     - Constraints of the functional and the shift mode as the layout tool holds them, one file each
     - Flat timing of the block and its port budgets in each mode
   * - ``vanderhoof_hpu_pins.txt``
     - Pin, direction, edge, layer and centre of every signal pin
     - Pin planning
   * - ``vanderhoof_hpu.gds``
     - Layout
     - GDS merge

Each timing view is written in a session that loads its own corner alone, because a model written
with several corners loaded carries the slow clock-to-output at every corner. The constraints are
read without their input driving cells, so that no driver's delay can enter the arcs. The arcs
carry no on-chip-variation derate, so the top's derate applies to them. The bounds between
``clk`` and ``ring_clk`` are left out of the models, which changes no arc because no port path
crosses between the clocks. The shift mode has no timing view.

The platform's extraction rules have one RC corner, so one SPEF serves all three corners. The
SDC names a register clock pin of the block as the reference of its port delays, so it can be
read only together with the block's netlist.

The views were checked as follows. ``make check-views`` repeats the checks of the abstract and
of the timing views on the views in ``build/views``. The others were made once, on the views that
this document describes.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Result
   * - Abstract
     - Pins, directions, uses and shapes compared with the final DEF, and the outline with its die
     - 820 pins equal, size equal
   * - Pin table
     - Edges against the interface document, image-bus heights on west and east
     - All edges as specified, all 257 heights equal
   * - Timing views
     - Read back at each corner, with the arcs above
     - FF clock to output below TT, TT below SS
   * - Logical netlist, SPEF, SDC
     - Timed together at SS and FF
     - Setup +29.7 ps at SS, hold +5.5 ps at FF, within 3 ps of the flow's own figures
   * - Physical netlist
     - Instance count against the DEF
     - 232,605 in both
   * - GDS
     - Top cell and extent
     - ``vanderhoof_hpu``, 177.336 x 90.72 um

Power
-----

In run 006 the sign-off measured 38.9 mW for the block at TT on the testbench's sustained
workload, of which the SRAMs drew 29.0 mW.
The SRAM figures rest on the power tables of the kit's SRAM models, which are estimates and were
not characterized from a layout. The SRAM share and the total must therefore be taken as
estimates too.

Leakage
-------

Timing is closed with LVT and SLVT cells where they are needed, and the leakage-recovery stage
then returns every cell to RVT that timing allows. In run 006 it returned 5,599 cells.

.. list-table::
   :header-rows: 1

   * - Figure at TT
     - Before recovery
     - After recovery
   * - SLVT, LVT, RVT share of 32,031 cells
     - 13.2%, 22.6%, 64.2%
     - 6.6%, 12.3%, 81.1%
   * - Standard-cell leakage
     - 57.0 uW
     - 41.6 uW
   * - With the SRAMs (644.5 uW, an estimate)
     - 701.5 uW
     - 686.1 uW

The cells left in SLVT and LVT lie on paths with less than 20 ps of setup slack at SS, or on the
clock network, which the stage does not touch. Leakage at SS is several times the TT figure.
