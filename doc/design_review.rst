Design review
=============

The plan was reviewed against the requirements before design work, by reading, and again when
three further cases were raised against the finished plan. Every finding below was accepted.
The last column names the bench run (``+test=NAME`` of the top-level testbench) or the layout run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``echo_tready`` only registered, a beat taken in one cycle is shown again in the next
       and taken twice.
     - high
     - ``echo_tready`` drives the output register's load enable directly, timed as a port path.
     - ``backpressure``: random and long backpressure, every beat counted once, AXI4-Stream
       assertions on the echo port.
   * - 2
     - With ``echo_tready`` low, two histograms start into an empty echo FIFO and the third
       one's echoes find it full and are lost.
     - high
     - A start reserves four FIFO entries, and the unused ones return when the histogram is
       finished.
     - ``backpressure``: ``echo_tready`` low for several histogram periods, then released.
   * - 3
     - An amplitude field of 29 bits clips an ordinary strong echo.
     - medium
     - Zone index on ``echo_tuser``, rank given by order, the full sum in ``echo_tdata[39:0]``.
     - ``extremes``: saturated bins under a full-scale template, amplitude compared bit-exact.
   * - 4
     - Truncating the mean before the gain: a sum of 1,536 at gain 2.0 gives 2, not 3.
     - medium
     - T = floor(B x gain / 2^14) + offset.
     - ``extremes``: a peak exactly at the threshold and one LSB above, with fractional means.
   * - 5
     - A running sum held through the gap divides bin 0 of the next histogram by a stale
       denominator.
     - medium
     - The last pair loads S = 0, and S is 0 through the gap.
     - ``workload``: back-to-back histograms with large totals, every bin checked through the
       echoes.
   * - 6
     - The zone index, kept in the bank, is overwritten when the bank is refilled before the
       echoes leave.
     - medium
     - The header travels with the histogram's context to the finalizer.
     - ``workload`` with all four buffers full and the source waiting at a header.
   * - 7
     - With a denominator of 0 the saturation rule also holds, so bins after a retroreflector
       read 0xFFFF.
     - medium
     - A denominator of 0 or less gives 0 first.
     - ``extremes``: counts that exhaust the shots mid-histogram, shots 0 and 1.
   * - 8
     - The kit's fakeram_256x64 model ORs each write into the old word.
     - high
     - The project's own models of both SRAMs, named for sign-off.
     - ``workload`` through every buffer more than once, and the four-state reset run.
   * - 9
     - Case analysis of ``scan_en`` in both modes leaves the shift paths untimed.
     - high
     - ``shift`` holds only ``test_mode``, and ``scan_en`` is a timed input.
     - Sign-off timing in ``shift``, and the scan shift simulation of every chain.
   * - 10
     - ``hist_tready`` is still high at the first edge after ``rst_n`` falls, so a beat is taken
       into logic in reset. The pass-through drops image beats on a core reset.
     - high
     - Ready and valid fall no later than the first reset edge. The pass-through has no reset.
     - ``core_reset``: reset mid-traffic, no handshake during reset, an access in the first
       cycle after it, image beats unchanged.
   * - 11
     - Each template word crosses alone, so a histogram that starts between them uses half old
       and half new coefficients.
     - medium
     - The whole template crosses in one handshake and is written in two consecutive cycles.
     - ``templates``: template writes racing histogram starts, each histogram old or new whole.
   * - 12
     - After a ring reset the node reads back reset values while the core keeps the old
       configuration.
     - medium
     - After a ring reset the node sends its reset values, and after a core reset the core asks
       for a copy.
     - ``ring_reset`` and ``core_reset``: read-back and an echo check after each.
   * - 13
     - Single-cycle error pulses in ``clk`` are mostly missed by ``ring_clk`` synchronizers.
     - medium
     - The counters count in ``clk`` and are read through the crossing.
     - ``framing``: the error count read over the ring equals the histograms dropped.
   * - 14
     - The south band takes most of the logic at 79% local density while the north-east is
       empty.
     - high
     - SRAM row packed to the west, read mux and corrector in the north-east, band densities
       derived from their units.
     - Placement run: density map and per-band utilization in the run record.
   * - 15
     - A 10 um bus band has fewer tracks than the 257-bit bus needs.
     - high
     - A 16 um band without M6 straps, pins alternating M4 and M6.
     - Global route with no overflow in the band, and the pin check in CI.
   * - 16
     - A core reset asserted just before a ``clk`` edge reaches the flops' synchronous reset
       logic at different times, so a template write lands at a wrong address. An
       asynchronously cleared ready or valid changes outside its port budget.
     - high
     - Two registers without asynchronous clear after the reset synchronizer time the assertion.
       The port reset clears ``hist_tready`` and ``echo_tvalid``, and the rest resets one cycle
       later.
     - ``core_reset`` with a template write racing the reset, and sign-off timing of the reset
       registers.
   * - 17
     - A configuration applied in the gap changes the threshold of the histogram still in the
       pipeline, or mixes old gain and new offset.
     - medium
     - Gain and offset are sampled together at the histogram start and travel with its
       context to the threshold.
     - ``ring``: configuration change under sustained load, each histogram checked against old
       or new values whole.
   * - 18
     - A ring reset clears the crossing data while the core still sees the request, so the core
       can load a mixture of old and reset bits.
     - medium
     - The ring side holds the crossing data in registers without reset, loaded only when the
       request is low and the acknowledge has been seen low.
     - ``ring_reset`` during a configuration transfer.

