Vanderhoof-HPU plan
===================

Vanderhoof-HPU is the pile-up-corrected histogram peak extractor of an automotive flash-lidar SoC.
It serves a 240 x 256-zone SPAD sensor at 30 frames/s, which is 1.84M histograms/s. The SoC has
one instance. The block is hardened flat in ASAP7 as one level, ``vanderhoof_hpu``, at a core
clock of 941 ps (1.0625 GHz), and has five SRAM macros. Its ports, registers and reset behaviour
are given in the Vanderhoof-HPU interface document. This plan is the specification of the
function, the pipeline, the floorplan and the clocking.

Function
--------

A histogram has 1,024 bins of 16-bit photon counts, taken over a number of laser shots (shots).
The block processes it in five steps:

#. The pile-up corrector divides each bin by the shots that were still live at that bin, which
   corrects the dead-time loss of a first-photon SPAD pixel.
#. The matched filter correlates the corrected histogram with a pulse template of ``TAPS``
   coefficients chosen by the header.
#. The background estimator sums the filter output and forms a threshold from its mean, a gain
   and an offset.
#. The peak search keeps the four strongest local maxima of the filter output.
#. The finalizer drops the peaks at or below the threshold and refines each of the others with
   a three-point parabolic interpolation.

The dead-time correction follows the computational pile-up correction of the thesis on SPAD
direct time-of-flight evaluation under ambient light (sections 2.5.2 Pile-Up and 5.5
Computational Pile-Up Correction). The correlation filter is the matched filter of the same
thesis (section 5.2.2 Matched Filter), and the sub-bin interpolation its section 5.1.2
Interpolation. The bin-to-distance relation is the time-of-flight principle of both references
(the thesis, section 2.1 Time of Flight Measurement Principle, equation 2.1, and "Modular
time-of-flight image sensor for light detection and ranging", chapter 3 LiDAR operation and
modeling).

Formats
-------

Every result below is bit-exact against the reference model (``model/``). In the formulas,
c[i] is the count of bin i, i = 0 to 1023, and all divisions are of non-negative integers unless
a sign is stated.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - Earlier counts
     - S[i] = c[0] + ... + c[i-1], S[0] = 0
     - 26 bits
   * - Live shots
     - D[i] = shots - S[i], signed
     - 27 bits
   * - Corrected bin
     - x[i] = 0 if D[i] <= 0, else 0xFFFF if c[i] >= D[i], else floor(c[i] x 2^16 / D[i])
     - 16 bits
   * - Coefficient
     - h[k], k = 0 to TAPS-1, unsigned, W = min(16, floor(128/TAPS)) bits
     - W bits
   * - Filter output
     - y[n] = sum over k of h[k] x[n+k-C], with C = floor((TAPS-1)/2) and x = 0 outside 0 to 1023
     - A = 16 + W + ceil(log2 TAPS), 35 at 8 taps
   * - Background sum
     - B = y[0] + ... + y[1023]
     - A + 10 bits
   * - Threshold
     - T = floor(B x gain / 2^14) + offset, gain unsigned 4.4 (8 bits), offset 32 bits
     - A + 5 bits
   * - Peak
     - n in 1 to 1022 with y[n] > y[n-1] and y[n] >= y[n+1]
     -
   * - Sub-bin offset
     - o = trunc(32 (y[n+1] - y[n-1]) / (2y[n] - y[n-1] - y[n+1])), clamped to -32 to +32
     - 7 bits, signed

The mean of the filter output is B/1024, so the threshold is the mean times the gain, truncated
once, plus the offset. The zero rule of the corrected bin comes before the saturation rule,
because D[i] <= 0 also satisfies c[i] >= D[i]. For a peak the denominator of o is positive and
``|y[n+1] - y[n-1]|`` never exceeds it, so the clamp only guards the format. trunc rounds toward zero.

The four strongest peaks are kept, ranked by y[n]. On equal y[n] the earlier bin ranks first. A
kept peak with y[n] > T becomes an echo, strongest first. Of these, the first L are sent, with L
the echo limit that the histogram sampled at its start (1 to 4, section Release 1.1). The
distance of an echo is d = c0/2 x (n + o/64) x t_bin, where t_bin is the sensor's bin width.

Sizing
------

The tap count moves the size most, and ``TAPS`` may lie between 6 and 12. Throughput does not
depend on it. Trial synthesis of the matched filter alone at the slow corner gave these counts,
with registers kept:

.. list-table::
   :header-rows: 1

   * - TAPS
     - Coefficient bits W
     - Filter cells
     - Filter registers
   * - 6
     - 16
     - 10,304
     - 1,176
   * - 8
     - 16
     - 13,419
     - 1,448
   * - 10
     - 12
     - 13,160
     - 1,553
   * - 12
     - 10
     - 13,403
     - 1,617

Beyond 8 taps the coefficients narrow as the taps grow (128 template bits are shared among
them), so the filter stops growing. The whole design at 8 taps synthesizes to 28,397 cells with
6,729 registers, places as 30,568 standard cells (run 001) and ends with 31,807 after the
clock tree, hold repair and routing (run 007). No tap count in the allowed
range comes near the estimate of 50,000 placed cells, because the 8-tap filter is already the
largest. ``TAPS`` therefore stays at the planned 8, and the design is neither padded
nor cut to meet the estimate.

Pipeline
--------

