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
way in the same kind of handshake, repeated continuously. From release 1.7 each request is
acknowledged once across a core reset: the core keeps an acknowledge that it has raised, and the
mark of a template that it has written, while the node's request stands, and the node counts
the core's copy request as a busy configuration crossing (section Release 1.7).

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

The floorplan stage warns 14 times that pdngen inserted no via between M5 and M6 on VSS
(PDN-0110), each time at y = 34.646 to 34.688 um. The places are the VSS core straps under the
four banks, at x = 2.40, 7.80, 13.20, 18.60, 29.40, 34.80, 40.20, 61.80, 67.20, 72.60, 78.00, 88.80,
94.20 and 99.60 um. pdngen cuts the core straps for the SRAMs' own grid, so each of these ends at
y = 34.688 um, 1.072 um below the banks' lower edge, and reaches only 42 nm into the first VSS M6
strap above the bus band (y = 34.646 to 34.934 um). The grid's M5 to M6 via has cuts of 24 x 288
nm, as tall as the M6 strap, so it needs M5 under the whole strap and cannot be placed there. The
VDD straps beside them end at y = 33.503 um, short of their own M6 strap at 35.030 um, so they
have no via there either but draw no warning. The special wiring of the final DEF of run 017
shows each of the 14 VSS straps connected in two other ways: by three vias to the VSS M6 straps
of the south band (y = 2.39, 7.79 and 13.19 um), each of which has 15 vias up to M7, and by a V2
to V4 stack at each of the 60 VSS rails that it crosses. The 14 VDD straps have the same three
vias and 59 stacks each. The VSS M6 strap above the band is fed by 16 vias of its own, from the
straps in the channels between the banks and east of the SRAM row. The warnings therefore mark
no open strap, and the IR figures above were read on this grid.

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

Release 1.4: zone range check
-----------------------------

The sensor has 240 x 256 = 61,440 zones, so a header whose 16-bit zone index is 61,440 or more
names no zone. The point-cloud formatter indexes its zone table with the index, and a header
corrupted by a bit error on the sensor-tier link can carry such a value, for which the block
would send echoes of a zone that does not exist. Release 1.4 drops such a histogram as a framing
error, and the revision byte of ``ID`` reads 0x02, so that firmware can tell that the check is
there. The behaviour at the ports is in the Vanderhoof-HPU interface document (sections Framing
errors and Zone range check). The compact derivative is released, so the change is made on its
final layout in metal alone, with its spare cells. No cell is added, removed, moved or resized.
Releases 1.0 to 1.3 stay as they are, and ``make signoff`` still rebuilds all four exactly. The
ECO's files are under ``eco2/`` and its stages under ``build/eco2``, and it is signed off in its
own configuration, ``vanderhoof_hpu_eco2``, with the limits of the compact derivative.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - Outline, pins, pin order, abstract
     - 160.380 x 80.190 um, 818 signal pins
     - The same, and the same LEF
   * - Cells and their places
     - 32,218 standard cells, 326 of them spares, with fill and taps
     - The same cells in the same places, fill included
   * - Clock tree
     - Built and routed in the compact flow
     - The same. The spare flop taken keeps its ungated leaf.
   * - Base layers, M6 to M9, V5 to V9
     - As routed
     - Unchanged
   * - RTL
     - ``rtl/`` with ``eco/rtl.patch``
     - The same with ``eco2/rtl.patch``, which adds the range check to the input unit and the
       revision to the ring node
   * - Netlist
     - Synthesized at 941 ps, placed and routed
     - 18 spares take logic and one released inverter is reused, 12 pins of released cells move
   * - Wiring
     - As routed
     - The patch's 44 nets routed again on M2 to M5, with new V1 vias onto the cell pins
   * - ``ID[7:0]``
     - 0x01
     - 0x02

RTL
~~~

The RTL, bench, model and vector generator change through ``eco2/rtl.patch`` and
``eco2/bench.patch``, which make applies after the patches of release 1.1 to a copy under
``build/eco2``. The locked ``rtl/``, ``tb/`` and ``eco/`` patches do not change. The patched RTL is
synthesized with the script and settings of release 1.1, and that netlist is the sign-off's
``files.synth``.

.. list-table:: Register added
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Loaded with
   * - ``u_input.beat_out_of_range``
     - 1
     - ``clk``
     - ``&hist_tdata[15:12]`` in every cycle, beside the beat register, without reset

.. list-table:: Logic changed
   :header-rows: 1

   * - Unit and logic
     - Release 1.3
     - Release 1.4
   * - Input, bank-state update (``taken`` of each bank)
     - ``allocate & (free_bank == b)``
     - ``claim & (free_bank == b)``, with ``claim = allocate & !beat_out_of_range``
   * - Input, receiver after a header
     - ``RX_BINS``
     - ``RX_DISCARD`` when the header is out of range, else ``RX_BINS``
   * - Input, framing error pulse
     - ``drop_early | drop_late``
     - ``drop_early | drop_late | range_drop``, with ``range_drop = allocate &
       beat_out_of_range``
   * - Input, free-bank term of the ``hist_tready`` stop logic
     - From the next bank state
     - The same, which now follows ``claim``
   * - Input, header writes, ``fill_bank``, the bin counter's clear
     - ``allocate``
     - ``allocate``, unchanged
   * - Ring node, ``ID`` read value
     - ``{0x48, TAPS, NODE_ID, 0x01}``
     - ``{0x48, TAPS, NODE_ID, REVISION}``, ``REVISION`` = 0x02

The change is written for the spares, whose types are INV, BUF, NAND2, NOR2, AOI22, OAI22, XOR2,
the SDFH flop and the tie-low cells, all x1 or x2 and RVT. The range test is registered from
``hist_tdata[15:12]`` at the pins, beside the beat register, so that it equals the all-ones test of
``beat_data[15:12]`` in every cycle after the first. Its gates then sit on the port side of a
register, where the ``hist_tdata`` paths had +222.0 ps of slack in run 016, and the header
decode after the beat register gains no gate. The input unit's worst path, into
``u_input.hist_tready``, had +44.9 ps, so nothing of the range test may lie in series with it.

The range bit reaches only the logic that needs it (design review, finding 30): the bank-state
update, so that a header out of range takes no bank, the receiver's move to the discard state,
the framing error pulse, and the free-bank term of the ``hist_tready`` stop logic. The last is
needed because a header out of range followed at once by a beat with ``hist_tlast`` high, while
its bank is the only free one, would otherwise drop ``hist_tready`` for a cycle against the
ready rule. In the RTL it follows ``claim`` with no line of its own, because the term is formed
from the next bank state. The header writes, ``fill_bank`` and the bin counter's clear keep the
ungated ``allocate``. This is harmless, since the bank stays free and the next good header writes
it again, and it keeps a NAND2 and an x1 inverter (the spares have no AND2) off the counter's
clear, ``fill_bank``, the header registers and their clock-gate enables.
In the ring node the revision is a constant of the read mux, so only bits 1:0 of the ``ID``
answer change.

Random simulation of the compact's final netlist against the new synthesis finds ten registers
whose next state differs: ``u_input.bank_state`` bits 0, 2, 4, 6 and 7, ``u_input.rx_state``
bits 0 and 1, ``u_input.framing_error`` and ``u_ring.ring_out_data`` bits 0 and 1, besides the
new register. The next state of ``u_input.hist_tready`` is the same in both, but its cone shares
the bank-state and receiver nets, so the patch must change those nets consistently.

The sign-off's equivalence checks are the proof of the patch (design review, finding 33). The
check of the ECO's final netlist against ``files.synth`` must leave ``points.txt`` empty. The
check against the RTL leaves some 790 points to random runs in every release, 768 of them the
filter's partial sums and the rest in the pile-up corrector, the peak search and the finalizer.
The change touches none of these units, so its list must equal that of the compact derivative,
with no point in ``u_input`` or ``u_ring``. In run 018 the check against ``files.synth`` left
``points.txt`` empty. The rtl check left 789 points, none in ``u_input`` or ``u_ring``. The 768
partial sums of the filter are those of the compact's list, but 6 points of ``u_peak`` are only
on the ECO and 13 of ``u_peak`` and ``u_pileup`` only on the compact (796 in run 016), so the two
lists are not equal. Each list repeats when the check runs again on its own netlist, so the
difference follows from the checker's work on the patched netlist in units whose logic the
patch leaves as it was. ``make eco2-points`` prints the comparison after the sign-off, and fails on a
point in a unit that the ECO changes or in a unit where the compact's check left none.