Release 1.1
-----------

The plan of release 1.1, the echo limit made as an ECO on the routed 1.0 database, was reviewed
in the same way before the change was made. Its findings are numbered 16 to 20 in that review
and keep those numbers here, apart from the 1.0 rows above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - Histogram k starts with L = 1, firmware writes L = 4, and histogram k+1 starts four
       cycles after the last pair of k and reloads the sequencer's context. The peak list of k
       reaches the finalizer at least 16 cycles later, so zone k leaves with up to four echoes.
     - high
     - L travels beside the zone index at every stage boundary, as the tag 4 - L.
     - ``limit_changes``: limit writes racing histogram starts in sustained traffic, each zone
       checked against the model with the L of its own start.
   * - 17
     - New flops on their nearest chain make one ``clk`` chain 789 flops long against 786 and
       785, so the floorplan and scan check fails on the ECO layout.
     - high
     - New ``clk`` flops are shared out so that the eight chains end within one flop of each
       other, each inserted at the nearest point of its chain, and hold is repaired on the new
       scan connections in ``shift``.
     - Floorplan and scan check and the scan shift simulation on the ECO layout (runs 010 and
       011).
   * - 18
     - The sign-off's frozen placement compares start cells only and its clock tree only its own
       cells, so an except list that names new gates or in-place resizes matches nothing and
       fails a correct ECO.
     - medium
     - The except list names only what those items report: removed start cells, resized cells
       that moved, new flops and clock gates, resized clock buffers. Goals bound the rest.
     - Sign-off ``frozen`` and ``goals`` of the eco1 configuration (runs 010 and 011).
   * - 19
     - The incremental router also moves neighbouring wires and clock trunks, so an untouched
       path with +6.9 ps of hold at FF or +20.6 ps of setup at SS can fail, and a repair of
       the touched paths alone never sees it.
     - medium
     - The whole design is timed after the incremental route, in both modes at both corners,
       and every failing endpoint is repaired. The goal on rerouted nets comes from a trial run.
     - Run record of the ECO with slack before and after by mode and corner, and sign-off
       ``slack`` of the eco1 configuration (runs 010 and 011).
   * - 20
     - Firmware writes L = 1, sees the crossing idle and switches the formatter, while
       histograms started at L = 4 are still in process or wait in the echo FIFO under
       backpressure, and overflow the formatter.
     - medium
     - Every echo beat carries 4 - L of its own histogram in ``echo_tdata[58:57]``, zero at
       L = 4, so the 1.0 stream is unchanged.
     - ``limit_changes``: a limit change under long ``echo_tready`` backpressure, every beat's
       tag equal to its histogram's L.


Release 1.2
-----------