The datapath runs at two bins a cycle and never stalls inside a histogram. A histogram takes 512
cycles, and a gap of G = 8 cycles between histograms flushes the filter window, so the
sustained rate is one histogram per 520 cycles against the required 544. Backpressure acts only
where a histogram starts.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input buffer
     - ``hpu_input``
     - Takes beats at one a cycle and writes the bins of each histogram into one of four 256 x 64
       banks (FREE, FILLING, FULL, BUSY), one bin beat per address. The header is kept per bank.
       A framing error drops the histogram and releases its bank.
   * - Read sequencer
     - ``hpu_sequencer``
     - Starts the oldest FULL bank once four echo FIFO entries can be reserved and the gap since
       the last pair has passed. It samples gain and offset, reads the template (two words,
       addresses 2t and 2t+1), then one bank word every two cycles, and sends the bin pairs with
       first and last tags. It owns the template memory and fits template writes between its
       own reads. The bank is released after its last read.
   * - Pile-up corrector
     - ``hpu_pileup``
     - Keeps S in a one-cycle loop: S + c0 + c1 on every valid pair, 0 on the last pair, held
       when no pair is valid. Two division lanes, lane 0 by shots - S and lane 1 by
       shots - S - c0, each a 16-step restoring division pipelined two steps a stage, outside
       the loop.
   * - Matched filter
     - ``hpu_filter``
     - Two outputs a cycle from 2 x TAPS multipliers and exact adder trees. The coefficients of a
       histogram are loaded with its first pair and copied per lane. Bins outside the histogram
       read as zero.
   * - Background and threshold
     - ``hpu_background``
     - Sums the 1,024 filter outputs and computes T at the last pair.
   * - Peak search
     - ``hpu_peak``
     - Finds the local maxima, at most one a cycle, and keeps the four largest with their
       neighbours in a one-cycle sorted insert. At the last pair it passes the list to the
       finalizer and clears for the next histogram.
   * - Finalizer
     - ``hpu_finalize``
     - Drops peaks at or below T, computes o in one shared sequential divider, and writes the
       echoes, strongest first, to the 8-entry echo FIFO. It returns the unused reservations.
   * - Echo FIFO and port
     - ``hpu_echo_fifo``
     - Eight entries and the output register, loaded when ``echo_tvalid`` is low or
       ``echo_tready`` is high.
   * - Pass-through
     - ``hpu_passthrough``
     - Three register stages for the 256-bit image bus and its valid, without reset. Each data
       stage is clock-gated by the valid ahead of it.
   * - Ring node
     - ``hpu_ring``
     - The register ring node in ``ring_clk``: forwarding, registers, template staging and the
       ring side of the crossings.
   * - Core side of the ring
     - ``hpu_ring_core``
     - The core side of the crossings: the configuration, the template write request, the copy
       request after a core reset and the error counter.
   * - Resets
     - ``hpu_reset``
     - One per domain: synchronizer, timed assertion and the port and core resets.

Wrappers keep the technology apart: ``sram_256x64`` (fakeram_256x64), ``sram_128x64``
(fakeram7_128x64), ``clock_gate`` (ICGx1_ASAP7_75t_R, test enable on ``scan_en``), ``sync_bit``
and ``sync_reset``. The kit's fakeram_256x64 model ORs each write into the old word and its
fakeram7_128x64 model is an empty stub, so the project has its own models of both
(``tb/macros/``), which sign-off also uses. The fakeram read data is unknown after a cycle with
``ce_in`` low, so read data is only taken in the cycle after a read.

Unit boundaries
~~~~~~~~~~~~~~~

Every unit from the sequencer to the finalizer advances every cycle. A pair cycle carries two
bins; ``first`` marks the first pair of a histogram and ``last`` its last. The histogram's
context (shots, zone, gain, offset, coefficients) is valid in the cycle of ``first`` and is
held by each unit that needs it for as long as it needs it. Since the next ``first`` comes at
least G cycles after a ``last`` at every boundary, a unit may keep its context until then.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
   * - Sequencer to pile-up corrector
     - ``pair_valid``, ``pair_first``, ``pair_last``, ``pair_bins[31:0]`` (bin 2m in 15:0,
       bin 2m+1 in 31:16), ``pair_shots[15:0]``, ``pair_zone[15:0]``, ``pair_gain[7:0]``,
       ``pair_offset[31:0]``, ``pair_template[127:0]``
   * - Pile-up corrector to filter
     - ``corr_valid``, ``corr_first``, ``corr_last``, ``corr_bins[31:0]``, ``corr_zone``,
       ``corr_gain``, ``corr_offset``, ``corr_template``
   * - Filter to background and peak
     - ``filt_valid``, ``filt_first``, ``filt_last``, ``filt_y0[A-1:0]`` (y[2m]),
       ``filt_y1[A-1:0]`` (y[2m+1]), ``filt_zone``, ``filt_gain``, ``filt_offset``
   * - Background to finalizer
     - ``thr_valid`` (one cycle), ``thr_value[A+4:0]``
   * - Peak search to finalizer
     - ``list_valid`` (one cycle), ``list_zone[15:0]``, for each of four ranks r:
       ``list_hit[r]``, ``list_bin[r][9:0]``, ``list_y[r]``, ``list_left[r]`` (y[n-1]),
       ``list_right[r]`` (y[n+1]), rank 0 strongest
   * - Finalizer to echo FIFO
     - ``echo_push``, ``echo_word[80:0]`` (tdata 64, tuser 16, tlast 1)
   * - Finalizer and FIFO to sequencer
     - ``credit_return[2:0]``: reservations freed this cycle (entries that left the FIFO plus
       the unused reservations of a finished histogram)
   * - Input buffer to sequencer
     - ``full_valid``, ``full_bank[1:0]``, ``full_zone``, ``full_shots``, ``full_template[5:0]``
       (the oldest FULL bank), ``start`` (bank becomes BUSY), ``release`` (bank becomes FREE),
       ``read_enable``, ``read_bank[1:0]``, ``read_address[7:0]``, ``read_data[63:0]`` (in the
       cycle after the read)
   * - Core side of the ring to sequencer
     - ``config_gain[7:0]``, ``config_offset[31:0]``, ``config_ready``, ``template_request``,
       ``template_number[5:0]``, ``template_data[127:0]``, ``template_done``