Patch
~~~~~

The patch is written by hand in ``eco2/patch.txt``: each new net with the function of the spare
that drives it and its inputs, and each pin of a released cell that moves onto a new net.
``eco2/derive.py`` checks it and places it. It simulates the compact's final netlist with the
patch against the new synthesis on random patterns, and every register must give the same next
state (Verification, section Patch simulation). It refuses a patch that touches a net with
wiring on M6 or above. It then
maps each function onto the nearest free spare of a type that can give it, in file order, and
writes the list of spares taken. The functions on paths into ``hist_tready`` come first in the
file, so that they take group 20 beside the input unit, because a detour of 20 um through an x1
spare cost about 190 ps at SS on bank 1's path in a trial. The new nets carry the prefix ``eco2_``
in the netlist.

.. list-table::
   :header-rows: 1

   * - Spare
     - Place (um)
     - Function
     - Inputs and output
     - Pins moved onto the output
   * - ``spare_g20_flop``, SDFHx1
     - 56.322, 71.820
     - Register ``u_input.beat_out_of_range``
     - D from ``range_test``. QN is ``range_good`` (not out of range) on the flop's chain net
       ``spare_g20_flop_scan``, which still feeds the next scan input
     -
   * - ``spare_g20_nor2_0``, NOR2x1
     - 53.784, 71.820
     - NOR2
     - ``_26502_``, ``taken2_bad`` to ``state2``
     - ``_47718_/B``, bank 2's state branch, in place of inverter ``_47716_``
   * - ``spare_g20_nor2_1``, NOR2x1
     - 54.108, 71.820
     - NOR2
     - ``net935`` (bank 2 not taken), ``range_good`` to ``taken2_bad``
     -
   * - ``spare_g20_aoi22``, AOI22x1
     - 54.432, 71.820
     - AOI22, one pair of inputs joined
     - ``_08373_`` (``allocate``), ``range_bad``, ``_26484_`` twice to ``late_n``
     - ``_47824_/A2``, receiver next state bit 1
   * - ``spare_g20_nand2_0``, NAND2x1
     - 53.136, 71.820
     - NAND2
     - ``_08373_``, ``range_good`` to ``claim_n``
     - ``_47821_/B2``, receiver next state bit 0
   * - ``spare_g20_nand2_1``, NAND2x1
     - 53.460, 71.820
     - NAND2
     - ``net981`` (bank 3 taken), ``range_good`` to ``taken3_n``
     - ``_47727_/B2``, bank 3 state bit 0
   * - ``spare_g20_oai22``, OAI22x1
     - 54.972, 71.820
     - NAND2, inputs joined in pairs
     - ``_26503_`` (bank 1 taken), ``range_good`` to ``taken1_n``
     - ``_47707_/C1``, bank 1 state
   * - ``spare_g20_inv_0``, INVx1
     - 52.272, 71.820
     - INV
     - ``claim_n`` to ``claim``
     - ``_47696_/A2``, bank 0 state
   * - ``spare_g20_inv_1``, INVx1
     - 52.434, 71.820
     - INV
     - ``taken3_n`` to ``taken3``
     - ``_47732_/A2``, bank 3 state bit 1
   * - ``spare_g16_inv_1``, INVx1
     - 52.434, 51.840
     - INV
     - ``range_good`` to ``range_bad``
     -
   * - ``spare_g16_inv_0``, INVx1
     - 52.272, 51.840
     - INV
     - ``late_n`` to ``late``
     - ``_47860_/A1``, framing error
   * - ``spare_g16_nand2_1``, NAND2x1
     - 53.460, 51.840
     - INV, inputs joined
     - ``net1281`` (core not in reset) to ``reset``
     -
   * - ``spare_g16_nor2_0``, NOR2x1
     - 53.784, 51.840
     - NOR2
     - ``reset``, ``claim`` to ``framing_hold``
     - ``_47860_/B``, framing error
   * - ``spare_g16_nand2_0``, NAND2x1
     - 53.136, 51.840
     - NAND2
     - ``net2874``, ``net2871`` (D of ``beat_data[15]`` and ``[14]``) to ``range_high``
     -
   * - ``spare_g16_oai22``, OAI22x1
     - 54.972, 51.840
     - NAND2, inputs joined in pairs
     - ``net2862``, ``net1533`` (D of ``beat_data[13]`` and ``[12]``) to ``range_low``
     -
   * - ``spare_g16_nor2_1``, NOR2x1
     - 54.108, 51.840
     - NOR2
     - ``range_high``, ``range_low`` to ``range_test``
     - ``spare_g20_flop/D``
   * - ``spare_g06_xor2``, XOR2x1
     - 135.540, 11.880
     - XOR2
     - ``net4026`` (D of ``u_ring.ring_out_data[0]``), ``_27129_`` (``ID`` read select) to
       ``revision0``
     - D of ``u_ring.ring_out_data[0]``
   * - ``spare_g07_xor2``, XOR2x1
     - 155.520, 11.880
     - XOR2
     - ``_27048_`` (D of ``u_ring.ring_out_data[1]``), ``_27129_`` to ``revision1``
     - D of ``u_ring.ring_out_data[1]``
   * - ``_47716_``, INVx1, released
     - 49.842, 71.010
     - INV
     - ``_08380_`` (bank 1 not taken) to ``_26503_`` (bank 1 taken)
     - Its input moves from ``_26502_``, and its output now feeds ``spare_g20_oai22``

Group 20 lies in the histogram channel beside the input unit, at x = 52 to 56 um and y = 71.8 um,
and takes the nine functions on paths into ``hist_tready``: every gate of the group but its XOR2
and its two buffers, and its flop. Group 16, 20 um to the south, takes the range decode, the
``range_bad`` inverter and the framing error terms. Groups 6 and 7, by the ring node at y = 11.9
um, take the two XOR2s. Once bank 2's branch reads ``state2``, the released inverter ``_47716_``
beside bank 1's state logic has no load, so it gives bank 1's ``taken`` for ``taken1_n`` and no
spare inverter is needed there. The patch has 17 new nets, touches 19 released nets and moves 12
pins.

Metal only
~~~~~~~~~~

The ECO runs in stages on the compact's final database, each saving its result under
``build/eco2/flow``:

#. ``eco2/patch.tcl`` edits the netlist by name. It clears dont_touch on the spares taken and on
   the nets that they leave, connects their pins and the moved pins, and writes the nets whose
   pins changed: the 17 new nets, the 19 released nets that gained or lost a pin, the five tie
   nets that lost a pin (``spare_g06_tie_gates_net``, ``spare_g07_tie_gates_net``,
   ``spare_g16_tie_gates_net``, ``spare_g20_tie_gates_net`` and ``spare_g20_tie_flop_net``) and
   the flop's chain net ``spare_g20_flop_scan``, 42 in all.
#. ``eco2/route.tcl`` routes those nets in a scratch session read from the patched DEF. Every
   other net is turned into special wiring with its own shapes, so that the router takes it as
   fixed metal and moves none of it. The patch nets' old wiring is removed, and they are routed
   on M2 to M5. A patch net with wiring on M6 or above stops the stage.
#. ``eco2/splice.py`` puts the routed entries of the patch nets into the patched DEF in place of
   their old ones, and checks that each keeps its pins.
#. ``eco2/check_route.tcl`` runs the router's rule check on the spliced layout, with every net
   ordinary wiring again. ``eco2/route_nets.py`` reads its violations. A neighbour in a violation
   with a patch net is routed again with the patch in the next round, unless it is a clock net or
   has wiring on M6 or above, in which case the place is blocked for the next round. The loop
   stops after four rounds.