The plan of release 1.2, speed grade 2 at 888 ps in the slot of release 1.1, was reviewed in the
same way before the grade was laid out. Its findings are numbered 21 to 26.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The bench's phase search and reset waits are written for 941 ps, and sign-off runs the
       bench at the configuration's period. At 888 ps the ring reset, held 43 or 44 ring cycles,
       lands its reset values 33 to 54 cycles after the histogram start instead of 0 to 21, so
       the race that it was written for is no longer exercised; at 833 ps the phase search fails
       for about half the start phases.
     - high
     - A bench patch of the grade, on top of that of release 1.1, derives the phase search, the
       ring-reset holds and the reset-pin offsets from the period. Every race prints its landing
       and asserts it within its window. Every run and check of release 1.1 stays.
     - ``make grade2-bench-periods``: the twelve runs at 941 and at 888 ps, each race's landing
       printed and asserted; ``make grade2-bench-periods-case``: each landing assertion fails
       on a bench with its 941 ps wait. Sign-off ``bench`` of the grade2 configuration.
   * - 22
     - The peak insert, the background accumulator and gain multiply and the finalizer's
       remainder step are one-cycle loops at +25 to +31 ps at 941 ps. At a faster clock no
       pipeline split reaches them.
     - high
     - Levers in order: synthesis for the grade's clock, Vt, placement and fences, and only then
       a named RTL change for a loop that these cannot close.
     - Trial record (run 012): each loop's worst slack at placement, and the lever that closed
       it.
   * - 23
     - A placed worst path of -41 ps passes a gate of 5% of the period. Placement to sign-off
       moved worst slack by -18 to +23 ps in 1.0, and leakage recovery returns nothing on a path
       below its margin, so such a layout ends between -60 and -18 ps.
     - high
     - Detailed routing starts only with the placed worst slack at or above zero and SLVT under
       20% of the cells.
     - Trial and sign-off records (runs 012 and 013): placed and signed-off slack side by side.
   * - 24
     - The floorplan sizes the core from the netlist's cell area at 54% and places the pins from
       the macros and core edges, so a netlist of another size moves the die and every pin, and
       forcing the outline of 1.1 fails the project's 54% check.
     - high
     - Grade 2 reads the die, rows, tracks, SRAM places and every signal pin shape of release
       1.1 from its final DEF, and its floorplan check holds it to that slot and reports its
       utilization.
     - Sign-off ``frozen`` (ports, pins, pin order, outline) against the final DEF of 1.1; the
       project's floorplan check on the grade; ``make grade2-slot``; the grade's abstract
       compared pin by pin with that of 1.1.
   * - 25
     - Port budgets count from the mean clock arrival, so a shorter tree does not help the port
       paths. The image bus's third stage sat at a mean x of 81 um, about 98 um from its east
       pins, so its output path misses at 888 ps.
     - medium
     - Each image-bus stage is fenced with its clock gate: stage 1 by the west pins, stage 2 at
       mid-width, stage 3 by the east pins. ``echo_tready`` is repaired at 60 ps more input
       delay than its budget, and the cells on its paths keep their flavour in leakage recovery.
     - Port budget items of sign-off ``slack`` in ``func``; stage positions and port slack in
       the trial and sign-off records (runs 012 and 013).
   * - 26
     - ``u_input.hist_tready`` is at +45.8 ps at 941 ps (about -7 ps at 888 ps), fed by the bin
       counter, and ``hist_tvalid`` and ``hist_tlast`` reach it through the input's control,
       held to 425 ps.
     - medium
     - Both are named in the plan's path list and timed in the trial.
     - Trial record (run 012); port budget items of sign-off ``slack``.


Release 1.3
-----------