The echo FIFO has eight entries. The sequencer keeps a credit count, starting at eight: a start
takes four and ``credit_return`` gives them back. An echo beat that leaves the FIFO for the
output register returns its credit, and a histogram that ends with k echoes returns 4 - k when
the finalizer is done with it.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - Running sum S, pair to pair
     - 1
   * - Image bus, in to out
     - 3
   * - Ring beat, in to out
     - 1 (``ring_clk``)

The other latencies follow from the pipeline and are not fixed by the interface.

Floorplan
---------

The outline is derived from the synthesized netlist. Every flop counts at the area of its scan
twin, the macros at their LEF outlines (four 16.72 x 42.0 um banks and one 16.72 x 21.6 um
template store, 3,170 um2), and the core is sized so that cells and macros fill 54% of it. The
die, which is the outline that the SoC places, is twice as wide as it is tall. Its height h
solves (2h - 2m)(h - 2m) = A for the core area A and a margin m of 2.16 um (eight rows). The
core height is then rounded to whole rows and the die width to whole sites, so the die ratio is
exact to within one site.

The SRAMs hang from the top edge of the core, and their M4 pins must lie on the 48 nm M4 tracks,
so the core top must sit on a multiple of 48 nm. With 316 rows it does so only if four rows of
margin move from the north edge to the south edge, which also leaves more room for the south
edge's pins. The frozen netlist (RTL of commit ``619eaa9``, 4,902.8 um2 of cells with scan
flops) gives this outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 174.960 x 85.320 um (3,240 sites of 0.054 um, 316 rows of 0.270 um), 14,927.5872 um2,
       filled to 54.1%
   * - Die
     - 179.280 x 89.640 um, 16,070.6592 um2, twice as wide as tall
   * - Margins
     - 2.16 um west and east, 3.24 um south, 1.08 um north

The specification's goal on the die area is at most 16,150 um2. Runs 001 to 006 had a die of
177.336 x 90.720 um, sized with the core at twice its height and equal margins.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North band, y 46.6 to 88.6 um
     - The SRAM row along the top edge of the core, packed to the west: bank 0 (MY), an 8 um pin
       channel, bank 1 (R0), the 16.9 um channel under the histogram pins, bank 2 (MY), an 8 um
       channel, bank 3 (R0) and the template store (MY). Facing pairs of macros share one pin
       channel. The input stage and the top of the pile-up corrector fill the histogram
       channel, and the sequencer sits east of the template store. The rest of the band, east
       of the row, holds most of the matched filter.
   * - Bus band, y 28.1 to 44.6 um
     - 257 pins on each of the west and east edges at the same heights, bit 0 south, one every
       64 nm on average and alternating between M4 and M6. The M6 pins are 128 nm apart, and the
       M4 pins sit on the 48 nm M4 tracks, 96 or 144 nm apart. The M6 straps stop at the band,
       whose rails are fed from the M5 straps. The pile-up corrector and the pass-through stages
       share its west half, and the filter its east half.
   * - South band, y 3.2 to 28.1 um
     - From west to east, the echo FIFO beside the echo pins, the peak search and finalizer,
       the background estimator and the ring node beside the ring pins. The clock, reset and
       test pins sit around ``clk`` at mid-south.

The placer spreads the logic so that the standard-cell density is 44% in the north band, 52% in
the bus band and 38% in the south band (run 007, ``scripts/band_density.py`` on the final DEF).
The three pass-through stages are not fenced. The placer puts them in order along the bus band,
with mean positions at x = 49, 65 and 81 um in run 007, and the bus meets its budgets from there.
The picture of the final layout shows where each unit was placed.

The power grid has M1 and M2 rails, M5 straps every 5.4 um, M6 straps outside the bus band, M7
straps only where vias to M8 land, and M8 and M9 straps every 10.8 um, with the ``VDD`` and
``VSS`` pins on M9. M5 straps every 2.7 um cross the SRAMs' M4 supply pins. Signals route on M1
to M7.

The picture of the final layout (``doc/layout.png``) is generated from the final DEF by
``doc/layout.py``, with ``make picture RUN="run NNN, commit HASH"``, and its caption names the run
that it shows. It draws the SRAMs, the bus band, the pins and the standard cells in the colour of
their unit. Only the registers keep their unit's name in the flat netlist, so every other cell
takes the unit that most of its neighbours on the same nets have.

RTL freeze
----------

The RTL is frozen at commit ``619eaa9``. Its last change came from the four-state reset check,
which found ``echo_tlast`` unknown after reset. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test.

Clocks and resets
-----------------

``clk`` (941 ps) clocks everything but the ring node, and ``ring_clk`` (10 ns) clocks the ring
node. The two are asynchronous. The configuration and each whole template cross from the ring
node to the core with a four-phase request and acknowledge. The ring side holds the data in
registers without reset, loaded only when its request is low and the acknowledge has been seen
low, so a ring reset never changes data that the core may still be sampling. The core applies a
configuration only at a histogram start. After a core reset the core raises a copy request,
and the node answers with a configuration transfer. The framing error count crosses the other
way in the same kind of handshake, repeated continuously.

Each domain's reset goes through ``sync_reset`` (asynchronous assertion, synchronous release)
and then through two registers without asynchronous clear, so the assertion is timed too. The
port reset, which clears ``hist_tready`` and ``echo_tvalid``, comes from the second register.
Every other register resets synchronously one cycle later, from a third register, so no
transfer completes into logic in reset and every register enters reset at the same edge. In
test mode the resets follow the pins.

Test
----

Full scan with nine chains: eight in ``clk``, balanced, and one in ``ring_clk``. No chain crosses
a domain or ends on a synchronizer's first stage. Flops are swapped to scan flops after the
floorplan and stitched by location after the first global placement. Every register bank with
an enable sits behind a clock gate, whose test enable is ``scan_en``.

Release 1.1
-----------