#. ``eco2/finish.tcl`` reads the spliced DEF back as the final database, writes its netlist and
   extraction and times it in both modes. The GDS is merged from that DEF.

Tie nets must be routed again (design review, finding 32). Every gate input of a group shares
``spare_gNN_tie_gates_net`` and the flop's D has ``spare_gNN_tie_flop_net``. If a tie net that
loses a pin kept its wiring, its via and M2 on the freed pin would short the new signal to the
tie cell, so its wiring is removed and it is routed as a patch net. The scratch session reports
violations among the held special wiring (32,511 in the trial, of minimum area, corner spacing
and line-end spacing, none on a patch net), which come from turning the nets into special
wiring. The rule check on the spliced layout, with every net ordinary, is the one that counts.
In the trial it found 4 violations after the first round, 2 after the second and none
after the third. Two neighbours, ``_07994_`` and ``_26513_``, joined the patch, so 44 nets were
routed, with 51 um of wire on M2, 103 um on M3, 174 um on M4 and 248 um on M5.

The sign-off's ``[frozen]`` table starts from the compact's final DEF and keeps the ports, pins,
pin order, outline, placement, base layers and clock tree with no exception. Its layer list holds
M6 to M9 and V5 to V9. Goals hold the cells added, removed, moved and resized at 0 and the nets
rerouted at the patch's 44. The patch draws no M1 wire, but the frozen check counts the M1
enclosure of every new V1 via as an M1 change (40 in the trial, with M1 in the layer list), so
M1 is listed as changed.

.. list-table::
   :header-rows: 1

   * - Masks
     - Release 1.4
   * - Base layers (every cell in its place, fill included), M6 to M9, V5 to V9
     - Held, and checked by the sign-off's ``frozen`` item
   * - M1 to M5, V1 to V4
     - Changed by the patch's wiring, M1 only by the enclosures of the new V1 vias

Timing
~~~~~~

No cell can be sized or added, so the levers are the choice of spare group, the tap point and
the route's layers and length. After the route the whole design is timed in both modes at every
corner, because splicing can still move a coupling neighbour. Worst slack of the changed paths,
setup at SS and hold at FF, on the flow's extraction of each final layout (``make eco2-paths``):

.. list-table::
   :header-rows: 1

   * - Path group
     - Endpoints
     - Release 1.3
     - Release 1.4
   * - Bank state
     - 8
     - +235.2 ps, +61.1 ps
     - +208.5 ps, +61.2 ps
   * - Bin counter
     - 8
     - +217.7 ps, +73.2 ps
     - +216.7 ps, +73.3 ps
   * - ``u_input.hist_tready``
     - 1
     - +44.9 ps, +40.8 ps
     - +11.0 ps, +41.3 ps
   * - Header clock-gate enables
     - 28
     - +370.5 ps, +93.0 ps
     - +295.9 ps, +93.1 ps
   * - Receiver state
     - 2
     - +312.3 ps, +62.2 ps
     - +264.9 ps, +62.7 ps
   * - Framing error
     - 1
     - +207.7 ps, +64.0 ps
     - +256.3 ps, +64.1 ps
   * - D of the new flop, from the ``hist_tdata[15:12]`` pins
     - 1
     -
     - +178.7 ps, +63.5 ps
   * - ``ID`` read data, ``u_ring.ring_out_data[1:0]`` (``ring_clk``)
     - 2
     - +4,008.4 ps, +24.0 ps
     - +3,924.5 ps, +53.3 ps

On the whole design the sign-off reads a setup slack in ``func`` of +22.6 ps at SS, at
``u_input.hist_tready``, +236.5 ps at TT and +298.1 ps at FF, and hold slack of +25.4, +14.5 and
+9.3 ps, against +24.5 ps of setup at SS (in the filter output lanes) and +25.3, +14.4 and +9.3
ps of hold in release 1.3 (run 018). The ``shift`` mode keeps +544.5 ps of setup at SS. The flow's
own extraction reads ``hist_tready`` at +11.0 ps, 11.6 ps under the sign-off's figure, where in
release 1.3 it read the worst path 4.5 ps under the sign-off's. Those two figures are of
different endpoints. On ``hist_tready`` release 1.3 has the same gap, 11.5 ps, most of it from the
extraction, and the 4.5 ps was that of its worst path in the filter output lanes (section Release
1.5: 12-tap derivative, Flow and sign-off extraction). The new flop's data comes from the
``hist_tdata[15:12]`` pins and is tapped at the D inputs of the beat register's bits 15:12, after
the cells that give those bits their input hold delay, so that the same cells hold the new flop
(+63.5 ps at FF).

The patch was reached in four attempts:

#. The allocation and the ``taken`` terms gated where they are shared (``_26493_``, ``_08381_``,
   ``net1479``). Those nets have wiring on M6 and M7, which the frozen layers refuse, so taps are
   now limited to nets without wiring on M6 and above, and ``derive.py`` checks it.
#. Bank 2 cut after its merge point, with two spares in series from group 16. ``hist_tready``
   ended at -69.7 ps, so the cut moved to the branch, in place of its inverter.
#. An AOI22 with a doubled input on that branch gave -24.5 ps, and a NOR2 in its place +2.8 ps on
   the flow's extraction and +15.2 ps in the sign-off.
#. The functions ordered so that every one on a path into ``hist_tready`` takes group 20, with
   the released inverter ``_47716_`` reused for bank 1, gave +11.0 ps on the flow's extraction
   and +22.6 ps in the sign-off.

Spare cells after the fix
~~~~~~~~~~~~~~~~~~~~~~~~~

The patch writes the list of spares that it takes, ``build/eco2/patch/taken.txt``, with the
function of each. On the ECO layout the project's spare check exempts exactly those from the
tie, load and chain rules and still holds every other spare to them, and the spare list is
written again from the ECO layout, each taken spare marked with its function.

Of the 326 spare cells, 18 are taken and 308 are left: 19 groups whole, groups 6 and 7 without
their XOR2, group 16 with its two buffers, AOI22, XOR2 and flop, group 20 with its two buffers
and XOR2, and the three ``ring_clk`` flops. Without the tie cells these are 46 BUF, 42 INV, 42
NAND2, 42 NOR2, 22 AOI22, 21 OAI22 and 21 XOR2, and 25 flops, 22 in ``clk`` and 3 in
``ring_clk``. Groups 16 and 20 are the only groups in the histogram channel, so a later fix in
the input unit that needs more than they have left reaches group 10 in the bus band, 40 um south
of group 20.

Release 1.5: 12-tap derivative
------------------------------

