Vanderhoof-HPU integration
==========================

Vanderhoof-HPU is delivered to the SoC as one hard macro, ``vanderhoof_hpu``, which is placed
once. It is hardened flat in ASAP7 with its five SRAMs inside and is closed at a ``clk`` period of
941 ps. Its ports, registers and reset behaviour are specified in the Vanderhoof-HPU interface
document. This document gives what the SoC team needs to place, connect and time the macro.

Every figure comes from run 007, ``make signoff`` from a clean checkout, and from the views that
``make views`` writes from its final layout, unless another run is named. Sections Release 1.1,
Speed grade 2, Compact derivative and Zone range check give what those releases change.

Release 1.1
-----------

Release 1.1 is an ECO of the routed 1.0 database that adds the echo limit (Vanderhoof-HPU
interface, sections Echo output and Echo limit). For the integrator it changes three things:

* one ring register, ``ECHO_LIMIT`` at address 0x03, reset value 4;
* ``echo_tdata[58:57]`` carries 4 - L of the echo's histogram, and is zero at L = 4, where the
  echo stream is that of release 1.0 beat for beat;
* a zone sends at most L echoes, which the formatter sets to what it can buffer.

Ports, pins, pin order, outline, blockage, supply straps and port budgets do not change, and
the sign-off's frozen check holds the ports, pins, pin order, outline, placement and clock tree
against the 1.0 final layout. A macro placed for 1.0 therefore takes 1.1 in the same place with
the same top-level routes. Firmware that never writes ``ECHO_LIMIT`` sees no difference.

The views of release 1.1 come from the ECO's final layout, written by ``make eco1-views`` into
``build/eco1/views`` under the same file names as those of 1.0 (section Views). The netlists,
SPEF, timing views, scan-chain file and GDS differ from 1.0, and the abstract and pin file are
the same. These figures of 1.1 differ from those below, all from run 011 (run 010 gave the
same):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Placed cells
     - 31,807
     - 32,053
   * - Scan chains 0 to 7, chain 8
     - 785 to 786, 438
     - 787 to 788, 443
   * - Setup at SS, func and shift
     - +20.6 ps, +592.1 ps
     - +20.7 ps, +592.1 ps
   * - Hold at FF
     - +6.9 ps
     - +7.6 ps
   * - ``clk`` skew at SS and FF, on extraction
     - 18.7 ps, 12.0 ps
     - 20.6 ps, 13.3 ps
   * - Vt shares, SLVT, LVT, RVT
     - 6.7%, 11.9%, 81.3%
     - 6.8%, 11.8%, 81.3%
   * - Standard-cell leakage at TT
     - 46.9 uW
     - 47.33 uW
   * - Power at TT
     - 38.9 mW
     - 38.9 mW

Speed grade 2
-------------

Release 1.2, speed grade 2, is release 1.1 laid out again for a ``clk`` period of 888 ps
(1.125 GHz), for the SoC's variant at 33 frames/s. It drops into the slot of release 1.1: the
outline, every pin shape, the pin order, the blockage and the supply straps are those of 1.1.
The sign-off's frozen check holds the ports, pins, pin order and outline against the final DEF
of 1.1, and ``make grade2-views`` compares the grade's abstract with that of 1.1 pin by pin
(820 pins equal). Ports, registers, port delays in ps, the ring clock and the scan mode do not
change, so a top placed and routed for 1.1 takes grade 2 with no change of pins or routes.