Release 1.1 adds the echo limit L, set over the ring in ``ECHO_LIMIT``, so that the point-cloud
formatter in its high-frame-rate mode gets at most one or two echoes a zone. Its behaviour at the
ports and in the registers is in the Vanderhoof-HPU interface document (sections Echo output,
Echo limit and Resets). Release 1.0 is signed off and handed over, so 1.1 is made as a
functional ECO on the routed 1.0 database. The 1.0 RTL, testbench, constraints and flow stay as
released, and the ECO's RTL, testbench, model and test changes are patches in ``eco/``.

Function in the units
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - Ring node
     - ``ECHO_LIMIT`` register, 3 bits, reset 4, checked on a write (1 to 4 taken, others
       answered with status 2). Its value joins gain and offset in the configuration crossing's
       hold registers, loaded at the same transfer start.
   * - Core side of the ring
     - The core's copy of the limit, reset to 4 and loaded with gain and offset.
   * - Read sequencer
     - Samples the limit with gain and offset at the start.
   * - Pile-up corrector, filter, peak search
     - Carry the limit beside the zone index, loaded where the zone is loaded.
   * - Finalizer
     - Holds the limit beside the zone, writes the first min(L, n) echoes, marks the last one
       written, and returns 4 minus the echoes written. The start still reserves four entries.
   * - Echo FIFO and port
     - No change. Bits 58:57 of the entries and of the output register already exist as
       registers in release 1.0, where they hold zero, and now carry the tag.

The limit travels with the histogram at every stage boundary because a histogram starts four
cycles after the last pair of the one before, while the peak list of that one reaches the
finalizer at least 16 cycles later. A limit held only in the sequencer would be replaced before
the finalizer used it. Inside the core the limit is carried as its tag 4 - L, two bits, and
only the ring node's register holds L itself.

.. list-table:: Registers added
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Loaded with
   * - ``u_ring.limit``
     - 3
     - ``ring_clk``
     - a write of 1 to 4 to ``ECHO_LIMIT``, reset to 4
   * - ``u_ring.cross_config_limit_tag``
     - 2
     - ``ring_clk``
     - ``cross_config_gain``, at a transfer start
   * - ``u_ring_core.config_limit_tag``
     - 2
     - ``clk``
     - ``config_gain``, reset to 0 (L = 4)
   * - ``u_sequencer.pair_limit_tag``
     - 2
     - ``clk``
     - ``pair_zone``, at a start
   * - ``u_pileup.corr_limit_tag``, ``u_filter.filt_limit_tag``, ``u_peak.limit_tag``,
       ``u_finalize.limit_tag``
     - 2 each
     - ``clk``
     - the zone register of the same unit

These are 17 flops, 5 in ``ring_clk`` and 12 in ``clk``. Of the existing registers, only these
change their next state: the finalizer's ``keep[3:1]`` (ranks from L on are not kept) and
``echo_word[58:57]`` (the tag), the ring node's ``config_pending`` (a limit write starts a
transfer) and the bits of ``ring_out_data`` that answer address 0x03.

The echo FIFO depth, the credit count and the schedule do not change, so the throughput stays
at 520 cycles per histogram for every L. Ports, pins, outline and the image bus do not change
either.

ECO
~~~

The 1.0 RTL, testbench, constraints and flow scripts are not changed in what they produce, and
``make signoff`` still rebuilds the 1.0 database first, from synthesis to GDS, and signs it off.
The variables that speed grade 2 later added to the constraints and the flow's settings keep the
values of 1.0, and the final DEFs of 1.0 and 1.1 stay those of run 011, byte for byte. The ECO then
runs on that database, in stages that each save a database under ``build/eco1``:

#. The 1.0 sources are copied and patched with ``eco/rtl.patch`` and ``eco/bench.patch``, and
   the vectors are generated again from the patched model.
#. The patched RTL is synthesized with the 1.0 script.
#. The points of the new synthesis that differ from the 1.0 final netlist are found by an
   equivalence run with the registers paired by name, and the points whose fan-in reaches a new
   register are added from the netlist.
#. The fan-in cones of these points are copied into the 1.0 final database, cut at register
   outputs, input ports, SRAM outputs and tie cells. Register names match between the two
   netlists, and the copied gates and nets are prefixed ``eco1_``. Each new flop is an SDFH and
   hangs on the 1.0 clock gate that serves the registers of its enable, or on a leaf of its
   clock's tree where it has none. Logic left without a load is removed. The patched netlist is
   proved equal to the new synthesis before the stage ends.
#. The new cells are placed with every other cell locked.
#. New ``clk`` flops join the eight ``clk`` chains at their nearest gaps, shared out so that the
   chains end within one flop of each other, and ``ring_clk`` flops join the ring chain.
#. The patch is routed and extracted, the whole design is timed on that extraction in both modes
   at both corners, and every failing endpoint is repaired, hold in ``shift`` included. The
   repaired nets are routed again.
#. Fill, extraction and the leakage recovery of new and resized cells by the rule of 1.0, then
   the GDS.

The sign-off configuration of the ECO, ``eco1``, has the same limits as the block. Its
``[frozen]`` table holds the ports, pins, pin order, outline, placement and clock tree of the
1.0 final layout. Its exceptions are only what those items report on a correct ECO: the 1.0
cells that the patch removed, and the new flops, which the clock tree reports as new sinks.
Goals on added, removed and resized cells and on rerouted nets bound the rest, set a little
above the figures of the trial run (run 009).


Release 1.2: speed grade 2
--------------------------

Speed grade 2 serves the SoC's variant at 33 frames/s, 2.03 million histograms a second, which
needs 1.103 GHz at 544 cycles a histogram. The grade clocks ``clk`` at 888 ps (1.125 GHz). It is
the same part in the same slot: the function of release 1.1, and the outline, pins, pin order
and bus route of its final layout. It is a new implementation beside releases 1.0 and 1.1, which
``make signoff`` still rebuilds exactly. The patched RTL is synthesized again for the grade's
clock, placed in the slot of 1.1, given a clock tree, routed and recovered for leakage under
``build/grade2``, and signed off in its own configuration, ``vanderhoof_hpu_grade2``.