The long-range channel of the next sensor module fires longer laser pulses, which a 128-bit
template cannot match at full precision, whether as 8 taps of 16 bits or as 12 taps of 10 bits.
Release 1.5 is the function of release 1.4 with 12 coefficients of 16 bits, 192 bits a template.
The template store becomes a fakeram_256x64, the banks' macro, because no smaller SRAM of the kit
holds 192 words of 64 bits, so the block has five equal macros. The derivative is a new
implementation from its own synthesis at 941 ps, in its own 2:1 outline at 54%, with the ports of
release 1.4 on the same edges and in the same order. Releases 1.0 to 1.4 stay as they are. Its
files are under ``taps12/``, its stages run under ``build/taps12``, and it is signed off in its
own configuration, ``vanderhoof_hpu_taps12``. The registers, the template memory, ``ID`` and the
reset edges that firmware sees are given in the Vanderhoof-HPU interface document (section
12-tap derivative).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - Function
     - Release 1.1 with the zone range check
     - Release 1.4's with ``TAPS`` = 12 and 16-bit coefficients. Every unit after the filter
       takes the wider sums.
   * - RTL, model, bench
     - ``rtl/`` with ``eco/rtl.patch`` and ``eco2/rtl.patch``, ``tb/`` with ``eco/bench.patch``
       and ``eco2/bench.patch``
     - The same, then ``taps12/rtl.patch`` and ``taps12/bench.patch``, applied after the patches
       of ``eco/`` and ``eco2/`` to a copy under ``build/taps12`` by ``make taps12-source``,
       which also generates the vectors again. The locked files do not change.
   * - Parameters
     - ``TAPS`` = 8 with a fixed template of 128 bits, W = 16, A = 35
     - ``TAPS`` = 12, ``TEMPLATE_BITS`` = 192, W = min(16, floor(``TEMPLATE_BITS``/``TAPS``)) = 16,
       A = 16 + W + ceil(log2 ``TAPS``) = 36
   * - Template store
     - ``sram_128x64`` (fakeram7_128x64, 16.72 x 21.6 um), template t at words 2t and 2t+1
     - ``sram_256x64`` (fakeram_256x64, 16.72 x 42.0 um), template t at words 4t to 4t+2, word
       4t+3 never used
   * - Ring registers
     - ``TEMPLATE_DATA0`` to ``TEMPLATE_DATA3``
     - ``TEMPLATE_DATA0`` to ``TEMPLATE_DATA5``, the two new ones at 0x0B and 0x0C
   * - ``ID``
     - {0x48, 0x08, ``NODE_ID``, 0x02}
     - {0x48, 0x0C, ``NODE_ID``, 0x03}. The revision tells firmware the template format (design
       review, finding 36).
   * - Template reads and writes in the sequencer
     - Reads at steps 1 and 2. A two-cycle write is not begun in the cycle that decides a start
       nor at steps 0 and 1.
     - Reads at steps 1 to 3, captured at steps 2 to 4, first pair at step 5 as before. A
       three-cycle write is not begun in the cycle that decides a start nor at steps 0 to 2,
       and a start waits while a write is in its three cycles (design review, finding 34).
   * - Template rewritten after a core reset
     - Words at ``clk`` edges 7 and 8, acknowledge at edge 10
     - Words at edges 7, 8 and 9, acknowledge at edge 11 (design review, finding 35)
   * - Echo beat
     - Amplitude of 35 bits in the 40-bit field
     - Amplitude of 36 bits, layout unchanged
   * - Throughput
     - 520 cycles a histogram
     - 520 cycles a histogram without template writes
   * - Clocks, modes, port budgets
     - As in 1.0
     - As in 1.0
   * - Vt mix, IR drop, layers
     - As in 1.0
     - As in 1.0, with 3 mW for each of the five SRAMs in the IR check
   * - Spare cells
     - 308 of the compact derivative's 326 left
     - 35 groups and three ``ring_clk`` flops, 494 cells
   * - Pins
     - Edges, order and positions of release 1.3
     - The same edges and order, at new positions
   * - Outline
     - 160.380 x 80.190 um, 68% on the floorplan
     - 194.400 x 97.200 um, 54% on the floorplan

RTL
~~~

The patch makes the template width a parameter, ``TEMPLATE_BITS``, of the top and of every unit
that carries the template or the sums, and W follows from it and ``TAPS``. The sequencer picks
its template store in a generate branch. Above two words a template it has the 256x64 store
(``u_sequencer.wide.u_template.u_ram``) with a third write state, and otherwise the 128x64 store
and the logic of release 1.4 (``u_sequencer.narrow.u_template.u_ram``). The ring node gains
``TEMPLATE_DATA4`` and ``TEMPLATE_DATA5`` only in its wide branch, and its revision is 0x03 there
and 0x02 otherwise. The other units take the wider coefficients and sums from W and A.

At release 1.4's parameters (``TAPS`` = 8, ``TEMPLATE_BITS`` = 128) the patched RTL synthesizes
to release 1.4's netlist byte for byte, but for the template store's instance name, which gains
the name of the generate branch. ``make taps12-narrow`` synthesizes the patched RTL at those
parameters, renames the instance back and compares the two files. Its failing case, ``make
taps12-narrow-case``, makes the write guard's bound one step longer and must give another
netlist. A first synthesis at 12 taps, before the ring node and the sequencer were written so
that the narrow branch keeps release 1.4's logic, had 35,053 cells.

Sizing
~~~~~~

The filter alone was synthesized at both sizes with the full flow's libraries, barred cells and
register policy at 941 ps (``make taps12-filter-size``), and the whole design at 12 taps by the
flow's synthesis (``make taps12-synth``). The 8-tap design is release 1.4's netlist from the
same synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 taps, W = 16
     - 12 taps, W = 16
     - Ratio
   * - Filter alone, cells
     - 11,763
     - 17,096
     - 1.45
   * - Filter alone, registers
     - 1,450
     - 2,099
     - 1.45
   * - Filter alone, cell area
     - 1,741.5 um2
     - 2,544.7 um2
     - 1.46
   * - Design at synthesis, cells, macros included
     - 28,385
     - 35,204
     - 1.24
   * - Design at synthesis, registers
     - 6,747
     - 7,689
     - 1.14
   * - Design at synthesis, standard-cell area
     - 4,416.2 um2
     - 5,419.2 um2
     - 1.23

The synthesis reports 7,512.1 and 8,859.0 um2 for the two designs, which include the library
area of the macros (3,095.9 and 3,439.9 um2). The standard-cell area above leaves it out.

The estimate for this release scaled the 8-tap filter of section Sizing, 13,419 cells, by 1.45
for 24 multipliers in place of 16, three groups of four products a lane and wider sums. It put
the filter at about 19,500 cells, and the design at about 34,500 at synthesis and 39,000 placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - Filter at 12 taps
     - About 19,500
     - 17,096
   * - Design at synthesis
     - About 34,500
     - 35,204
   * - Design placed, spares included
     - About 39,000
     - 38,196, of which 494 spares
   * - Design at the end of the first full pass
     -
     - 39,651

The scaling of x1.45 held, but its base was high. The 13,419 cells of section Sizing came from an
older synthesis, and the 8-tap filter now synthesizes to 11,763. The whole 8-tap design comes to
nearly the same total as then (28,385 against 28,397), so the design estimate held within 2% at
synthesis and at placement. The locked cells limit of 80,000 is twice the estimate. The
sign-off's size check reads "the design has 35188 of the 80000 cells planned".

Outline
~~~~~~~

The outline is derived as in section Floorplan, from the derivative's own synthesized netlist
after the scan swap. The cells count 5,979.4 um2 with every DFFHQN at the area of its SDFH twin.
The spare groups that the core's 20 um grid holds add 53.7 um2, and since the group count
depends on the core, the two are solved in turn until the count repeats (35 groups). The five
macros add 3,511.2 um2. At 54% these ask for a core of 17,675 um2, which rounds to 344 rows and
3,520 sites. The core top at y = 95.040 um lies on an M4 track, so the margins stay equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Forecast
     - Derived (run 020)
   * - Core
     - About 18,000 um2
     - 190.080 x 92.880 um, 17,654.63 um2
   * - Die
     - About 196.5 x 98.2 um, 19,300 um2
     - 194.400 x 97.200 um, 18,895.68 um2
   * - Margins
     - 2.16 um
     - 2.16 um on every side
   * - Cells and macros in the core, floorplan
     - 54%
     - 54.1%
   * - Cells and macros in the core, end of the first full pass
     -
     - 56.2% (project's check), 56.6% (sign-off)

The forecast let the cells grow by about 1,300 um2 over release 1.1's 4,895.2 um2. They grew by
1,084 um2, so the die came out 2.1% under the forecast.

Floorplan
~~~~~~~~~

The bands of 1.0 stay in their order from north to south, because the data flow has not
changed. The SRAM row hangs from the top of the core and is packed to the west: bank 0 (MY), an
8 um pin channel, bank 1 (R0), the histogram channel under the ``hist_*`` pins, bank 2 (MY), an
8 um channel, bank 3 (R0), a halo, and the template store (MY), now as tall as the banks, with
its pins facing east. The row ends at x = 120.6 um, and the room east of it, 71.6 x 42.0 um,
holds the filter's coefficient registers and multipliers (mean x = 150 um for the filter's
registers in the final layout).

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
     - Density placed
     - Density final
   * - North, y 51.0 to 95.0 um
     - The SRAM row, input stage and pile-up corrector in the histogram channel, sequencer by the
       template store, the filter east of the row
     - 45.5%
     - 45.9%
   * - Bus band, y 34.8 to 51.0 um
     - The three image-bus stages in their fences, the pile-up corrector in the west half and
       the filter's adder trees in the east half
     - 34.7%
     - 36.9%
   * - South, y 2.2 to 34.8 um
     - From west to east the echo FIFO, the finalizer and peak search, the background estimator
       and the ring node. ``clk``, reset and test pins at mid-south.
     - 47.8%
     - 48.6%