The plan of release 1.3, the compact derivative of release 1.1 at 68% in a smaller outline with
spare cells, was reviewed in the same way before it was laid out. Its findings are numbered 27 to
29.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - The IR forecast scaled the whole power of release 1.1 with the smaller rows. The sign-off
       adds the SRAM estimates of 3 and 2 mW to the power that the SRAM views give, so about
       29 mW of the 38.9 mW at TT is SRAM power, which does not move. The cells' 10 mW goes from
       11,758 to 8,754 um2 of rows, a rise of 1.34, so the grid of 1.1 would give about 2.2%.
       The peak moves into the bus band, which has no M6 straps, and a strap between the bus's
       M6 tracks has room for one track only.
     - medium
     - The M5 straps are twice as dense in the bus band from the first floorplan (2.7 um for
       5.4 um), with no strap between the bus tracks. The drop is read by band on the first
       routed layout. The documents say that the SRAM power is the views' own plus the
       estimates.
     - Sign-off IR check on the first routed compact layout with the drop by band (run 015);
       IR item of the sign-off (runs 016 and 017).
   * - 28
     - Spare flops that take their clock from the nearest leaf cannot serve the fixes that are
       likely. Release 1.1's ECO added six ``ring_clk`` flops, so a ring-node fix would need a
       new clock route, and the nearest leaf by stage 2 is gated by the bus valid, so a flop
       taken there clocks only while image beats move.
     - medium
     - Each spare flop's clock pin joins the root net of its clock before the tree is built,
       three spare flops in ``ring_clk`` sit by the ring node, and the spare list gives each
       flop's clock net.
     - The project's spare-cell check (every spare flop on an ungated leaf of its clock) and its
       failing case; scan shift through every chain (runs 016 and 017).
   * - 29
     - Spare flops exempted from the chains by name would let a fix that takes one as a
       functional register leave it outside every chain while the scan check still passes.
       Putting it on a chain in metal alone means routing ``scan_en``, splicing its scan input
       from a neighbour and inverting the rest of the chain, since the scan flop has only QN.
     - medium
     - Spares are placed after the first global placement and before stitching, and are
       stitched into the nearest chain of their clock with SE on ``scan_en`` and D tied low.
       The chains stay balanced within one flop, and the scan check allows no flop off the
       chains.
     - The scan part of the project's floorplan check (every scan flop on a chain, chains
       within one flop) and scan shift through every chain, on the compact layout (runs 016 and
       017).


Release 1.4
-----------

The plan of release 1.4, the zone range check made in metal alone on the compact derivative's
final layout with its spare cells, was reviewed in the same way before the patch was made,
against the released RTL, the spare-cell script and check and the run records. Its findings are
numbered 30 to 33. A header out of range with every buffer full, and one as the first beat after
a reset, were checked in that review and found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - Gating the whole allocation puts a NAND2 and an x1 inverter (the spares have no AND2) in
       front of every load of ``allocate``: the bin counter's clear, ``fill_bank``, the header
       writes and their clock-gate enables, and the ready logic. The input unit's worst path
       has +44.9 ps, and no cell may be resized.
     - high
     - The range bit reaches only the bank-state update, the receiver's move to the discard
       state, the framing error pulse and the free-bank term of the ready logic. The header
       writes, ``fill_bank`` and the counter's clear keep the ungated allocation, which is
       harmless because the bank stays free. The range test is registered from the pins.
     - ``framing``: a header out of range followed at once by ``hist_tlast`` while one buffer is
       free, with ``hist_tready`` checked in every cycle until the next header is taken.
       Slack of the bank state, bin counter, ``hist_tready``, header clock-gate enables,
       receiver, framing error, new flop and ``ID`` read data before and after the patch, in
       the trial record (run 018).
   * - 31
     - The project's spare check fails on the ECO layout by construction. It rejects a spare
       input that is not tied, a spare output with a load, a spare flop whose QN feeds more than
       its chain, and a spare tie cell that drives a cell other than a spare, which is what a
       fix does.
     - medium
     - The patch writes the list of spares that it takes, and the check exempts exactly those
       and holds every other spare to the rules.
     - ``make eco2-spares`` on the ECO layout with the taken list, and its failing case
       ``make eco2-spares-case``: an untaken spare with an input cut fails the check, a taken
       one with an input cut does not.
   * - 32
     - Every gate input of a group shares ``spare_gNN_tie_gates_net`` and the flop's D has
       ``spare_gNN_tie_flop_net``, both dont_touch. If every net but the patch's is held as
       special wiring, the tie net keeps its via and M2 on a freed pin, and the new signal is
       shorted to tie-low.
     - medium
     - Every tie net that loses a pin is a patch net, routed again with the patch and counted
       in the rerouted nets. dont_touch is cleared on the spares taken and on those nets first.
     - Sign-off ``routing`` and ``lvs`` on the ECO layout, and the goal on ``nets_rerouted``
       equal to the patch's list of 44 nets.
   * - 33
     - The rtl check leaves the filter's partial sums to random runs in every release (787
       points in run 010), and the change does not touch the filter, so a criterion that
       ``points.txt`` list nothing unproved fails every run.
     - medium
     - The equiv check against ``files.synth`` must leave ``points.txt`` empty, and the rtl
       check's list must equal that of the compact derivative, with no point in ``u_input`` or
       ``u_ring``.
     - Sign-off ``equiv`` with ``files.synth``, and ``rtl`` of the eco2 configuration, with the
       two lists compared by ``make eco2-points`` and in the run record (run 018): the equiv
       list is empty and the rtl list has no point in ``u_input`` or ``u_ring``, but it differs
       from the compact's in 19 points of ``u_peak`` and ``u_pileup``, so the lists are not
       equal.