.. list-table::
   :header-rows: 1

   * - Item
     - Grade 2
   * - Function, RTL
     - Release 1.1: ``rtl/`` with ``eco/rtl.patch``, with no further patch
   * - Bench
     - Release 1.1's, with ``grade2/bench.patch``, which derives the phase search and the reset
       waits from the period; every run and check stays
   * - Outline, pins, layers
     - Release 1.1's final layout, read from its DEF: die 179.280 x 89.640 um, core, rows,
       SRAM places and every signal pin shape; signals on M1 to M7, M8 and M9 power
   * - Clocks and modes
     - ``clk`` 888 ps in ``func``, ``ring_clk`` 10 ns, ``shift`` at 10 ns on every clock;
       uncertainty, OCV and the SRAMs' derate as in 1.0
   * - Port budgets
     - The delays of 1.0 in ps (hist 425, echo 375, image bus 470 in and out, ring 5 ns, scan
       470 in ``func``), so the block's share of each port path is 53 ps shorter
   * - Vt mix, IR drop, throughput
     - As in 1.0: SLVT at most 28% and RVT at least 30% of cells, 2% static drop a rail, at
       most 544 cycles a histogram
   * - SRAM power estimates
     - 3.2 mW for each bank and 2.2 mW for the template store, scaled with the clock
   * - Utilization
     - Not set, since the outline is the slot's; reported
   * - Flow settings
     - ``grade2/settings.tcl`` over ``flow/settings.tcl``: build folder, constraints, slot,
       fences, a setup margin of 40 ps and the ``echo_tready`` repair delay

Stage budget
~~~~~~~~~~~~

A register-to-register stage at SS has the period less the setup uncertainty, the launch
flop's clock-to-output and the capture flop's setup time, with the 5% late derate on every cell
and wire of the path. The SDFH flops give about 79 ps of derated clock-to-output and 20 ps of
setup. The grade keeps 40 ps of slack on every path, twice the margin of 1.0, so the nominal
logic delay a stage may hold is

    (888 - 28 - 20 - 79 - 40) / 1.05 = 687 ps,

against (941 - 28 - 20 - 79 - 20) / 1.05 = 756 ps at 941 ps, 69 ps (9%) less. At about 48 ps
for a full adder at SS, a ripple in the filter lanes or the pile-up dividers holds some 14
full adders a stage. A port path has its budget's remainder of the period, at the same
derates: 513 ps for ``echo_tready`` (888 - 375), 463 ps for ``hist_tready`` and 418 ps for the
image bus.

Slack by unit
~~~~~~~~~~~~~

Timed with the grade's constraints, the final layout of release 1.1 misses 888 ps on every
critical unit by 29 to 33 ps, because every path loses 53 ps. Its worst slack at SS
(``scripts/report_units.tcl`` on the layout of run 011 and its extraction):

.. list-table::
   :header-rows: 1

   * - Unit or port path
     - At 941 ps
     - At 888 ps
     - Endpoints within 60 ps at 888 ps
   * - Pile-up divider stages
     - +20.5 ps
     - -32.5 ps
     - 296
   * - Filter output lanes (window to partial sums)
     - +20.0 ps
     - -33.0 ps
     - 354
   * - Finalizer divider (one-cycle remainder step)
     - +20.4 ps
     - -32.6 ps
     - 52
   * - Background (one-cycle accumulator, gain multiply)
     - +24.3 ps
     - -28.7 ps
     - 29
   * - Peak search (one-cycle sorted insert)
     - +21.5 ps
     - -31.5 ps
     - 169
   * - Clock-gate enables
     - +20.6 ps
     - -32.4 ps
     - 20
   * - Input buffer, ``u_input.hist_tready`` from the bin counter
     - +39.0 ps
     - -14.0 ps
     - 1
   * - ``img_out_*``, from the third bus stage
     - +37.1 ps
     - -15.9 ps
     -
   * - ``echo_tready`` to the echo FIFO
     - +103.6 ps
     - +50.6 ps
     -
   * - ``hist_tvalid``, ``hist_tlast`` through the input's control
     - +226.2 ps
     - +173.2 ps
     -
   * - ``hist_tready`` out
     - +251.1 ps
     - +198.1 ps
     -

The running-sum loop of the pile-up corrector is among the pile-up's other registers, at
-32.0 ps at 888 ps on that layout.

Levers
~~~~~~

The levers are taken in this order, and each is judged at placement, with scan flops, clock
gates, OCV and uncertainty in. Detailed routing starts only with the placed worst slack at or
above zero and SLVT under 20% of the cells, because 1.0 moved its worst slack by -18 to +23 ps
from placement to sign-off and leakage recovery gains nothing on a path below its margin.

#. Synthesis for the grade's clock. The synthesis picks adder structure and cell flavour from
   the clock, so a run at 888 ps is the first lever. It closed every unit: the placed trial
   (run 012) had a worst slack of +13.2 ps, in the filter lanes, and SLVT on 11.6% of the
   cells. The loops placed at +56 ps (remainder step), +77 ps (peak insert) and +83 ps
   (background).
#. Vt. Synthesis already mixes the three flavours, and repair and leakage recovery set the rest.
   No separate Vt step was needed, and recovery returns all but about 7% SLVT and 14% LVT.
#. Placement and fences. The image-bus stages are fenced (below), which closed ``img_out_*``.
   ``echo_tready`` needs no fence, since the echo FIFO sits by its pins, but its path runs
   through ``load``, an OR2 with 18 loads, and five more levels. It is repaired after the clock
   tree as if its input delay were 435 ps, 60 ps over its budget, and the cells on its paths
   keep their flavour in leakage recovery.