Each image-bus stage's 257 flops and its clock gate, 258 cells with 93.9 um2, sit in a fence of
11.6 um across the band (y 34.830 to 51.030 um): stage 1 at x 6.160 to 17.770 um, stage 2 at
91.422 to 103.032 um and stage 3 at 176.630 to 188.240 um. Their flops placed at mean x = 11.5,
96.9 and 181.9 um. As in release 1.3, partial blockages outside the fences let global placement
fill the band to 60% at most, and they are removed after global placement. The band stays well
under the 52% of release 1.1. The placement density is 0.62.

The south band's units lie in the order of release 1.3, with mean register positions in the final
layout at x = 13 um for the echo FIFO, 49 and 58 um for the finalizer and the peak search, and 93
um for the background estimator. The ring node's registers lie at mean x = 129 um rather than by
its pins at x = 166 to 191 um. The ring node is left unguided, because its ports have budgets of 5
ns, and its paths placed at +185.7 ps.

The spare groups stand on the grid of 20 um as in release 1.3, 35 groups of the same 14 cells,
with three ``ring_clk`` spare flops and their tie cell by the ring node at x = 132 to 134 um.
The 494 spare cells take 53.7 um2.

Power grid
~~~~~~~~~~

The grid keeps the structure of release 1.3: M1 and M2 rails, M5 straps every 5.4 um and every
2.7 um in the bus band (69 extra straps, 6,312 vias and 2,104 via patches), M6 straps outside
the band, M7 where vias to M8 land, M8 and M9 straps every 10.8 um with the supply pins on M9.
M5 straps cross the M4 supply pins of every macro, the template store included. The sign-off
feeds 18 M9 straps a rail, each at y = 23.6 and 73.6 um.

The forecast took the method of release 1.3. The SRAM power stays where it is and the sign-off
adds 3 mW for each of the five macros to what their views give. The cells' power was expected to
grow by about a quarter over release 1.1's 10 mW, spread over 14,143 um2 of rows in place of
11,758 um2, a current density 1.04 times that of 1.1. The grid of 1.1 would then give about
1.64% x 1.04 = 1.7%, under the 1.8% aimed at, before the band straps lower the bus band. The
sign-off's IR check on the first routed layout (run 020), read by band with
``scripts/ir_by_band.py``, gave at most 1.45%:

.. list-table::
   :header-rows: 1

   * - Band
     - VDD, worst (mean)
     - VSS, worst (mean)
   * - North
     - 1.12% (0.19%)
     - 1.45% (0.42%)
   * - Bus band
     - 0.70% (0.40%)
     - 0.94% (0.59%)
   * - South
     - 0.65% (0.22%)
     - 0.81% (0.18%)

The worst point is on VSS at (21.5, 94.5) um, at the top of the pin channel between banks 0 and 1,
21 um north of the nearer row of feed points. The bus band, where releases 1.2 and 1.3 peaked, is
at 0.94%. The cells drew about 11.3 mW of the 41.3 mW at TT, 13% more than in release 1.1 rather
than a quarter.

Timing
~~~~~~

The gate of finding 37 of the design review decides detailed routing: placed worst setup slack at
or above zero at SS with scan flops, clock gates, 5% OCV and 28 ps of uncertainty, SLVT under 20%
of the cells, and no global-route overflow. The placed trial of run 020 met it, with a worst slack
of +12.08 ps and no negative slack, a worst hold slack of +17.58 ps, and SLVT on 14.8% of the
cells. Worst setup slack at SS in ``func`` (``make taps12-units``):

.. list-table::
   :header-rows: 1

   * - Unit or port path
     - Placed (run 020)
     - Endpoints within 60 ps
   * - Filter output lanes
     - +12.1 ps
     - 162
   * - Pile-up, other (running sum)
     - +27.1 ps
     - 1
   * - Pile-up divider stages
     - +34.9 ps
     - 5
   * - Finalizer divider
     - +40.2 ps
     - 4
   * - Peak search
     - +80.6 ps
     - 0
   * - Finalizer, other
     - +95.7 ps
     - 0
   * - Background
     - +122.5 ps
     - 0
   * - Input buffer
     - +146.1 ps
     - 0
   * - Echo FIFO
     - +166.2 ps
     - 0
   * - Clock-gate enables
     - +179.8 ps
     - 0
   * - Ring node and crossings
     - +185.7 ps
     - 0
   * - Sequencer
     - +216.0 ps
     - 0
   * - SRAM inputs
     - +262.3 ps
     - 0
   * - Image bus
     - +364.2 ps
     - 0
   * - Filter, other
     - +381.7 ps
     - 0
   * - ``hist_tdata``, ``hist_tvalid``, ``hist_tlast`` in
     - +291.2 ps
     -
   * - ``hist_tready`` out
     - +325.7 ps
     -
   * - ``echo_tready`` in
     - +166.2 ps
     -
   * - ``echo_tdata``, ``echo_tuser``, ``echo_tvalid``, ``echo_tlast`` out
     - +361.2 ps
     -
   * - ``img_in_*`` in
     - +345.1 ps
     -
   * - ``img_out_*`` out
     - +277.0 ps
     -

The worst placed path runs from ``u_filter.window[100]`` to ``u_filter.output_lane[1].low[143]``
through a 16 x 8 partial product, 26 cells, arriving at 878.0 ps against 890.1 ps required. The
placed cells were 14.8% SLVT, 23.4% LVT and 61.8% RVT of 38,196 (15.0%, 23.7% and 61.3% without
the spares).

Global routing ended with no overflow. Its first pass left 3,807 tracks over capacity, which
three more iterations cleared. The router used 20.6% of its tracks (M2 18.9%, M3 20.6%, M4
33.7%, M5 10.3%, M6 31.8%, M7 9.4%), and its tightest area, at (73.0, 58.1) to (75.2, 60.4) um,
is at 92%. Read from the guides by band (``make taps12-congestion``), the mean demand on M4 and
M6 is 60.8% and 61.1% in the bus band, 17.9% and 18.8% in the north band, and 36.8% and 21.0% in
the south band, each under the compact derivative's.

Pipeline stages
~~~~~~~~~~~~~~~

No pipeline stage was added. The gate held with the filter lanes at +12.1 ps placed, and the
sign-off's worst path at SS lies in the finalizer's divider (``u_finalize.remainder[31]``, +24.0
ps), not in the filter. The filter's window is therefore the one that the 12 taps give with the
plan's gap:

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 taps
     - 12 taps
   * - C = floor((``TAPS`` - 1)/2)
     - 3
     - 5
   * - Lead, LEAD = (``TAPS`` - C)/2, pairs
     - 2
     - 3
   * - Window, SPAN = 2 LEAD + 2 + C, bins
     - 9
     - 13
   * - Latency, DEPTH = LEAD + 3, cycles
     - 5
     - 6

The gap of G = 8 cycles flushes the lead of three pairs, so the throughput stays at 520 cycles a
histogram, which the bench measured at L = 1 and L = 4.

First full pass
~~~~~~~~~~~~~~~

Run 020 took the placed trial through the clock tree, routing, fill and leakage recovery to the
GDS, with the layout scripts of commit ``445eb8a``. Worst slack in the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
     - ``shift`` setup at SS
   * - After routing
     - +25.40 ps
     - +25.97 ps
     - +296.59 ps
     - +10.21 ps
     - +503.62 ps
   * - Final, before leakage recovery
     - +34.75 ps
     - +24.15 ps
     -
     - +8.53 ps
     -
   * - Final, after leakage recovery
     - +20.00 ps
     -
     -
     - +8.53 ps
     -