Release 1.5
-----------

The plan of release 1.5, the 12-tap derivative with 192-bit templates in a 256x64 template store,
was reviewed in the same way before design work, against the requirements, the whole plan, the
released RTL and patches, the bench, the interface and the run records. Its findings are numbered
34 to 37. The macro area, the SRAM row, the cell estimate, the sum widths, the outline, the
bands, the pin counts, the IR forecast, the stage budget and the throughput were recomputed in
that review and held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - A three-word template write meets the template reads. Release 1.4's guard keeps a write off
       steps 0 and 1 and off the start cycle, which suits two reads and a two-cycle write. With
       reads at steps 1 to 3, a write seen at step 2 writes at steps 3 to 5, so the third read
       is lost and coefficients 8 to 11 come from the store's output after a write. A write that
       begins in cycle c while idle, with a start at c+1, puts step 1 on its third word.
     - high
     - The writes and the reads never share a cycle. No write begins from the cycle that decides
       a start to step 2, and a start waits while a write is in its three cycles, at most three
       cycles.
     - ``templates``: 22 template writes racing a start, the histogram's last beat from 8 cycles
       before to 13 cycles after the ring edge that samples ``TEMPLATE_WRITE``, each histogram
       checked to use the old or the new template whole (old up to offset 2, new from offset 3).
       A write requested from the start cycle to step 3 waits for step 4, and a write one cycle
       before a start delays the start. The template-store watch bench
       (``tests/mutants/hpu_template_store_tb.sv``) checks the store's pins in every cycle and kills
       the sign-off's control survivor 102, an extra read at step 0 that no port shows. The
       sign-off cannot take that bench, because it probes inside the design, so its control
       score stays at 95.0%. ``make taps12-mutants`` kills 34 of 34 mutants. Final runs: the
       sign-off of the closed layout (run 022) and ``make signoff`` from a clean checkout (run
       023) pass ``templates`` on the RTL and both netlists; the watch bench and the mutants run
       in CI.
   * - 35
     - The rewrite after a core reset overruns the ``STATUS`` window. Release 1.4 writes a pending
       template at ``clk`` edges 7 and 8 and acknowledges at edge 10, inside one ring period. A
       third word at edge 9 moves the acknowledge to edge 11, 10,351 ps after edge 0, so with
       ring edges 0.2, 10.2 and 20.2 ns after edge 0 ``STATUS`` still reads busy at the seventh
       ring edge, and the bench's bound of ten ``clk`` periods fails.
     - medium
     - The interface gives the derivative's write edges, acknowledge edge and ``STATUS`` window
       (section 12-tap derivative), and the bench takes its bound from the acknowledge at edge
       11.
     - ``core_reset`` at 941 ps, over 7 ring phases. The bench measures the acknowledge at ``clk``
       edge 11, and ``STATUS`` reads idle from the seventh or the eighth ring edge. The writes at
       edges 7, 8 and 9 were seen once by a probe on the store's pins outside the bench and are
       not checked in every run. Final runs: ``core_reset`` passes in runs 022 and 023, on the RTL
       and both netlists.
   * - 36
     - ``ID`` cannot tell the derivative from a 12-tap build of release 1.4. That build reads
       {0x48, 0x0C, ``NODE_ID``, 0x02} with W = 10 and four staging registers. Firmware that
       packs 10-bit coefficients into four registers of the derivative writes a template that
       mixes neighbouring coefficients, and no status shows it.
     - medium
     - The derivative's revision byte is 0x03, and the interface gives the template format and
       W by revision (section 12-tap derivative, table Template format by revision).
     - ``ring``: the bench reads ``ID`` (0x480C1103) and packs and writes a template by the
       interface's rule for the revision read. It runs on the derivative only, so the rule is
       exercised for revision 0x03. Final runs: ``ring`` passes in runs 022 and 023, on the RTL
       and both netlists.
   * - 37
     - The placement gate of 10% slack cannot be met. The filter lanes placed at +42.8, +11.9 and
       +22.5 ps at 941 ps (runs 001, 007 and 015) against 94 ps. At 12 taps W stays 16 with four
       taps a group, and the one-cycle running-sum loop cannot take a stage. Leakage recovery
       stops at its margin, so the stated reason for the gate does not hold (finding 23).
     - medium
     - Detailed routing starts only with placed worst slack at or above zero, SLVT under 20% and
       no global-route overflow. A filter pipeline stage is the lever when that fails.
     - Trial record (run 020): placed worst slack +12.08 ps in the filter output lanes, slack by
       unit and port path, SLVT 14.8%, no overflow after global routing. No stage was needed.
       Final runs: the closure (run 022) judged the ring node's region by the same gate and held
       it, +13.97 ps, SLVT 18.2%, no overflow, and ``make signoff`` (run 023) rebuilt that layout.