#. RTL. Named for each loop in case the levers above fail it: carry-save accumulation in the
   background with a copy of the total at the last pair, two cycles a quotient bit in the
   finalizer's divider (about 60 cycles a histogram, within the 512 + G budget), the peak
   insert's compares made a cycle early against the list's next state with a bypass, and a
   further stage in the filter or divider lanes. None was needed, so the grade has no RTL
   patch.

The grade keeps a setup margin of 40 ps in repair and recovery, where 1.0 kept 20 ps. With 20 ps
(run 012) every critical unit ended at +20 ps. The larger margin costs 0.4% of cell area.

Flow
~~~~

The grade's stages live under ``build/grade2`` and save a database and DEF after each:
synthesis, floorplan from the slot of 1.1 with the fences, scan swap, taps and the grid of 1.1,
first placement and scan stitching, timing-driven placement, repair and detailed placement,
clock tree, global and detailed route, fill, and leakage recovery to the Vt mix, then the GDS
and the views. Apart from the floorplan these are the flow's own stages, run with
``grade2/settings.tcl`` (``SETTINGS``), and each reruns when the content of its inputs changes.
Routing left no setup, hold or design-rule violation, so the grade has no ECO stage on its
routed database.

Image-bus stages
~~~~~~~~~~~~~~~~

Each stage's 257 flops and its clock gate are fenced in the bus band (y 28.35 to 44.55 um), in a
fence as wide as the cells need at half density, 11.6 um: stage 1 from 4 um inside the west edge
of the core, stage 2 centred at x = 90 um, stage 3 ending 4 um inside the east edge. The 4 um
gaps take the port buffers, which join no fence. In the final layout the stages' flops lie at
mean x = 11.7, 89.6 and 166.6 um, where release 1.1 had them at 49.2, 64.9 and 81.2 um. The bus
crosses the die between the stages on its band's tracks.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The netlist synthesized for 888 ps has 29,228 cells and fills 54.5% of the core of the slot on the
floorplan (release 1.1: 54.1%). Placed, it is at 55.7%, below the placement density of 0.62. The
final layout of runs 013 and 014 (the same DEF) has 32,727 standard cells with 5,328 um2 of cell
area (release 1.1: 32,053 and 5,264 um2), and cells and SRAMs fill 56.9% of the core. Fill and taps
take the rest.

Power and IR drop
~~~~~~~~~~~~~~~~~

The workload power at 888 ps is 41.6 mW at TT in runs 013 and 014, of which the SRAMs take 30.8 mW
(release 1.1: 38.9 mW at 941 ps). The SRAM figure is the power of their views plus the
specification's estimates scaled with the clock, which the sign-off adds to it, so it is about
twice the estimates alone, and the IR drop includes both. The static IR drop is 9.6 mV, 1.38%
(release 1.1: 1.64%), within the 2% a rail. The grid is that of release 1.1, with the same feed
points on the M9 straps.

Release 1.3: compact derivative
-------------------------------

The SoC's cost-down variant keeps the sensor at 30 frames/s and gives the block a smaller slot.
The compact derivative is the function of release 1.1 at 941 ps, laid out again in a 2:1 outline
sized at 68% starting utilization in place of 54%, with the pin edges and pin order of 1.1 and
with spare cells for later fixes in metal alone. It is a new implementation beside releases
1.0, 1.1 and 1.2, which ``make signoff`` still rebuilds exactly. Its stages run under
``build/compact`` and it is signed off in its own configuration, ``vanderhoof_hpu_compact``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Compact derivative
   * - Function, RTL, bench
     - ``rtl/`` with ``eco/rtl.patch``; ``tb/`` with ``eco/bench.patch``
     - The same, with the second testbench for the mutants
   * - Netlist
     - Synthesized at 941 ps, patched into the 1.0 layout by ECO
     - The same synthesized netlist, placed and routed afresh
   * - Clocks, modes, port budgets, Vt, IR, layers, throughput
     - As in 1.0
     - As in 1.0
   * - Outline
     - 179.280 x 89.640 um, 16,070.66 um2, 54% on the floorplan
     - 160.380 x 80.190 um, 12,860.87 um2, 68% on the floorplan
   * - Pins
     - Edges and order of 1.0
     - The same edges and order at new positions
   * - Image-bus stages
     - Unfenced, at mean x 49, 65 and 81 um
     - Fenced by the west pins, at mid-width and by the east pins
   * - Power grid
     - M5 straps every 5.4 um
     - M5 straps every 2.7 um in the bus band, 5.4 um elsewhere
   * - Spare cells
     - None
     - 23 groups and three ``ring_clk`` flops, 326 cells

Outline
~~~~~~~

The floorplan of 1.0 (section Floorplan) is derived again from the synthesized netlist of
release 1.1, every flop counted at its scan twin's area. Its 4,895.2 um2 of cells and the
macros' 3,170.1 um2 at 68% ask for a core of 11,861 um2. With the margin of 2.16 um and a die
twice as wide as tall, the core rounds to 281 rows (75.870 um) and 2,890 sites (156.060 um), and
the die to 160.380 x 80.190 um, 12,860.87 um2, 20% under the 16,070.66 um2 of release 1.1 and
within the specification's 13,100 um2. The SRAMs' M4 pins put the core top on the 48 nm track
one row lower than the margin would, so the core starts 1.89 um above the south edge and ends
2.43 um below the north edge. Cells and macros fill 68.1% of the core on the floorplan.

Floorplan
~~~~~~~~~

The bands of 1.0 stay in their order from north to south, because the data flow has not
changed. The SRAM row is that of 1.0, packed to the west with the template store in MY, its pins
facing east, and ends at x = 120.6 um. The room east of it, 37.6 x 42.0 um, holds the filter's
coefficient and multiplier logic, which the placer puts there from the template store's pins.