Detailed routing left no violation and no antenna violation, and the clock skew at SS is 27.2
ps. Leakage recovery returned 4,473 LVT and 2,587 SLVT cells to RVT, and the standard-cell
leakage at TT went from 63.97 to 44.94 uW. The Vt shares are 7.4% SLVT, 11.8% LVT and 80.8% RVT
without the spares, the figure against the limit, and 7.3%, 11.7% and 81.0% with them. The
eight ``clk`` chains hold 893 or 894 flops and the ``ring_clk`` chain 574, and no ``scan_en``
net drives more than 46 enables. The project's own checks (``make taps12-checks``) all pass,
and the failing cases ``taps12-check-floorplan-case`` (a histogram pin moved south and the
template store turned) and ``taps12-spares-case`` (four spoiled spares) fail as they must. The
stages from floorplan to placement took 56 s, the clock tree 40 s, routing 45 s, the finish 17 s,
leakage recovery 371 s and the GDS 45 s.

The sign-off (``signoff run signoff/vanderhoof_hpu_taps12.toml``, 1,411 s, on the final DEF
with sha256 ``3435ba5a``) ended in "SIGNOFF FAIL vanderhoof_hpu_taps12 (not signed off): 27 passed; failed:
frozen, electrical, record; not applicable: antenna, rebuilt, levels, faults".

.. list-table::
   :header-rows: 1

   * - Item
     - Class
     - Cause
     - Action
   * - ``frozen``
     - Configuration
     - ERROR. The check could not read release 1.4's final DEF, because fakeram7_128x64 was
       not listed as a macro.
     - The configuration lists it. Run again with ``--only frozen,macros``, ``frozen`` passes
       (2 of 2, ports and pin order kept) and ``macros`` 7 of 7.
   * - ``electrical``
     - Design
     - Max slew at SS of 0.329 ns on 7 ``scan_en`` pins against 0.32 ns, in ``func`` and
       ``shift``, worst at ``u_pileup.stage_first[6]$_DFF_P_/SE`` (0.329 ns) and
       ``clockgate$_450/SE`` (0.3273 ns). The ``scan_en`` tree's buffers are kept from setup
       repair, as in release 1.3.
     - On the pending list, to be closed before the release
   * - ``record``
     - Record
     - No row yet in ``runs/signoff.csv`` for the new configuration
     - Recorded with ``--record`` in the next run

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 020
   * - Setup in ``func``, SS, TT, FF
     - +24.0, +249.7, +309.9 ps, worst at ``u_finalize.remainder[31]``
   * - Setup in ``shift``, SS, TT, FF
     - +517.1, +646.2, +719.0 ps
   * - Hold in ``func``, SS, TT, FF
     - +23.8, +14.3, +8.2 ps
   * - Clock skew, port skew
     - 21.4 ps, 12.1 ps
   * - Power at TT
     - 41.316 mW, of which SRAMs 29.975 mW and leakage 0.702 mW
   * - Static IR drop
     - 1.449% (10.1 mV)
   * - DRC
     - 0 violations in the 40 of 200 windows checked
   * - LVS, equivalence, RTL, gate simulation
     - Pass, pass, pass, 24 of 24
   * - Bench
     - 520 cycles a histogram (L = 1 and L = 4 also 520), 100% lines and 99.39% branches
       covered, mutants 100%, control 95.0%
   * - Cells
     - 35,199 synthesized, 39,651 placed, 6,417 um2, 56.6% of the core
   * - Wire length, timed endpoints
     - 274,329 um, 41,976

Flow and sign-off extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final figures are set with its own extraction, so closure needs to know how far the
sign-off reads from them. ``make taps12-extraction`` times the sign-off's ten worst setup
endpoints at SS in ``func``, and ``u_input.hist_tready``, with the flow's timer on the flow's SPEF
and on the sign-off's, and splits the gap into launch clock, capture clock and data path. The same
comparison was made for ``hist_tready`` on releases 1.4 and 1.3 from run 019's folders (``make
eco2-extraction`` for release 1.4).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flow timer, sign-off SPEF
     - Gap
     - Of it, extraction
   * - Ten worst, release 1.5
     -
     -
     -
     - +3.8 to +5.1 ps
     - +3.2 to +5.1 ps
   * - ``hist_tready``, release 1.5
     - +124.4 ps
     - +108.6 ps
     - +118.5 ps
     - +15.8 ps
     - +9.9 ps
   * - ``hist_tready``, release 1.4
     - +22.6 ps
     - +10.9 ps
     - +22.1 ps
     - +11.6 ps
     - +11.2 ps
   * - ``hist_tready``, release 1.3
     - +56.4 ps
     - +44.9 ps
     - +55.8 ps
     - +11.5 ps
     - +10.8 ps

On the ten worst endpoints the launch and capture clocks agree within 3.4 ps, and the sign-off's
extraction gives the data nets 7 to 14% less wire capacitance. Three gaps exceed 10 ps, all on
``hist_tready``. In release 1.4 the extraction gives 11.2 ps of the 11.6 ps, over 15 data nets
with 6.4% less wire capacitance, each stage 0.5 to 1.3 ps faster, and the clock paths agree
within 0.1 ps. In release 1.3 it gives 10.8 ps of 11.5 ps, over 18 nets with 13.6% less. In
release 1.5 it gives 9.9 ps, over 15 nets with 14.9% less, and the timers differ by the other
5.9 ps. There the launch and capture clocks share five buffers, among them a leaf buffer that
drives a level-4 buffer, and the flow's timer removes 34.7 ps of reconvergence pessimism. The
5.9 ps was not traced further.

Release 1.3 therefore had the same gap on ``hist_tready``. The 4.5 ps quoted for it in section
Release 1.4 was the gap on the worst path of that design, in the filter output lanes, which is
another endpoint. The gap grows with the number of stages of slow (RVT) cells with short nets on a
path, since the sign-off's extraction gives those nets 6 to 15% less wire capacitance. The flow's
extraction is the pessimistic one on every path compared.

RTL freeze
~~~~~~~~~~

The derivative's RTL, ``taps12/rtl.patch``, is frozen at commit ``3659c62``, the RTL of run 020.
From the freeze on, a change to it needs a reason from a report, a review or a failing test.

Closure
~~~~~~~

Run 022 closed the derivative from the layout of run 020, with the RTL, the synthesis and the
floorplan unchanged, and the outline of run 020 became a locked goal of at most 18,990 um2 on
``die_area_um2``. Three changes went into one run, each at its cause.

*The* ``scan_en`` *tree.* Every mode holds ``scan_en`` by case analysis, in ``func`` at 0 and in
``shift`` at 1, so the flow's timer propagates no transition on its nets, and neither the resize
stage that buffers it nor any later repair saw its slew. The tree that the resize stage built
had an INVx1, ``rebuffer141``, on 106 um of wire with six loads: 364 ps at placement once the case
analysis is lifted, 319 ps in the flow's timer on the routed extraction and 0.329 ns in the
sign-off, whose timer gives constant nets their slew. The place stage of the derivative
(``taps12/detail_place.tcl``) now lifts the case analysis on ``scan_en`` in its own session,
turns the tree's cells to RVT, as leakage recovery would later, and repairs with 25% of each slew
limit in hand (``scan_enable_slew_margin``), which covers the placement estimate against the
routed wire and the two extractions. The repair found 8 slew violations with that margin,
resized 5 cells and added 4 buffers; the tree then keeps its buffers out of setup repair, as
before. On the final layout the worst ``scan_en`` pin is
``u_filter.output_lane[1].group[0].partial[12]`` SE at 0.223 ns at SS in both modes, measured
with the sign-off's extraction (``make taps12-scan-enable``), and the sign-off's worst slew of the
whole design is 0.2285 ns on a hold buffer. The pending row is gone.