Release 1.6
-----------

The plan of release 1.6, the power recovery on the 12-tap derivative, was reviewed against the
requirements, the plan, release 1.5's tree step and its run records before design work. Its
findings are numbered 38 to 40.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - The macro's clock gate drives its 25 fF pin alone, and the released tree step cannot take
       it. The wrapper's ``clock_gate`` is an ICGx1, the only size synthesis allows, and the tree
       builder skips a net with one sink, so the gate would give the pin a 357 ps edge at SS and
       180 ps of delay. ``flow/cts.tcl`` looks for register leaves on the macro's old clock net,
       which is now the gate's output with none, and rejoining the pin to a trunk would bypass the
       gate.
     - high
     - The level's own tree step (``lowpower/cts.tcl``) places each gate beside its SRAM, feeds it
       from the tree near the nearest register leaf and drives the pin through a leaf buffer of
       the tree's type. ``flow/cts.tcl`` is unchanged for the earlier levels.
     - Sign-off of the low-power layout (run 024): electrical and timing items pass, and the SRAM
       clock pins see 26.0 to 27.6 ps at SS on the sign-off's extraction. The six earlier final
       DEFs byte for byte in ``make signoff`` (run 025).
   * - 39
     - Timing read at placement, where the gate is invisible, misses the path that moves. After
       the tree the SRAM clock comes a gate's delay after its register leaf, and the 50 ps hold of
       the 370 SRAM inputs on about 180 nets is then measured against that later clock, on the
       order of 1,000 hold buffers in the 8 um pin channels. Run 002 met the same 75 ps once.
     - medium
     - The gate's feed is chosen so that the SRAM clock arrives within 25 ps of the mean arrival
       of the registers that feed it, checked on extraction at SS and FF
       (``make lowpower-macro-clocks``, with a failing case). Hold at the SRAM inputs, the read
       data and the chip enables are read after the tree in both modes at SS and FF, and the hold
       buffers are counted against release 1.5's.
     - Run 024: the SRAM clocks arrive +6.0 to +13.0 ps after their registers at SS and -2.7 to
       +2.8 ps at FF. Hold at the SRAM inputs is +91.8 ps at SS and +16.7 ps at FF (release 1.5:
       +104.1 and +16.9 ps), read data +585.4 ps at SS, the chip enables into the gates +217.8 ps
       of setup and +124.1 ps of hold. 132 hold buffers lie on the SRAM input paths, against 55.
   * - 40
     - Register gating was aimed at registers that synthesis already gates: the coefficient,
       template, header, configuration and candidate registers all load under an enable, and
       synthesis turns every enabled bank into a gate. The flops on the free clock are the
       beat register and the corrector's and filter's pipeline stages.
     - low
     - The list is replaced by what the measurement by unit finds, and a gate is added only where
       it shows a gain. The power target does not count on this lever.
     - Run 024: power by group and unit before and after from the sign-off's power report, with
       the gated share of flops by unit (56.9% in all, 21.1% in the filter and 24.3% in the
       corrector). The free stages are valid in 76.5% of the cycles, where a gate would cost 0.51
       uW for each flop and save at most 0.30 uW, so none is added.