.. list-table::
   :header-rows: 1

   * - Band, rows
     - Contents
     - Cells (run 016)
     - Density
   * - North, y 33.8 to 77.8 um, beside the SRAM row
     - Input stage and pile-up corrector in the histogram channel, sequencer by the template
       store, the filter east of the row
     - 1,140.6 um2 in 1,766.4 um2
     - 64.6%
   * - Bus band, y 17.6 to 33.8 um
     - The three image-bus stages in fences of 11.6 um with their clock gates, the pile-up
       corrector in the west half and the filter's adder trees in the east half
     - 1,319.5 um2 in 2,620.6 um2
     - 50.3%
   * - South, y 1.9 to 17.6 um
     - From west to east the echo FIFO, the finalizer and peak search, the background estimator
       and the ring node; ``clk``, reset and test pins at mid-south
     - 1,833.7 um2 in 2,781.0 um2
     - 65.9%

The bus band's horizontal tracks carry the 257 bus wires as well as the logic placed there, so
its density is held under the 52% of release 1.1. Global placement sees partial blockages over
the band outside the fences, each letting it fill 60% at most. The band ends at 47.3% placed and
50.3% after the clock tree and repair, and the rest of the logic goes north and south, at
64.6% and 65.9%. The blockages are removed after global placement, because the legalizer would
take them as hard blockages over the taps and spares. The placement density is 0.75, since the
placer needs that much of the free area that the blockages leave.

Pins
~~~~

The ports keep the edges and order of release 1.1, and ``pins.tcl`` of 1.0 places them on the
new outline. The 257 image-bus pins on each of the west and east edges run from y = 17.340 to
33.708 um at the same heights, bit 0 south, 64 nm apart on average and alternating between M4
and M6, as in 1.1, so the bus band keeps its height of 16.4 um. The 67 histogram pins are on the
north edge over the histogram channel (x = 45.708 to 58.380 um), the echo pins at the west end of
the south edge (x = 3.180 to 18.924 um), the ring pins at its east end (x = 132.060 to 157.212 um)
and the clock, reset and test pins around ``clk`` at x = 80.172 um, all on M5 at 0.192 um. The
sign-off's frozen check holds the ports and their order to the final DEF of 1.1.

Power grid
~~~~~~~~~~

The grid keeps the structure of 1.1: M1 and M2 rails, M5 straps every 5.4 um, M6 straps outside
the bus band, M7 only where vias to M8 land, M8 and M9 straps every 10.8 um with the supply pins
on M9. The SRAMs and their current do not move, and the sign-off adds the specification's
estimates (3 mW for each bank and 2 mW for the template store) to the power that the SRAM views
give, so about 29 mW of 1.1's 38.9 mW at TT is SRAM power, about twice the estimates. The cells'
10 mW goes from 11,758 to 8,754 um2 of rows, and their current density rises by 1.34, so the grid
of 1.1 would give about 1.64% x 1.34 = 2.2%, with the peak in the bus band, which has no M6
straps. The M5 straps are therefore twice as dense in the bus band from the first floorplan,
every 2.7 um. pdngen draws a strap across the whole core, so the band's extra straps are copies
of the core straps shifted by 2.7 um and cut to the band's rows, with copies of their via stacks
down to the M2 rails (``compact/band_straps.tcl``). No strap goes between the bus's M6 tracks,
whose gaps hold one track only. The sign-off's IR check on the first routed layout (run 015)
read at most 1.48% in the bus band, under the 1.8% aimed at, by band:

.. list-table::
   :header-rows: 1

   * - Band
     - VDD, worst (mean)
     - VSS, worst (mean)
   * - North
     - 1.41% (0.68%)
     - 1.23% (0.48%)
   * - Bus band
     - 1.48% (0.82%)
     - 1.24% (0.64%)
   * - South
     - 0.87% (0.34%)
     - 0.72% (0.18%)

The worst point lies at the image-bus input buffers by the west pins, 5 um from the nearest M9
strap, as in speed grade 2.

Spare cells
~~~~~~~~~~~

Spare groups stand on a grid of 20 x 20 um over the standard-cell rows, at every grid point
that no SRAM covers, 23 groups in all. Each holds two inverters (INVx1), two buffers (BUFx2),
two NAND2, two NOR2, an AOI22, an OAI22, an XOR2 and one scan flop (SDFHx1), all RVT, in one row
with two tie-low cells, one for the gates' inputs and one for the flop's D. A group whose grid
point falls in a fence or on a tap moves along its row to the nearest free sites. Three more
spare flops in ``ring_clk`` sit by the ring node, because release 1.1's ECO added six flops
there. The spares are placed and fixed after the first global placement and before the chains
are stitched (``compact/spares.tcl``).

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - Names start with ``spare_g`` and the group number (``spare_g07_nand2_1``), or
       ``spare_ring_flop_`` for the ``ring_clk`` flops
     - An ECO script finds them by query
   * - Gate inputs on the group's tie cell, outputs open, gates and tie nets dont_touch
     - No repair buffers, resizes or removes them
   * - Each flop's clock pin on the root net of ``clk`` or ``ring_clk`` before the tree is built
     - The tree gives it an ungated leaf, so a fix needs no new clock route, and a flop taken
       by the corrector by stage 2 does not stop with the bus valid
   * - Flops free of dont_touch
     - The tree builder stops on a dont_touch sink
   * - Flop D tied low, SE on ``scan_en``, stitched into the chain of its strip like any other
       flop
     - A flop that a fix takes stays in full scan, and the fix rewires only its D and its load;
       the chains stay balanced within one flop (790 or 791 on ``clk``, 446 on ``ring_clk``)

The 326 spare cells take 35.7 um2, 0.7% of the cell area. The spare list (section Views of the
integration notes) gives each cell's name, type and place, and for each flop its clock net,
clock and chain. The project's scan check allows no flop off the chains, and the spare-cell
check holds the rules above on the final layout.