*The ring node.* The filter's lanes had filled the south-east corner, so the ring node sat at a
mean x of 129 um, 40 to 60 um west of its pins. Its named cells (``u_ring``, ``u_reset_ring``, 573
cells, 208.9 um2) now belong to an inclusive region from the core's south-east corner to 10 um
west of the westmost ring pin, x 156.080 to 192.240 um and y 2.160 to 16.740 um, sized for them
at 40%. Other cells may share the region, and the spare grid does not count it as a keepout, so
the spare groups stand where they stood. The region exists from the first placement on, which
orders the ring chain, and the three ``ring_clk`` spare flops follow the ring node to (170.9,
11.1) um. Judged at placement against the gate of finding 37, it holds: worst slack +13.97 ps at
SS (run 020: +12.08 ps), SLVT 18.2% (14.8%), no overflow (1,789 tracks over on the first routes,
3,807 in run 020, cleared in three iterations). The region is kept. Its price is paid elsewhere:
the filter, moved out of the corner, fills more of the south band, the pile-up dividers' worst
placed slack falls from +34.9 to +15.7 ps, the clock-gate enables' from +179.8 to +103.4 ps, and
the ``clk`` tree grows from 155 to 240 cells with 232 SLVT clock gates in place of 82. The same
commit with the ring node unguided gave 51.49 uW of standard-cell leakage after recovery against
59.75 uW with the region: the region costs 8.3 uW, 5.4 uW of it in the clock network, whose cells
leakage recovery does not touch. The ring node's ports have 5 ns budgets, so it gains no slack;
it gains the plan's floorplan and short wires from the ring pins to their registers.

*Hold at FF.* Hold is repaired in the clock-tree and route stages on global-route estimates.
Detailed routing and extraction then took 1.7 ps from the worst FF hold in run 020, +10.21 ps
after repair and +8.53 ps extracted, on scan-in pins of adjacent flops. The derivative's repair
now aims at 14 ps (``hold_margin``), and the flow ends at +12.74 ps at FF on its own extraction,
above its 10 ps target, and the sign-off at +12.5 ps. No margin, uncertainty or derate was
changed.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off unless named
     - Run 020
     - Run 022
   * - Setup in ``func``, SS, TT, FF
     - +24.0, +249.7, +309.9 ps
     - +23.9, +251.0, +323.1 ps
   * - Setup in ``shift``, SS, TT, FF
     - +517.1, +646.2, +719.0 ps
     - +535.8, +660.6, +726.3 ps
   * - Hold in ``func`` and ``shift``, SS, TT, FF
     - +23.8, +14.3, +8.2 ps
     - +30.0, +20.0, +12.5 ps
   * - Flow: setup at SS, hold at FF, on its own extraction
     - +20.00 ps, +8.53 ps
     - +20.00 ps, +12.74 ps
   * - Worst slew at SS
     - 0.329 ns (``scan_en``), over 0.32 ns on 7 pins
     - 0.2285 ns; ``scan_en`` 0.223 ns
   * - Placed cells, cell area, utilization
     - 39,651, 6,417 um2, 56.6%
     - 39,933, 6,468.9 um2, 56.9%
   * - Die
     - 194.400 x 97.200 um, 18,895.68 um2
     - the same
   * - Vt without spares, SLVT, LVT, RVT
     - 7.4%, 11.8%, 80.8%
     - 7.8%, 13.0%, 79.2%
   * - Standard-cell leakage at TT, before and after recovery
     - 63.97 uW, 44.94 uW
     - 73.99 uW, 59.75 uW
   * - Power at TT
     - 41.32 mW
     - 42.10 mW
   * - Static IR drop, worst rail
     - 1.449%
     - 1.460%
   * - Clock skew at SS
     - 21.4 ps (sign-off), 27.2 ps (own check)
     - 16.4 ps (sign-off), 21.4 ps (own check)

Setup lost 0.1 ps at SS in ``func`` and nothing elsewhere, so no loss needs a cause beyond this
section. The rise in leakage, 14.8 uW after recovery against run 020, is 8.3 uW between the runs
with and without the ring node's region, and 6.5 uW between run 020 and the run without the
region, whose only changes are the scan enable's sizing and the hold margin, with repair and
recovery choosing other cells from there on. The requirements bound leakage by the Vt mix, which
holds with a wide margin.
Release 1.4 has 50.40 and 34.64 uW before and after recovery, on its smaller 8-tap design.

The timers' share of the ``hist_tready`` gap was traced with a third timing in ``make
taps12-extraction``: the flow's timer on the sign-off's extraction with the inputs of a gate that
one net drives timed one at a time, as the sign-off's timer takes them. In run 020 that share was
5.9 ps, of which 5.8 ps lay in one AO32 (``_61711_``) whose A2 and A3 are driven by one net: the
flow's timer takes the two inputs as switching together, 53.26 ps, where the sign-off's takes
each arc alone, 47.87 ps. Common-path pessimism removal (34.69 against 34.60 ps), derating and
slew agreed within 0.1 ps. The flow's reading is the pessimistic one and is kept. On the closed
layout the ten worst paths have gaps of +3.3 to +5.6 ps, almost all extraction, and
``hist_tready`` has +17.5 ps: 11.9 ps of extraction, 3.1 ps of joint inputs and 2.6 ps from the
reference of its input delay, since the flow's worst path to it starts at ``hist_tlast``, whose
input delay counts from the register nearest the mean clock arrival, and the two timers pick
different registers, 6.5 ps apart.

The sign-off of the closed layout (run 022, with ``--record``) ended in "SIGNOFF PASS
vanderhoof_hpu_taps12: 29 passed", and ``make signoff`` from a clean checkout rebuilt it and
releases 1.0 to 1.4 in run 023.

Release 1.6: power recovery
---------------------------

Release 1.5 draws 42.10 mW at TT on the sustained workload. Release 1.6 is release 1.5 with each
SRAM's clock gated by its chip enable, laid out again from its own synthesis in release 1.5's slot:
the same function, ``ID`` (revision 0x03), register map, latencies and 520 cycles a histogram, the
same outline, pins, pin order, macro places and orientations, grid and spare grid, and the same
clocks, modes, port delays and limits. An SoC drops it into the slot of release 1.5. Its files are
under ``lowpower/``, its stages run under ``build/lowpower``, and it is signed off in its own
configuration, ``vanderhoof_hpu_lowpower``, with a goal of at most 32.0 mW on power. The bench,
model and tests are release 1.5's, unchanged.

Measurement
~~~~~~~~~~~

The sign-off's power report of release 1.5 gives power by instance and the pins' activity on the
workload. Grouped as the sign-off groups them (run 024):

.. list-table::
   :header-rows: 1

   * - Group
     - Power at TT
   * - SRAMs, the views' own
     - 14.974 mW, of which 14.3 mW the charge of 1.345 pJ on each clock edge
   * - SRAMs, the sign-off's estimates
     - 15.000 mW
   * - Clock network, 893 cells
     - 4.181 mW
   * - Flops
     - 5.286 mW
   * - Other logic
     - 2.659 mW

The SRAM clocks run in every cycle, while each bank is read or written in 19.1% of the cycles and
the template store in 0.56%. Synthesis gates 56.9% of the flops. The flops on the free clock are
the filter's and the corrector's pipeline stages, valid in 76.5% of the cycles, where a gate would
cost about 0.51 uW for each flop, as the gates of ``u_peak`` at that duty do, and save at most
0.30 uW. The SRAM clocks are therefore the one lever, and no register gating is added.

Changes
~~~~~~~

Each ``sram_256x64`` wrapper takes its macro's clock through a ``clock_gate`` (an ICGx1) enabled
by the macro's chip enable, with ``scan_en`` as its test enable like the pass-through stages'
gates. A macro sees a clock edge only in a cycle that reads or writes it, and in every shift
cycle. Its read data then holds between accesses, where the bench's SRAM model gave X, and no
logic reads it there.

