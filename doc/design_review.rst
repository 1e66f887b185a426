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