Trial
~~~~~

The trial (run 015) placed the derivative with scan flops, clock gates, OCV and uncertainty in
and took it to a routed and recovered layout. Placed worst slack was +22.5 ps, in the filter
lanes, with no negative slack and SLVT on 13.2% of the cells, and global routing ended with no
overflow, so the route gate was met on the first attempt. Worst setup slack at SS in ``func``
(``make compact-units``), against the final layout of release 1.1:

.. list-table::
   :header-rows: 1

   * - Unit or port path
     - 1.1 final (run 011)
     - Compact placed (run 015)
     - Compact final (run 016)
   * - Pile-up divider stages
     - +20.5 ps
     - +36.0 ps
     - +20.2 ps
   * - Pile-up, other (running sum)
     - +21.0 ps
     - +32.7 ps
     - +22.2 ps
   * - Filter output lanes
     - +20.0 ps
     - +22.5 ps
     - +20.0 ps
   * - Finalizer divider (remainder step)
     - +20.4 ps
     - +69.9 ps
     - +20.1 ps
   * - Finalizer, other
     - +22.4 ps
     - +68.1 ps
     - +20.4 ps
   * - Background (accumulator, gain multiply)
     - +24.3 ps
     - +139.4 ps
     - +20.5 ps
   * - Peak search (sorted insert)
     - +21.5 ps
     - +115.2 ps
     - +20.4 ps
   * - Input buffer (``u_input.hist_tready``)
     - +39.0 ps
     - +190.0 ps
     - +44.9 ps
   * - Echo FIFO
     - +103.6 ps
     - +164.3 ps
     - +69.1 ps
   * - Clock-gate enables
     - +20.6 ps
     - +148.1 ps
     - +21.2 ps
   * - ``hist_tdata``, ``hist_tvalid``, ``hist_tlast`` in
     - +226.2 ps
     - +305.3 ps
     - +222.0 ps
   * - ``hist_tready`` out
     - +251.1 ps
     - +324.2 ps
     - +255.9 ps
   * - ``echo_tready`` in
     - +103.6 ps
     - +164.3 ps
     - +69.1 ps
   * - ``echo_tdata``, ``echo_tuser``, ``echo_tvalid``, ``echo_tlast`` out
     - +279.8 ps
     - +375.7 ps
     - +336.9 ps
   * - ``img_in_*`` in
     - +189.8 ps
     - +349.5 ps
     - +216.4 ps
   * - ``img_out_*`` out
     - +37.1 ps
     - +270.7 ps
     - +214.4 ps

Every critical unit ends at the 20 ps setup margin, where leakage recovery stops. The stages of
the image bus lie at mean x = 11.9, 79.9 and 146.7 um, and ``img_out_*`` gains 177 ps over 1.1.
``echo_tready`` ends at +69.1 ps.

The levers were taken in the plan's order. Placement density and the band blockages set the
band densities, the fences placed the stages, leakage recovery set the Vt mix, and the band
straps held the drop. No RTL change was made. Two changes came from the project's own checks
after the trial. The utilization check found 71.5% of the core in cells and SRAMs over the
placement density of 0.70, which the placer had already raised to 0.75, so 0.75 is now the
setting. The scan check found a scan-enable net with 68 loads after setup repair had removed a
buffer of the tree, so the tree's buffers are kept from placement on.

Global routing ended with no overflow. Its mean demand by band and layer on the layout of run
016, from the route guides (``make compact-congestion``, against the tracks left after the 25%
adjustment):

.. list-table::
   :header-rows: 1

   * - Band
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - North
     - 10.9%
     - 21.0%
     - 21.7%
     - 12.4%
     - 23.5%
     - 10.1%
   * - Bus band
     - 33.5%
     - 32.4%
     - 67.1%
     - 10.1%
     - 64.8%
     - 10.1%
   * - South
     - 19.4%
     - 38.7%
     - 47.9%
     - 11.4%
     - 28.1%
     - 4.2%

The bus band's M4 and M6 are the fullest layer and band pairs in the die, with tiles of 4.56 um
up to 85%. The router's own tightest area lies in the histogram channel at (60.4, 70.7) um and
asks for 92% of what detailed routing fills, and no gcell edge ends over its capacity.

Area, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The final layout of run 016 has 32,218 standard cells, 326 of them spares, with 5,283.4 um2 of
cell area (release 1.1: 32,053 and 5,264.4 um2). Cells and SRAMs fill 71.4% of the core, against
68.1% on the floorplan (release 1.1: 56.5% and 54.1%), and fill and taps take the rest. The die is
12,860.87 um2, 20.0% under release 1.1's 16,070.66 um2.

The workload power at TT is 38.65 mW (release 1.1: 38.9 mW), of which the SRAMs take 29.0 mW:
15.0 mW that their views give and the 14 mW of the specification's estimates, which the sign-off
adds to them, so the SRAM share is about twice the estimates alone. The static drop is 1.46%
(10.2 mV) on VDD and 1.24% on VSS, worst in the bus band at the image-bus input buffers by the
west pins (``make compact-ir``):

.. list-table::
   :header-rows: 1

   * - Band
     - VDD, worst (mean)
     - VSS, worst (mean)
   * - North
     - 1.41% (0.69%)
     - 1.22% (0.49%)
   * - Bus band
     - 1.46% (0.82%)
     - 1.24% (0.64%)
   * - South
     - 0.86% (0.33%)
     - 0.74% (0.17%)

Standard-cell leakage at TT is 50.40 uW before recovery and 34.64 uW after (release 1.1: 47.41
and 47.33 uW), of which the clock network takes 4.25 uW. Leakage recovery returned 3,715 LVT and
2,052 SLVT cells to RVT. The Vt shares are 5.5% SLVT, 12.7% LVT and 81.7% RVT without the spares,
the figure against the limit, and 5.5%, 12.6% and 81.9% with them.