What changes is the inside: a new synthesis, placement, clock tree and routing, so the netlists,
SPEF, timing views, scan-chain file, GDS and power figures are the grade's own. The top must
read the grade's Liberty views and time ``clk`` at 888 ps. ``make grade2-views`` writes them
into ``build/grade2/views`` under the same file names as those of 1.0 (section Views), from the
grade's final layout, and reads each back as for 1.0. These figures of grade 2 come from run
014, ``make signoff`` from a clean checkout, whose layout is that of run 013, byte for byte:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Speed grade 2
   * - ``clk`` period
     - 941 ps
     - 888 ps
   * - Placed cells
     - 32,053
     - 32,727
   * - Scan chains 0 to 7, chain 8
     - 787 to 788, 443
     - 787 to 788, 443
   * - Setup at SS, func and shift
     - +20.7 ps, +592.1 ps
     - +43.1 ps, +500.0 ps
   * - Hold at FF
     - +7.6 ps
     - +6.8 ps
   * - ``clk`` skew at SS and FF, on extraction
     - 20.6 ps, 13.3 ps
     - 24.8 ps, 14.3 ps
   * - Clock to output of ``img_out_data[0]`` at SS (timing view)
     - 445 ps
     - 373 ps
   * - Vt shares, SLVT, LVT, RVT
     - 6.8%, 11.8%, 81.3%
     - 7.1%, 14.3%, 78.6%
   * - Standard-cell leakage at TT
     - 47.33 uW
     - 49.93 uW
   * - Power at TT, of which SRAMs (views' own power plus the estimates)
     - 38.9 mW
     - 41.6 mW, 30.8 mW
   * - Static IR drop
     - 1.64%
     - 1.38%

The image bus's three stages are fenced in grade 2: stage 1 by the west pins, stage 2 at
mid-width, stage 3 by the east pins, so ``img_out_*`` leaves the third stage 8 um from the east
edge. The bus stays exactly three cycles from ``img_in_*`` to ``img_out_*``.

Compact derivative
------------------

Release 1.3, the compact derivative, is release 1.1 laid out again in a smaller outline for the
SoC's cost-down variant at 30 frames/s. Its ports, registers, clocks, modes and port delays are
those of release 1.1, and its ports lie on the same edges in the same order, but at new
positions. The top needs a new slot, and reads the derivative's own views, which ``make
compact-views`` writes into ``build/compact/views`` under the file names of section Views, from
the final layout, and reads back as for 1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative
   * - Outline
     - 160.380 x 80.190 um (12,860.87 um2), twice as wide as tall, origin at the south-west
       corner
   * - Standard-cell rows
     - 156.060 x 75.870 um, 2.16 um inside the west and east edges, 1.89 um above the south
       edge and 2.43 um below the north edge
   * - Signal pins
     - 818, on M4, M5 and M6 at the edges, in the groups, order and layers of section Pins
   * - ``hist_*``, north
     - x 45.708 to 58.380 um, 0.192 um apart
   * - ``img_in_*``, west, and ``img_out_*``, east
     - y 17.340 to 33.708 um, at the same heights on both edges, with the pitches of section
       Image bus
   * - ``echo_*``, south
     - x 3.180 to 18.924 um
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``scan_out``, south
     - x 77.868 to 81.900 um, ``clk`` at 80.172 um
   * - ``ring_*``, south
     - x 132.060 to 157.212 um
   * - Supply pins
     - ``VDD``, 14 straps, and ``VSS``, 15 straps, on M9, 1.6 um wide, from y 1.881 to
       77.769 um

The abstract of the derivative (``vanderhoof_hpu.lef``) gives every pin shape, and
``vanderhoof_hpu_pins.txt`` every pin's centre. A top that routed the bus of release 1.1 in a
straight band keeps that band 16.4 um tall, and the neighbours' bus pins must move to the new
heights. The IR drop of the derivative was judged with each M9 strap fed at y 15.1 and 65.1 um.
The mean ``clk`` insertion delay at the registers is 193.6 ps at SS and 110.0 ps at FF, on
extraction, and the port registers lie within 9.0 ps of the mean at SS.

These figures of the derivative come from run 016, beside those of release 1.1 (run 011):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Compact derivative
   * - Die
     - 179.280 x 89.640 um, 16,070.66 um2
     - 160.380 x 80.190 um, 12,860.87 um2
   * - Placed cells, of which spares
     - 32,053
     - 32,218, 326
   * - Scan chains 0 to 7, chain 8
     - 787 to 788, 443
     - 790 to 791, 446
   * - Setup at SS, func and shift
     - +20.7 ps, +592.1 ps
     - +24.5 ps, +544.5 ps
   * - Hold at FF
     - +7.6 ps
     - +9.3 ps
   * - ``clk`` skew at SS and FF, on extraction
     - 20.6 ps, 13.3 ps
     - 21.5 ps, 15.3 ps
   * - Vt shares without spares, SLVT, LVT, RVT
     - 6.8%, 11.8%, 81.3%
     - 5.5%, 12.7%, 81.7%
   * - Standard-cell leakage at TT
     - 47.33 uW
     - 34.64 uW
   * - Power at TT, of which SRAMs (views' own power plus the estimates)
     - 38.9 mW, 29.0 mW
     - 38.65 mW, 29.0 mW
   * - Static IR drop
     - 1.64%
     - 1.46%

Spare cells
~~~~~~~~~~~

The derivative carries 23 groups of spare cells on a 20 um grid and three spare flops in
``ring_clk`` by the ring node, for later fixes in metal alone. ``make compact-views`` writes
their list, ``vanderhoof_hpu_spares.txt``, beside the other views, from the final layout: one
line for each of the 326 cells with its name, cell, place (x and y of its origin in um) and
orientation, and for each of the 26 flops its clock net, its clock and its scan chain. A group
is named ``spare_gNN_`` and holds ``inv_0``, ``inv_1`` (INVx1), ``buf_0``, ``buf_1`` (BUFx2),
``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``aoi22``, ``oai22``, ``xor2`` (the x1 cells),
``flop`` (SDFHx1) and two tie-low cells, ``tie_gates`` and ``tie_flop``, all RVT.

A fix that takes a spare gate cuts its input from the group's tie net and wires its pins. A fix
that takes a spare flop rewires only its D and its load. Its clock pin is already on an ungated
leaf of its clock, and it stays in full scan in its chain with SE on ``scan_en``, so neither a
clock route nor a scan change is needed. The flop's output QN drives the next flop's scan
input, and a functional load joins that net. The gates are dont_touch and the flops are not.

Zone range check
----------------

Release 1.4 is the compact derivative with the zone range check, made in metal alone on its
final layout with its spare cells. For the integrator it changes two things, both in the
Vanderhoof-HPU interface document (sections Framing errors and Zone range check):

* a header with ``hist_tlast`` low and a zone index of 61,440 or more is dropped and counted as
  a framing error, with its beats discarded up to the next ``hist_tlast``;
* ``ID[7:0]``, the revision, reads 0x02 (0x01 in releases 1.0 to 1.3).

It drops into the slot of release 1.3. The outline, every pin shape, the pin order, the
blockage and the supply straps are those of the compact derivative, and the sign-off's frozen
check holds the ports, pins, pin order, outline, placement, base layers and clock tree against
the derivative's final DEF. ``make eco2-views`` writes the views into ``build/eco2/views`` under
the file names of section Views and reads them back as for 1.0. The abstract is written again
from the ECO's final layout and compared with that of the compact derivative: its 820 pins,
their shapes and the obstructions are the same (run 018), and only the order of the entries
differs, since the supply pins come first. A top placed and routed for release 1.3 therefore takes 1.4 with
no change of pins or routes. The netlists, SPEF, timing views and GDS are the ECO's own. The
``clk`` tree is that of release 1.3, with a mean insertion delay of 193.6 ps at SS and 110.0 ps
at FF on extraction, and the port registers lie within 8.9 ps of the mean at SS. The scan chains
keep their flops, order and lengths.

The patch is wired in metal alone, so a mask set for release 1.4 needs new masks only for the
layers that its wiring uses. No cell is added, removed, moved or resized, and fill is untouched.

.. list-table::
   :header-rows: 1

   * - Layers
     - Release 1.4 against release 1.3
   * - Base layers (every cell and its place, fill included)
     - Held, checked by the sign-off's ``frozen`` item
   * - M1, V1, M2, V2, M3, V3, M4, V4, M5
     - Changed by the patch's wiring (44 nets), M1 only by the enclosures of new V1 vias
   * - V5, M6, V6, M7, V7, M8, V8, M9, V9
     - Held, checked by the sign-off's ``frozen`` item

Spares after the fix
~~~~~~~~~~~~~~~~~~~~

``make eco2-views`` writes the spare list, ``vanderhoof_hpu_spares.txt``, again from the ECO's
final layout, with the line format of section Spare cells. Each of the 18 spares that the
patch took has ``taken:`` at the end of its line, then its function, its input nets and its
output net. The other 308 cells, tie cells included, remain for a later fix:

.. list-table::
   :header-rows: 1

   * - Groups
     - Left
   * - ``spare_g00`` to ``spare_g05``, ``spare_g08`` to ``spare_g15``, ``spare_g17`` to
       ``spare_g19``, ``spare_g21``, ``spare_g22``
     - Whole, 14 cells each
   * - ``spare_g06``, ``spare_g07`` (by the ring node)
     - All but the XOR2, 13 cells each
   * - ``spare_g16`` (histogram channel, y 51.8 um)
     - Both buffers, the AOI22, the XOR2, the flop and both tie cells
   * - ``spare_g20`` (histogram channel, y 71.8 um)
     - Both buffers, the XOR2 and both tie cells
   * - ``spare_ring_flop_0`` to ``_2``, ``spare_ring_tie``
     - All four

Without the tie cells, 236 gates and 25 flops are left: 46 BUF, 42 INV, 42 NAND2, 42 NOR2, 22
AOI22, 21 OAI22 and 21 XOR2, 22 flops in ``clk`` and 3 in ``ring_clk``. The flop that the patch
took, ``spare_g20_flop``, now holds the range bit and stays on chain 3 with its clock leaf and
scan enable. Its QN drives the next scan input and the patch's gates.

12-tap derivative
-----------------

Release 1.5, the 12-tap derivative, has the function of release 1.4 with 12 coefficients of 16
bits, a template of 192 bits, laid out anew from its own synthesis at 941 ps in a larger outline
with five equal SRAM macros. Its ports, clocks, modes and port delays are those of release 1.4,
and its ports lie on the same edges in the same order, but at new positions, and the outline is
new, so the top needs a new slot. ``make taps12-views`` writes its views into
``build/taps12/views`` under the file names of section Views, from the final layout, and reads
them back as for 1.0: the abstract ``vanderhoof_hpu.lef``, Liberty at SS, TT and FF, the logical
and physical netlists, the SPEF, the SDC of ``func`` and ``shift``, the pin list, the scan chains,
the GDS and the spare list. The figures of this section come from run 022, whose final layout
``make signoff`` rebuilt in run 023 with the same figures.

.. list-table::
   :header-rows: 1

   * - Item
     - 12-tap derivative
   * - Outline
     - 194.400 x 97.200 um (18,895.68 um2), twice as wide as tall, origin at the south-west
       corner; the specification's goal is at most 18,990 um2
   * - Standard-cell rows
     - 190.080 x 92.880 um, 2.16 um inside every edge
   * - Macros
     - Five fakeram_256x64 in a row along the north edge, packed to the west: bank 0 (MY), bank 1,
       bank 2 (MY), bank 3 and the template store ``u_sequencer.wide.u_template.u_ram`` (MY),
       each 2 um of halo; no ``fakeram7_128x64``
   * - Signal pins
     - 818, on M4, M5 and M6 at the edges, in the groups, order and layers of section Pins
   * - ``hist_*``, north
     - x 45.708 to 58.380 um, 0.192 um apart
   * - ``img_in_*``, west, and ``img_out_*``, east
     - y 34.620 to 50.988 um, at the same heights on both edges, with the pitches of section
       Image bus
   * - ``echo_*``, south
     - x 3.180 to 18.924 um
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``scan_out``, south
     - x 94.908 to 98.940 um, ``clk`` at 97.212 um
   * - ``ring_*``, south
     - x 166.092 to 191.244 um
   * - Supply pins
     - ``VDD``, 18 straps, and ``VSS``, 18 straps, on M9, 1.6 um wide, from y 2.151 to 95.049 um

The bus band moves up to y 34.6 to 51.0 um, so a top that routed the bus of release 1.4 in a
straight band keeps its height of 16.4 um, and the neighbours' bus pins must move to the new
heights. The IR drop was judged with each M9 strap fed at y 23.6 and 73.6 um. The mean ``clk``
insertion delay at the registers is 222.1 ps at SS and 127.2 ps at FF on extraction, and the
port registers lie within -5.1 to +12.5 ps of the mean at SS; ``ring_clk``'s is 122.7 ps at SS.

What firmware sees differs from release 1.4 in the items below, each given in the Vanderhoof-HPU
interface document (section 12-tap derivative):

* ``ID`` reads {0x48, 0x0C, ``NODE_ID``, 0x03}, and the revision byte gives the template
  format: 0x01 and 0x02 have 128-bit templates, 0x03 has 192-bit templates, and the coefficient
  width is W = min(16, floor(template bits / ``TAPS``)), 16 here. Firmware packs each template by
  the revision that it reads.
* ``TEMPLATE_DATA4`` and ``TEMPLATE_DATA5`` stage template bits 159:128 and 191:160 at 0x0B and
  0x0C; the four registers of release 1.4 keep their addresses.
* The core writes a template as three words of the template store, at 4t, 4t+1 and 4t+2. A write
  does not begin from the cycle that decides a histogram's start to step 2, and a start waits
  while a write is in its three cycles, so a template write delays at most one start, by at most
  three cycles. A histogram takes 520 cycles without template writes.
* After a core reset a pending template is written at ``clk`` edges 7, 8 and 9 and acknowledged
  at edge 11, 10,351 ps after edge 0, so ``STATUS`` reads the crossing idle from the seventh or
  eighth ``ring_clk`` edge, one later than in release 1.4.
* The amplitude is 36 bits, ``echo_tdata[35:0]``, with bits 39:36 of the field zero.

Power at TT is 42.10 mW on the sign-off's workload, of which the five SRAMs take 29.97 mW: the
views' own power of the SRAMs plus the sign-off's estimate of 3 mW for each macro, 15 mW in all,
which the SRAM models do not state themselves. The standard cells leak 73.99 uW at TT before
leakage recovery and 59.75 uW after it (release 1.4: 50.40 and 34.64 uW), and the leakage in the
sign-off's power, SRAM estimates included, is 0.715 mW.

These figures of the derivative come from run 022, beside those of release 1.4 (run 019):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - 12-tap derivative
   * - Die
     - 160.380 x 80.190 um, 12,860.87 um2
     - 194.400 x 97.200 um, 18,895.68 um2
   * - Macros
     - four fakeram_256x64, one fakeram7_128x64
     - five fakeram_256x64
   * - Cells at synthesis, placed at the end, of which spares
     - 28,380, 32,218, 326
     - 35,204, 39,933, 494
   * - Scan chains 0 to 7, chain 8
     - 790 to 791, 446
     - 893 to 894, 574
   * - Setup at SS, ``func`` and ``shift``
     - +22.6 ps, +544.5 ps
     - +23.9 ps, +535.8 ps
   * - Hold at FF
     - +9.3 ps
     - +12.5 ps
   * - ``clk`` skew at SS and FF, on extraction
     - 21.5 ps, 15.3 ps
     - 21.4 ps, 16.1 ps
   * - Vt shares without spares, SLVT, LVT, RVT
     - 5.5%, 12.7%, 81.7%
     - 7.8%, 13.0%, 79.2%
   * - Standard-cell leakage at TT, after recovery
     - 34.64 uW
     - 59.75 uW
   * - Power at TT, of which SRAMs (views' own power plus the estimates)
     - 38.65 mW, 28.98 mW
     - 42.10 mW, 29.97 mW
   * - Static IR drop
     - 1.46%
     - 1.46%

Spares of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries 35 groups of spare cells on a 20 um grid and three spare flops in
``ring_clk`` by the ring node, at (170.9, 11.1) um, for later fixes in metal alone. ``make
taps12-views`` writes their list, ``vanderhoof_hpu_spares.txt``, from the final layout, in the
line format of section Spare cells: 494 cells, 35 groups of the 14 cells of that section, all
RVT, and the 38 flops with their clock net, clock and scan chain. The rules of section Spare cells
hold: a gate is taken by cutting its input from the group's tie net, a flop by rewiring its D and
its load, and its clock and scan stay as they are.

Low-power derivative
--------------------

Release 1.6, the low-power derivative, is release 1.5 with each SRAM's clock gated by its chip
enable, laid out again from its own synthesis in release 1.5's slot. Its outline, pins, pin order,
ports, supply straps, macro places and orientations, clocks, modes and port delays are those of
release 1.5 in the tables of section 12-tap derivative, so the top places it in release 1.5's slot
with the same routes to its pins. What firmware sees does not change: ``ID`` reads revision 0x03,
and the registers, latencies and the 520 cycles of a histogram are release 1.5's. ``make
lowpower-views`` writes its views into ``build/lowpower/views`` under the file names of section
Views, from the final layout, and reads them back as for 1.0. Its abstract's outline and pins equal
release 1.5's, which the sign-off's frozen check confirms against release 1.5's final DEF. The
figures of this section come from run 024.

Each SRAM's clock now comes from a clock gate beside its clock pin, ``clock_gate`` in the
``sram_256x64`` wrapper (``u_input.g_bank[0..3].u_bank.u_clock_gate.u_icg`` and
``u_sequencer.wide.u_template.u_clock_gate.u_icg``), through a BUFx12f leaf buffer,
``sram_clock_buffer_0`` to ``_4``. The gate opens in a cycle whose chip enable is high and in every
cycle with ``scan_en`` high, so an SRAM sees a clock edge only when it is read or written, or in
shift. Its read data holds between accesses, and no logic reads it there. Each SRAM clock arrives
+6.0 to +13.0 ps after the mean of the registers that feed it at SS and -2.7 to +2.8 ps at FF, on
extraction, within the bound of 25 ps, and the clock pins see edges of 26.0 to 27.6 ps at SS. The
mean ``clk`` insertion delay at the registers is 200.8 ps at SS and 115.1 ps at FF (release 1.5:
222.1 and 127.2 ps), and the port registers lie within -8.0 to +11.1 ps of the mean at SS. The
ring node has no region of its own in this layout, and its registers still lie by the ring pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Low-power derivative
   * - Die, pins, macros
     - 194.400 x 97.200 um, 18,895.68 um2; 818 signal pins; five fakeram_256x64
     - the same
   * - Cells at synthesis, placed at the end, of which spares
     - 35,204, 39,933, 494
     - 35,227, 39,762, 494
   * - Setup at SS, ``func`` and ``shift``
     - +23.9 ps, +535.8 ps
     - +24.2 ps, +536.8 ps
   * - Setup at TT and FF, ``func``
     - +251.0 ps, +323.1 ps
     - +217.9 ps, +305.5 ps
   * - Hold at SS, TT and FF, both modes
     - +30.0, +20.0, +12.5 ps
     - +30.6, +20.0, +10.9 ps
   * - ``clk`` skew at SS and FF, with the SRAM clock pins, on extraction
     - 21.4 ps, 16.1 ps
     - 35.9 ps, 18.2 ps
   * - Vt shares without spares, SLVT, LVT, RVT
     - 7.8%, 13.0%, 79.2%
     - 7.3%, 12.1%, 80.5%
   * - Standard-cell leakage at TT, before and after recovery
     - 73.99, 59.75 uW
     - 63.21, 49.00 uW
   * - Power at TT, of which SRAMs (views' own power plus the estimates)
     - 42.10 mW, 29.97 mW
     - 29.28 mW, 17.86 mW
   * - Static IR drop
     - 1.46%
     - 0.80%

The power is the sign-off's on its sustained workload, in which each bank is accessed in 19.1% of
the cycles and the template store in 0.56%. Of the SRAMs' 17.86 mW, 15 mW are the sign-off's
estimates of 3 mW for each macro, which it adds to the views' own power and which no design change
moves, and 2.86 mW are the views' own, mostly their clock-edge charge. A workload that reads or
writes the SRAMs more often draws more, about 2.86 mW for each SRAM clocked in every cycle. The
input port paths from ``echo_tready`` have 33 ps less setup slack at TT than in release 1.5,
because the smaller tree clocks their registers earlier, and keep +217.9 ps.

Crossing repair
---------------

Releases 1.7 and 1.8 are release 1.6 with the two crossings from the ring node mended across a
core reset, in metal alone on release 1.6's final layout; release 1.8 also takes a standing
configuration request again after a core reset, and takes release 1.7's place in configuration
``vanderhoof_hpu_eco3``. Their outline, pins, pin order, ports, supply straps, macro places,
placement, clock tree, clocks, modes and port delays are release 1.6's, and every shape from V5 up
is unchanged, which the sign-off's frozen check confirms against release 1.6's final DEF; the top
takes either in release 1.6's slot with the same routes to its pins. ``make eco3-views`` writes
release 1.8's views into ``build/eco3/views``, and its abstract's pins and size equal release
1.6's. ``ID`` reads revision 0x03 as in release 1.6, so firmware cannot tell the three apart by
``ID``.

What firmware sees (document Vanderhoof-HPU interface, sections Configuration, Templates, Template
crossing across a core reset and Crossing repair): each crossing is acknowledged once across a core
reset, so ``STATUS`` bits 0 and 1, once they read clear, stay clear until the next accepted write to
their crossing, or for bit 0 the next core reset, and a ``TEMPLATE_WRITE`` accepted during a core
reset is written whole. After a core reset that came just after the core took a configuration
transfer, release 1.8's core takes that transfer again under the same acknowledge if the node's
request still stands four cycles of ``clk`` after the release, and ``hist_tready`` rises within 35
cycles of ``clk``; if the node ends the transfer during the reset or within four cycles of ``clk``
after its release, the copy follows it and ``hist_tready`` rises up to 39 cycles after the
release, a miss of release 1.8 (section Clocks and resets). Release 1.7 waits for
the copy after every such reset, up to 64 cycles. Release 1.8 takes seven of the 494 spare cells, in
groups 7, 8 and 18 beside the ring node, and 487 stay tied; its 22 nets are routed on M2 to M5. The
figures of the table in section Low-power derivative hold unchanged (run 028) but setup at FF,
+304.4 ps against +305.5 ps, and the changed paths keep at least +128.5 ps of setup at SS and +42.3
ps of hold at FF.

Macro
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 179.280 x 89.640 um (16,070.66 um2), twice as wide as tall, origin at the south-west corner
   * - Standard-cell rows
     - 174.960 x 85.320 um, 2.16 um inside the west and east edges, 3.24 um above the south edge
       and 1.08 um below the north edge
   * - Contents
     - 31,807 cells and 5 SRAMs, with fill and tap cells
   * - Routing blockage
     - The whole outline, M1 to M9
   * - Signal pins
     - 818, on M4, M5 and M6 at the edges
   * - Supply pins
     - ``VDD``, 16 straps, and ``VSS``, 17 straps, on M9

The views are given for the macro in its own orientation (R0), which is the orientation in which
it must be placed, so that the image-bus pins face their neighbours to the west and east. The
top can't route over the block on any metal layer, because the abstract blocks M1 to M9 over
the outline. No keep-out is needed beyond the outline: every pin is on the die edge, and the
top's wires meet it there on the pin's own layer.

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
     - x 87.324 to 91.356, ``clk`` at 89.628
     - 0.192
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - South
     - M5
     - x 150.972 to 176.124
     - 0.192

The histogram pins sit over the 16.9 um channel between SRAM banks 1 and 2, the echo pins at the
south-west corner and the register-ring pins at the south-east corner.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are brought out as straps on M9,
1.6 um wide, which run from y 3.231 to 88.569 um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Strap centres, x (um)
     - Count
   * - ``VDD``
     - 7.76 + 10.8 k, k = 0 to 15
     - 16
   * - ``VSS``
     - 4.16 + 10.8 k, k = 0 to 16
     - 17

The top must connect every strap. Because M9 is blocked elsewhere over the macro, the top's own
M9 straps must lie on the block's straps with the same centre and width, or reach them from the
pad layer. Inside the block, the grid has M1 and M2 rails, M5 straps every 5.4 um (2.7 um over
the SRAMs), M6 straps outside the image-bus band, M7 only where vias to M8 land, and M8 and M9
straps every 10.8 um.

The static IR drop was judged with each strap fed at two points, at y 20.9 and 70.9 um (32
points on ``VDD`` and 34 on ``VSS``), which stand in for the SoC's bumps. The drop was 1.64%
(11.5 mV, on ``VSS``) in run 007. The drop of the top's grid from the bumps to these points
comes on top, and the top must repeat the analysis with its real bump positions.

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

The clock trees are inside the block, so the top drives each clock pin as one load, with the
capacitance that the timing views give. The top's clock tree must balance its port registers
against the block's insertion delay below, which ``check-skew`` measured on the final layout at
the registers that the ports reach. The timer counts the insertion delay into the
clock-to-output arcs only while the top's clocks are propagated. With ideal clocks, before the
top's tree is built, the outputs appear about 200 ps early at SS.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, mean (ps)
     - ``clk`` port registers about the mean (ps)
     - ``ring_clk`` insertion, mean (ps)
     - ``clk`` and ``ring_clk`` pin capacitance (fF)
   * - SS, 0.63 V, 100 C
     - 217.6
     - -4.6 to +9.9
     - 134.3
     - 6.13 and 6.34
   * - TT, 0.70 V, 25 C
     -
     -
     -
     - 6.31 and 6.52
   * - FF, 0.77 V, 0 C
     - 124.6
     - -4.0 to +8.1
     - 74.9
     - 6.59 and 6.79

The skew check times SS and FF only, on wires estimated from the placement, so the TT row gives
only the views' capacitance.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each reaches only the clear of its
reset synchronizer, within 941 ps of the pin, and has no hold requirement. The core
must see at least 4 rising edges of ``clk`` while ``rst_n`` is low, and the ring node 3 of
``ring_clk`` while ``ring_rst_n`` is low. The two resets may be released in either order. After
a core reset alone, ``hist_tready`` rises 7 to 35 cycles of ``clk`` after the release, by the
reset's width and the phase of ``ring_clk``. A miss of release 1.8: after a core reset during
which, or within four cycles of ``clk`` after whose release, the ring node ends a configuration
transfer that the core took before the reset, it rises up to 39 cycles after the release, as the
copy then follows that transfer (resets of 14 to 30 edges in the measurement). The core's
registers leave reset some cycles after the release and see the node's request through a
two-stage synchronizer, so a request that falls within four cycles after the release reaches
them as if it had fallen during the reset. Release 1.7
misses it further: up to 64 cycles after any core reset that came just after the core took a
configuration transfer. After both resets it rises at most 68 cycles after the later release. In functional use ``test_mode`` and ``scan_en`` must
be held at 0.

Port budgets
------------

The block was closed in two modes. In the functional mode (``func``) it was closed with the
external delays below, all in ps. They count from the mean arrival of the port's clock at the
block's own registers, and the minimum delays are 0. The top gets the external delay for its
side of each port path, and the block uses the rest of the period.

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

In the shift mode (``shift``) both clocks run at 10 ns, ``test_mode`` is held at 1, and every
input and output has an external delay of 0 to 5,000 ps against its chain's clock, ``clk`` for
chains 0 to 7 and the core ports and ``ring_clk`` for chain 8 and the ring ports. ``scan_en``
is timed against ``clk`` and reaches the ring chain within one shift period.

The budgets of both modes assume a BUFx4_ASAP7_75t_R driving every input and 5 fF on every port, a clock
uncertainty of 28 ps for setup and 8 ps for hold, and derates of 0.95 and 1.05 on cells and wires
(0.90 and 1.10 on the SRAMs, whose models have a typical view only). Two port paths pass logic
before their register, and both fit their budgets. ``echo_tready`` drives the load enable of the
echo output register in the same cycle, and ``hist_tvalid`` and ``hist_tlast`` reach the
``hist_tready`` register through a few gates.

The timing views give these arcs at the boundary, at an input transition of 20 ps and a load of
5 fF, as the top's timer reports them with the block's clock uncertainty (28 ps for setup, 8 ps
for hold) and derates applied. The setup and hold times count from the clock pin. ``check-views`` compares each with the block's own timing at the same corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``hist_tdata[0]`` setup (ps)
     - ``hist_tdata[0]`` hold (ps)
     - ``echo_tdata[0]`` clock to output, max (ps)
     - ``echo_tdata[0]`` clock to output, min (ps)
     - ``img_out_data[0]`` clock to output, max (ps)
   * - SS
     - 49.9
     - 57.2
     - 363.0
     - 296.9
     - 445.3
   * - TT
     - 24.6
     - 58.1
     - 251.3
     - 209.5
     - 313.9
   * - FF
     - 16.8
     - 57.9
     - 190.1
     - 160.5
     - 237.8

Scan
----

The block has nine scan chains, each from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 7 hold
785 or 786 flops each and shift on ``clk``, and chain 8 holds the 438 flops of the ring node and
shifts on ``ring_clk``. Every scan flop is an SDFH, whose only output is inverted, so a chain
inverts the data once for each flop and each inverter on its path. The chains were stitched by
location, so their order follows the placement. ``make views`` writes the order of every chain
from ``scan_in`` to ``scan_out``, with its length and its number of inversions, into
``vanderhoof_hpu_scan_chains.txt``.

To shift, ``test_mode`` and ``scan_en`` are held at 1 and both clocks run at up to 100 MHz.
``test_mode`` makes the resets follow their pins and lets ``scan_en`` open every clock gate. For
capture, ``scan_en`` falls to 0 with ``test_mode`` still at 1. The scan-shift simulation of the
final netlist shifts 64 bits through every chain and compares them at ``scan_out``.

SRAM views
----------

The five SRAMs are the kit's fakeram macros, four ``fakeram_256x64`` histogram banks and one
``fakeram7_128x64`` template store. Their Liberty views have one typical corner only, and the
kit has no layout for them. The block therefore carries these estimates:

* Paths into and out of the SRAMs were timed with the typical view at every corner, with a
  derate of 0.90 and 1.10 on the SRAM cells in place of the 0.95 and 1.05 of the other cells.
* Their power is the sum of the power that their Liberty views give and the specification's
  estimates of 3.0 mW for each bank and 2.0 mW for the template store, because the sign-off adds
  the estimates to the views' own figure. The SRAM share of the block's power is therefore about
  twice the 14 mW of the estimates, and the block's static IR drop carries the same sum.
* The GDS holds the SRAMs as their LEF outlines and pins only, and DRC and LVS take them as
  black boxes.

Views of the real memories must replace these at the top, and the block's SRAM paths, power and
IR drop must then be judged again.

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
   * - ``vanderhoof_hpu_scan_chains.txt``
     - Order of the flops of each scan chain, from ``scan_in`` to ``scan_out``
     - Test pattern generation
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

``make check-views`` reads every view back, and ``make signoff`` runs it after the sign-off
command together with ``check-views-case``, in which each check must fail on a view spoiled on
purpose.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Result in run 007
   * - Abstract
     - Outline against the die and the goal on its area, and every pin's direction, use, edge,
       layer and shapes against the final DEF
     - 820 pins equal, outline 179.280 x 89.640 um
   * - Timing views
     - At each corner in a session of its own, the clock to output, setup and hold of ten ports
       timed on the final netlist and SPEF and then on the view, within 2 ps, and falling from SS
       to FF
     - Largest difference 0.40 ps
   * - SDC of each mode
     - Read on the logical netlist, with no warning or error
     - Both modes read, clocks ``clk`` and ``ring_clk``
   * - Scan chains
     - Traced in the final netlist; the scan-shift simulation shifts through the same chains
     - 9 chains, 6,734 flops

Power
-----

The sign-off measured 38.9 mW for the block at TT on the testbench's sustained workload in run
007, of which the SRAMs drew 29.0 mW and the clock network 3.4 mW. The SRAM figure is the power
that the kit's SRAM views give plus the 14 mW of the specification's estimates, which the
sign-off adds to it, so it is about twice the estimates alone. The SRAM share, the total and the
IR drop that they feed are estimates.

Leakage
-------

Timing is closed with LVT and SLVT cells where they are needed, and the leakage-recovery stage
then returns every cell to RVT that timing allows. In run 007 it returned 5,359 cells. The shares
count the placed standard cells without fill and taps, and the clock network is the tree's
buffers and the clock gates, which the stage does not touch.

.. list-table::
   :header-rows: 1

   * - Figure at TT
     - Before recovery
     - After recovery
   * - SLVT, LVT, RVT share of 31,807 cells
     - 12.1%, 23.4%, 64.5%
     - 6.7%, 11.9%, 81.3%
   * - Standard-cell leakage
     - 58.7 uW
     - 46.9 uW
   * - Of which the clock network (761 cells)
     - 15.2 uW
     - 15.2 uW
   * - SRAMs, an estimate
     - 644.5 uW
     - 644.5 uW

The cells left in SLVT and LVT lie on paths with less than 20 ps of setup slack at SS, or on the
clock network. Leakage at SS is several times the TT figure.

What the top must check again
-----------------------------

* Timing of every port path with the top's clock tree built and propagated, at each corner with
  that corner's view loaded alone, or flat with the block's netlist and SPEF.
* Hold on the port paths at FF. The block closed with +6.9 ps of hold slack inside, and flat
  timing at a top has read a few ps worse than the block alone.
* The IR drop from the real bumps, through the top's grid, onto the 33 M9 straps.
* DRC and LVS of the merged GDS with the real SRAM layouts in place of the black boxes.
* SRAM timing and power with characterized views at every corner.
* For the low-power derivative, the SRAM clocks' arrival against their registers with the top's
  clock tree and the SRAMs' characterized views, since hold at the SRAM inputs follows it, and
  the SRAM power on the SoC's own workload, since the gated clocks make it follow the access rate.
* The shift mode against the tester's timing, and pattern generation with the scan-chain file.