The gate cannot drive the 25 fF clock pin alone (357 ps at SS against the 320 ps limit), and the
released tree step looks for register leaves on the macro's clock net, which is now the gate's
output. The level therefore has its own tree step, ``lowpower/cts.tcl``. It takes the gates and
their SRAMs off the clock, builds the tree, and then places each gate 4 um from its SRAM's clock
pin with a leaf buffer of the tree's type between them, 2 um from the pin. The gate is fed from the
net above the register leaf nearest the pin, as release 1.5 fed the SRAM, and is then moved once
to the clock net within 80 um whose arrival, with the gate's and the buffer's delay, is nearest the
mean arrival of the ``clk`` registers that feed the SRAM. The bound is 25 ps at SS and at FF, on
extraction, and ``make lowpower-macro-clocks`` checks it on the final layout. A clock within that
bound keeps hold at the 370 SRAM inputs where it was, so repair adds no wave of hold buffers to the
8 um pin channels.

The tree itself is measured by domain and level. Release 1.5 had 264 tree buffers, 69 more than
release 1.6 builds without the ring node's region, and its leaf nets hold 22 to 46 sinks over 12
to 58 um, bound by the leaf buffer's load. Clusters bounded from that spread (46 sinks over 58
um, 64 over 60 um) gave more tree buffers or twice the skew, so the tree keeps the builder's own
clustering. With a tree fitted to it the ring node's region still cost 8.1 uW of leakage after
recovery, for no slack, since the ring ports have 5 ns budgets, so the region is dropped. The
placement gate of release 1.5 holds without it: +11.22 ps at SS, SLVT 10.5%, no overflow.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 023)
     - Release 1.6 (run 024)
   * - Power at TT, SRAM estimates included
     - 42.10 mW
     - 29.28 mW
   * - SRAMs, the views' own
     - 14.97 mW
     - 2.86 mW
   * - Standard cells (clock, flops, other logic)
     - 12.13 mW (4.18, 5.29, 2.66)
     - 11.41 mW (3.60, 5.21, 2.61)
   * - Standard-cell leakage at TT, after recovery
     - 59.75 uW
     - 49.00 uW
   * - Tree buffers, ``clk`` and ``ring_clk``
     - 235, 29
     - 170, 25
   * - SRAM clocks against their registers, SS and FF
     - +0.5 to +4.4 ps, -0.6 to +3.7 ps
     - +6.0 to +13.0 ps, -2.7 to +2.8 ps
   * - Hold buffers, on SRAM input paths
     - 1,560, 55
     - 1,597, 132
   * - Setup at SS, hold at FF
     - +23.9 ps, +12.5 ps
     - +24.2 ps, +10.9 ps

The SRAM gates recovered 12.11 mW of the views' power and cost 4.3 uW, with 15.0 uW in their leaf
buffers, which drew 98.3 uW before. The smaller tree recovered most of the clock group's 0.59 mW
and the leakage. The 15 mW of the sign-off's estimates stay, since no design change moves them.

Release 1.7: crossing repair
----------------------------

Release 1.6's core clears its acknowledge of both crossings from the ring node in a core reset,
while its request synchronizers keep the node's request. A core reset just after an acknowledge
then ends the crossing twice: the node sees the short acknowledge and retires its request, and the
core, out of reset, still sees the request, takes it again and raises a second acknowledge, which
the node cannot tell from the answer to its next request. Release 1.7 is release 1.6 with this
mended, in metal alone on release 1.6's final layout, with its spare cells. Its ports, pins, pin
order, outline, placement, clock tree and every shape from V5 up are release 1.6's, so the SoC
takes it in release 1.6's slot. Its files are under ``eco3/``, its stages run under
``build/eco3``, and it is signed off in its own configuration, ``vanderhoof_hpu_eco3``, with the
specification's limits of release 1.6.

RTL
~~~

* Template crossing: the core's acknowledge and the mark of a written template are cleared only
  when the synchronized request is low. A core reset stops the write request to the sequencer and
  holds the mark, so a template not yet written when the reset takes effect is written again
  whole after the release, and one already written is not. The acknowledge follows the mark, in
  reset too.
* Configuration crossing: in reset the core's acknowledge is kept while the synchronized request
  is high, and the configuration returns to its reset values with the copy request raised, as
  before. A transfer that the core took before its reset took effect is therefore not taken
  again, and the copy follows it; release 1.8 takes it again (section Release 1.8).
* Ring node: the synchronized copy request counts as a busy configuration crossing. Without it
  the node is idle for one cycle of ``ring_clk`` between the end of a transfer that the core kept
  acknowledged through its reset and the start of the copy, and ``STATUS`` bit 0 reads clear there
  (design review, finding 41).

Each request is then acknowledged once, so ``STATUS`` bits 0 and 1, once they read clear, stay
clear until the next accepted write to their crossing, or for bit 0 the next core reset. The
registers still come out of power-up known, since both resets together clear the node's requests
and so the core's acknowledges and marks.

Patch
~~~~~

The new next states are built from six spare gates of release 1.6's grid, near the ring node:
an INV and an OAI22 for the configuration acknowledge, from the released next state and the flop's
own output; an OAI22 for the template mark on the released next state; a NOR2 for the template
acknowledge; a NAND2 and an INV that join the copy request to the node's idle term. The nets that
the patch touches have no wiring on M6 or above, and its 19 nets are routed again on M2 to M5 with
every other net held, as for release 1.4. The released acknowledge of the template reads the OR
of the request's synchronizer with the reset, whose pin on its AO221 sits beside the pin of
``template_done``'s net, which runs on M6. Moving that pin left a corner-spacing fault that only
routing ``template_done``'s net again on M6 would clear, so the acknowledge has a NOR2 of its own.

Figures
~~~~~~~

Run 026 signs the repair off with release 1.6's figures: setup +24.2 ps at SS and hold +10.9 ps
at FF, 29.28 mW at TT, 49.00 uW of standard-cell leakage, 0.80% of static drop and the same Vt
shares, skew and scan chains. The wire length grows by 152 um to 272,095 um, and the changed
paths keep at least +247.2 ps of setup at SS and +42.0 ps of hold at FF.

Release 1.8: configuration take after a core reset
--------------------------------------------------

In release 1.7 a core reset that comes just after the core took a configuration transfer keeps
the acknowledge, as it must, but still returns the configuration to its reset values. The core
then waits for the copy, which the node starts only once the transfer's handshake has returned to
idle through both synchronizers, about six cycles of ``ring_clk`` after its request rose, and
``hist_tready`` rises up to 64 cycles of ``clk`` after the release, where any other core reset
alone takes at most 35 (design review, finding 43). Release 1.8 is release 1.7 with this mended
in the same way, in metal alone on release 1.6's final layout, in configuration
``vanderhoof_hpu_eco3`` with the same limits and the same frozen checks against release 1.6's
final DEF. It takes release 1.7's place under ``eco3/`` and ``build/eco3``; release 1.7 builds
from its tag.

RTL
~~~

The core takes a configuration request while it has not acknowledged it, as before, and also while
its copy request stands, that is while it has no configuration:
``config_take = config_request && (!cross_config_ack || cross_copy_request)``. A request that
still stands four cycles of ``clk`` after the release, the core having acknowledged it before its
reset took effect, is then taken
again at once, under the acknowledge that it kept, so the node still sees one acknowledge, and the
take clears the copy request, so no copy follows. The node's hold registers allow the second take,
since they stay unchanged from before the request rises until the node has seen the acknowledge
low. The copy request is the complement of ``config_ready`` after every reset; the patch reads it
because its flop sits beside the ring node, where ``config_ready``'s sits about 100 um away.

A reset during which, or within four cycles of ``clk`` after whose release, the node ends the
transfer still loses the values, and the copy follows once the handshake has returned to idle;
``hist_tready`` rises up to 39 cycles after the release, a listed miss
(design review, finding 44): the core cannot keep the taken values across such a reset without a
state that a power-up reset would leave unknown, since the node's request is low in both.

Patch
~~~~~

One spare NOR2 more than release 1.7, seven in all: the NOR2 of the acknowledge's ``QN`` and the
copy request gives ``cross_config_ack && !cross_copy_request``, and the input of the released OR2
that gives the take's complement moves onto it from the acknowledge. The patch check finds no
register of 7,689 differing from the new synthesis on 4 x 8,192 patterns; the touched nets have no
wiring on M6 or above, and 22 nets are routed again on M2 to M5 with no violation.