Release 1.7
-----------

The plan of release 1.7, the crossing repair on release 1.6's layout, met two faults while it was
built, from the simulations of the new bench test. They are numbered 41 and 42.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - Mending the configuration crossing as the template crossing is mended, with the core
       keeping its acknowledge through the reset, leaves the ring node idle for one cycle of
       ``ring_clk`` between the end of the acknowledged transfer and the start of the copy that
       the core asks for. ``STATUS`` bit 0 then reads clear, then set for about five cycles,
       with no write.
     - medium
     - The ring node counts the core's synchronized copy request as a busy configuration
       crossing, from when it is seen until the copy has crossed.
     - The bench's rule for bit 0 in every test, and the resets of test ``core_reset``; the
       mutant ``copy_not_busy`` (the copy request out of the busy term) is killed.
   * - 42
     - A first sweep of core resets after a ``GAIN`` write (five widths, six times) passed
       release 1.6's core, which takes the transfer again after the release, once the copy
       request counts as busy. Its second acknowledge shows in bit 0 only at resets of 8 to 18
       ``clk`` edges from about 16.5 ns after the write, where the core's acknowledge falls as a
       ``ring_clk`` edge samples it.
     - medium
     - Test ``core_reset`` takes 30 resets of 8 to 18 edges from 15.5 to 17.5 ns after the
       write, besides 10 of 4 and 34 edges from 9 to 17 ns, and ``make eco3-measure`` sweeps ten
       widths from 4 to 34 edges at 18 times from 9 to 17.5 ns, 180 resets.
     - The mutant ``config_ack_cleared`` (release 1.6's acknowledge in reset) is killed, and
       release 1.6's RTL fails bit 0's rule 16 times in test ``core_reset`` (``make eco3-before``).

Release 1.8
-----------

Release 1.7's slowdown of ``hist_tready`` after a core reset is finding 43, and what its mend
leaves is finding 44.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - Release 1.7's core keeps its configuration acknowledge through a core reset but returns
       the configuration to its reset values, and then waits for the copy, which the node starts
       only once the handshake has returned to idle. After a reset of four ``clk`` edges that
       comes just after the core took a transfer, ``hist_tready`` rises up to 64 cycles of
       ``clk`` after the release, where any other core reset alone takes at most 35 and release
       1.6 took at most 17.
     - medium
     - While its copy request stands, the core takes a standing request again under the
       acknowledge that it kept, and the take clears the copy request.
     - Every measured reset of the bench must raise ``hist_tready`` by ``clk`` edge 35; test
       ``core_reset`` adds 41 resets of four edges from 0 to 30 ns after a ``GAIN`` write. Release
       1.7's logic fails that bound 62 times in the test (``make eco3-before``), and the mutants
       ``take_as_release17``, ``take_on_copy_only`` and ``take_needs_both`` are killed.
   * - 44
     - After the mend, a reset during which, or within four cycles of ``clk`` after whose
       release, the node ends the transfer that the core took before it still loses the values,
       and the copy follows; ``hist_tready`` rises up to 39 cycles after the release: 25 of the
       515 resets after a transfer that test ``crossing_sweep`` measures, of 14 to 30 edges.
     - low
     - None: to keep the taken values across such a reset the core would need a state that
       holds while the node's request is low and the core is held in reset, which a power-up
       reset also shows, so a power-up would leave it unknown. Listed as a miss of release 1.8.
     - ``make eco3-measure`` runs ``crossing_sweep``, which must fail the bound in these resets
       and in no other check, and reports them.
