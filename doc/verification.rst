Verification
============

The design is verified against the reference model (``model/hpu_model.py``), which implements
every format of the plan bit-exactly. ``tests/gen_cases.py`` writes the vectors of each run into
``tests/cases/`` from the model, and the top-level testbench (``tb/hpu_tb.sv``) reads them,
drives the ports and compares every echo, ring answer and image beat. The testbench was written
from the plan and the interface document alone.

Testbench runs
--------------

Each run ends in ``BENCH PASS`` or ``BENCH FAIL``. All ten take under one second of simulation
together at RTL, and the sign-off command also runs them on the synthesized and final netlists
from random start states.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Back-to-back histograms at the full input rate, every echo against the model, and the
       sustained cycles per histogram (520, against 544)
   * - ``core_reset``
     - A core reset alone in mid-traffic: no handshake during reset, the pass-through and the
       ring unaffected, a header in the first cycle after the release, a template write racing
       the reset written whole, and two template writes sent during a reset, released at two
       phases of ``ring_clk``, with ``STATUS`` read on the ring edges that bound the crossing's
       return to idle
   * - ``ring_reset``
     - A ring reset alone in mid-traffic: the core keeps its configuration, nothing is forwarded
       during the reset, the reset values reach the core, and sixteen trials in which those
       values land 0 to 21 cycles after a histogram start
   * - ``backpressure``
     - ``echo_tready`` low for several histogram periods, then random, with AXI4-Stream
       assertions on both streams
   * - ``framing``
     - Early and missing ``hist_tlast``, resynchronization, and the error count read over the
       ring
   * - ``extremes``
     - Shots 0 and 1, counts above the shots, exhausted shots, all-zero and saturated bins under
       a full-scale template, equal peaks, peaks at bins 1 and 1022, gain 0, the largest
       offset, peaks at the threshold and one LSB above, offsets of +32 and -31
   * - ``templates``
     - Template writes racing histogram starts: every histogram uses the old or the new
       template whole
   * - ``ring``
     - Back-to-back ring accesses, retry while busy, unknown addresses, foreign beats, and
       configuration changes under load
   * - ``random``, seeds 1 and 2
     - Random backpressure, input gaps and configurations

Where a configuration or template write races a histogram start, the testbench accepts every
outcome that the interface allows, but only a whole one, and never a return from new to old.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over the ten runs and draws
mutants from it. CI runs both on every landing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Lines
     - 99.8%
   * - Branches
     - 98.7%
   * - Mutants over all modules
     - 29 of 30 caught
   * - Mutants in control logic
     - 20 of 20 caught

These figures come from the bench, coverage and mutant steps of the sign-off command on commit
8efbeff. One control mutant of the draw, in ``hpu_filter``, was proved equivalent and replaced.
The full sign-off of run 007 gave the same figures. One survivor remains:

* ``hpu_peak``, the held zone loaded on ``filt_valid && filt_first`` with ``filt_valid`` stuck
  at 1 (mutant 3 of the draw over all modules). The filter forms ``filt_first`` from
  ``corr_valid && corr_first`` in a shift register of the same depth and reset as
  ``filt_valid``, so the two terms are always equal and no output can differ. The sign-off
  command proved this mutant equivalent in a run of its own, and left the proof undecided in
  runs 006 and 007, where it ran beside every other check. It is now settled by the proof
  below.

Two survivors of earlier runs are now caught. The sequencer's offset sampled later than its
gain is caught by the ``ring_reset`` run. The core reset of the template request in
``hpu_ring_core``, a survivor of run 006, is caught by the ``core_reset`` run: with it the
pending template is written one ``clk`` cycle early after the release, and at the release
phase where a ``ring_clk`` edge falls between ``clk`` edges 9 and 10, ``STATUS`` reads the
crossing idle one ring edge before the bound (Vanderhoof-HPU interface, section Resets).

Proof of the ``hpu_peak`` mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant is not equal to ``hpu_peak`` as a module, because at its own ports ``filt_first`` can
rise with ``filt_valid`` low. It is equal inside the design, where the filter drives both. The
equivalence checker was run on the whole design from reset, the released RTL against the RTL
with the mutated ``hpu_peak``, and ended undecided after 18 minutes. Its settings and its
verdict are in the tool notes (Tools, section Equivalence). Its diagnosis named the missing
fact, that ``u_filter.stage_first[5]`` implies ``u_filter.stage_valid[5]``. That invariant is
proved instead on ``hpu_filter`` alone, with every input free and a reset in the first cycle, by
k-induction in SymbiYosys (``tests/formal/filter_first.sby``, ``make prove-peak-mutant``)::

    SBY [build/formal/filter_first] summary: successful proof by k-induction.
    SBY [build/formal/filter_first] DONE (PASS, rc=0)

With ``filt_first`` implying ``filt_valid``, ``filt_valid && filt_first`` equals ``filt_first``
in every state that the design reaches, so the mutant changes no output. The same proof fails
on a filter whose first tag ignores ``corr_valid`` (``make prove-peak-mutant-case``), and CI runs
both. The sign-off command's own proof of this mutant depends on its time budget: in
the full sign-off of run 010 it found the mutant equivalent and replaced it (30 of 30 over all
modules), and in run 011, on a busier machine, it left it undecided again (29 of 30, still above
the bar).

Unit benches
------------

``tests/unit/`` holds a short self-checking bench for each unit, with its own reference from
the plan's formulas. They were used while the units were written and each was seen to catch
planted faults in its unit. They are not part of CI.

Own checks
----------

The checks that the sign-off command does not make are in ``scripts/`` with make targets in
``scripts/checks.mk``. Each was seen to fail on a bad input of its own in ``tests/cases/``
(``make NAME-case``). The view checks spoil a copy of the built view instead
(``make check-views-case``).

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``scan-shift``
     - Shifts patterns through all nine chains of a netlist in four-state simulation and checks
       them at every ``scan_out``, with the inversions that the chain order gives
   * - ``reset-x``
     - Four-state simulation from an unknown start: no control output is unknown after either
       reset, alone or together
   * - ``check-utilization``
     - Cells and macros over the core area
   * - ``check-vt``, ``report-vt``
     - Share of placed standard cells by threshold voltage, against SLVT at most 28% and RVT at
       least 30%
   * - ``check-skew``
     - Clock latency and skew over every register and SRAM clock pin, and the port registers'
       distance from the mean arrival
   * - ``report-leakage``
     - Leakage at TT by threshold voltage, of the clock network and of the SRAM estimates, before
       and after leakage recovery
   * - ``check-floorplan``
     - Utilization, die ratio and margins, keep-outs, pin sides, bus heights, macro orientation,
       chains and layers
   * - ``check-views``
     - The abstract against the final DEF, each timing view against the block's own timing at
       its corner, and each boundary SDC read on the netlist with no warning
   * - ``compact-spares``
     - Compact derivative: every spare group and ``ring_clk`` spare flop present, placed and
       RVT, every spare input on a spare tie cell, no spare gate output on a net, every spare
       flop on an ungated leaf of its clock and on a scan chain with its output feeding only
       the chain; writes the spare list
   * - ``check_vt.py --exclude spare_``
     - Compact derivative: the Vt shares without the spares, which are judged, beside the
       shares with them

The spare check's failing case (``make compact-spares-case``) spoils a copy of the compact
derivative's final DEF three ways, a group's XOR renamed out of the spares, a NAND input
untied and a spare flop's clock pin cut, and must report all three. The compact floorplan
check's failing case (``make compact-check-floorplan-case``) moves the first histogram pin to
the south edge. ``check_vt.py --exclude`` fails when no instance has the prefix.

Known gaps
----------

* An offset of -32 cannot occur, because a peak needs y[n] > y[n-1], which bounds the offset
  to -31. The clamp at -32 is reached only in the finalizer's unit bench.
* ``FRAMING_ERRORS`` never reaches its saturation at 65,535 in the top-level runs. The unit
  bench of the ring node saturates it.
* The data field of a write's answer is checked only in the unit bench of the ring node.
* Outside a core reset the template crossing has no time limit in the interface, so the
  testbench only stops waiting after 400 ring cycles.
* The testbench sees the template write after a core reset only through the acknowledge, at
  ``STATUS``. It checks the earliest return to idle only for writes sent during the reset, and
  for a crossing that the core may have acknowledged before the reset it checks the latest
  alone.
* The image bus valid is driven 6% of the time in the workload, which sets the pass-through's
  share of the power figure.

Release 1.1
-----------

The testbench, model and vector generator of release 1.1 are the released ones with the patch
``eco/bench.patch``, which make applies to a copy under ``build/eco1`` beside the RTL patch. The
patched generator writes every 1.0 case again, byte for byte, but for ``ring``, whose two probes
of an unknown address moved from 0x03, now ``ECHO_LIMIT``, to 0x0D and 0x0E. The model sends
the first L echoes of each zone and puts 4 - L in ``echo_tdata[58:57]``. The patched bench also
checks that the answer to every write carries the write data unchanged, which closes the third
gap below for release 1.1, and reads its cases from ``build/eco1/tests/cases``.

Two runs are added to the ten of release 1.0, which all pass unchanged at L = 4, so the 1.1
echo stream is the 1.0 stream beat for beat.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``limits``
     - L = 1, 2, 3 and 4, each in sustained traffic and bit-exact against the model, with one
       zone without an echo at each limit. Writes of 0 and of 5 to 7, some with upper bits set,
       answered with status 2 whether or not the crossing is busy, read back and seen to change
       no echo. A write answered retry while the crossing is busy, then sent again and taking
       effect. Bits 31:3 ignored, ``STATUS`` bit 0 set by a limit write, ``GAIN`` answered retry
       during a limit transfer, a limit write not held up by a busy template crossing. The
       throughput at L = 1 and L = 4 (``FIGURE cycles_per_histogram_limit_1`` and ``_limit_4``,
       520 each, against 544).
   * - ``limit_changes``
     - 23 limit writes racing histogram starts in sustained traffic, each zone checked against
       the model with the L of its own start, and a write well after a start leaving that
       histogram its old limit. A limit change under long ``echo_tready`` backpressure (the FIFO
       full at L = 4 for 3,000 cycles, then L = 1 and L = 3 with ready high a tenth of the time),
       every beat and its tag from one whole limit. A core reset alone in mid-traffic at L = 2,
       with a header in the first cycle after the release and later zones at L = 2, and a limit
       write just before a second core reset. A ring reset alone in mid-traffic at L = 3 during a
       limit transfer, with a read of ``ECHO_LIMIT`` sent in the first ring cycle after the
       release (checked against 4 where the node answers it), a later read giving 4, and later
       zones at L = 4. A template write accepted during a core reset, whose
       staging registers are rewritten before the release, still writes its first template.

The sign-off command runs the twelve runs on the patched RTL, on the patched synthesis and on
the ECO's final netlist, and measures coverage and mutants in the eco1 configuration. These
figures come from its full run in run 010, and CI runs the bench, coverage and mutants of eco1
on every landing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
   * - Lines
     - 99.8% (662 of 663)
   * - Branches
     - 98.7% (306 of 310)
   * - Mutants over all modules
     - 30 of 30 caught
   * - Mutants in control logic
     - 20 of 20 caught, one other proved equivalent and replaced
   * - Gate-level runs
     - 24 of 24, each from three random starts and from all ones

What coverage misses is what it misses in release 1.0: the ``test_mode`` arms of ``hpu_reset``
and two arms of the sequencer's template write. Only one mutant of the draw falls in the new
logic, so the bench patch was also run against faults planted by hand in the limit logic of a
stand-in copy of the RTL: the limit taken from the sequencer's context, the tag formed at the
port from the current limit, values 5 to 7 accepted, a refused value answered retry while busy,
reservations leaked by a cut zone or a zone without echoes, ``echo_tlast`` missing on a cut
zone, the limit not reset by a ring reset, the core's copy without the limit, and a busy
template crossing holding up a limit write. Each made ``limits`` or ``limit_changes`` fail. Two
more draws of mutants (``--seed 2`` and ``3``) left eight survivors, all in 1.0 logic, and one
of them, a template hold register loaded outside a template write, now fails
``limit_changes``.

The other seven survivors of those two draws are settled below. Four fail a run of a second
testbench of the same top, and three change no output, which is proved by k-induction. Places
are given in the release 1.1 RTL.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Place and change
     - Outcome
   * - Seed 2, 15
     - ``sync_reset.v`` line 10, ``u_reset_ring.u_sync.stage1`` stuck at 1. The ring node leaves
       its reset one ``ring_clk`` edge early.
     - Fails ``resets``
   * - Seed 2, 22
     - ``hpu_finalize.v`` line 188, ``state[2]`` stuck at 0 in the ``EMIT`` compare that loads
       ``credit_unused``. The credit at rank 3 stays 0 instead of 3 - ``echoes``.
     - Proved equivalent, ``make prove-finalize-credit``
   * - Seed 2, 27
     - ``hpu_finalize.v`` line 115, ``bit_index[1]`` stuck at 1 in ``bit_index == 3'd5``. An
       offset of +32 keeps bits 4:0 of the quotient before it.
     - Fails ``offsets``
   * - Seed 2, 91
     - ``hpu_sequencer.v`` line 88, ``step[1]`` inverted in the hold path of the step counter. The
       bit toggles while the sequencer is idle.
     - Proved equivalent, ``make prove-sequencer-step``
   * - Seed 3, 7
     - ``hpu_background.v`` line 47, ``filt_valid && filt_last`` stuck at 1 in ``pair_last``. Every
       pair restarts the threshold.
     - Proved equivalent, ``make prove-background-last``
   * - Seed 3, 22
     - ``hpu_ring.v`` line 251, ``u_ring.framing_errors[7]`` stuck at 0
     - Fails ``framing_count``
   * - Seed 3, 110
     - ``hpu_reset.v`` line 30, ``u_reset_core.test_mode`` stuck at 0 in the multiplexer of
       ``core_rst``. In test mode the core reset is still synchronized and timed.
     - Fails ``resets``

With the second testbench the draw of seed 2 catches 29 of 30 mutants over all modules and 19 of
20 in control logic, and the draw of seed 3 catches 29 of 30 and 20 of 20. The three mutants
that survive are the three proved ones. The default draw still catches 30 of 30 and 20 of 20,
and coverage rises to 99.8% of lines (662 of 663) and 99.4% of branches (308 of 310), with the
``test_mode`` arms of ``hpu_reset`` now reached. These figures come from the bench, coverage and
mutant steps of the sign-off command in the eco1 configuration with the second testbench added.
Speed grade 2 has the same RTL.

Second testbench
~~~~~~~~~~~~~~~~

``tests/mutants/hpu_mutants_tb.sv`` instantiates ``vanderhoof_hpu`` alone, drives only its
ports and takes its expected values from the interface document and the model. The sign-off
command runs it through an ``[[extra_bench]]`` table, so it counts for coverage and mutants, but
not at a release. Its three runs take 75 us of simulation together and pass in Verilator and in
the simulator, at 941 ps and at 888 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``resets``
     - A ring reset and a core reset, each in functional mode and in test mode. A beat for a
       foreign node is sent in every ring cycle, and the core reset lasts 120 cycles, so the
       configuration transfer already waits at the core when the reset is released. In test mode
       ``hist_tready`` and ``ring_out_valid`` are low after the first edge that samples their
       reset pin low, and the ring node forwards the beat that it samples at the first edge
       after the release. Both domains release through the same synchronizer and timed registers
       (Vanderhoof-HPU plan, section Clocks and resets), which test mode bypasses. The edges that
       functional mode adds before the first forwarded beat and before ``hist_tready`` rises must
       therefore be equal, and at least three. Release 1.1 adds five in both domains.
   * - ``framing_count``
     - One-beat histograms, each a framing error, with ``FRAMING_ERRORS`` read 2.1 us after the
       last of 170, 255, 256 and 65,537 of them. Every bit of the count is seen at 0 and at 1,
       and the count saturates at 65,535, which the testbench never reaches.
   * - ``offsets``
     - Four histograms under a template of two equal taps, in which every echo at an offset of
       +32 follows one whose quotient has some of bits 4:0 set, in the same zone or in the zone
       before. Every echo beat is checked against the model, which writes the vectors through
       ``tests/mutants/gen_offsets.py``.

Proofs of the equivalent mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each proof runs k-induction in SymbiYosys on the units concerned, with every input free but for
the pair stream, and a reset in the first cycle. A mutant is made from the released unit by
``sed`` and compared with it, both copies starting from the same state. The units that the
release 1.1 patch changes are read from the patched copy under ``build/grade2``, and
``hpu_background`` from ``rtl/``. The targets are in ``tests/mutants.mk``. Each has a ``-case``
target in which the same check fails on a broken design, and each was run both ways on the
patched copy of release 1.1, which holds the same RTL.

.. list-table::
   :header-rows: 1

   * - Target
     - What it proves
     - Broken design of its case
     - Failed assertion of its case
   * - ``prove-sequencer-pairs``
     - The pairs of a histogram leave ``hpu_sequencer`` contiguous and end with ``pair_last``,
       which is followed by at least eight cycles without a pair and by no other ``pair_last``
       for 100 cycles. The same pair stream leaves ``hpu_filter``, whose tags are those of the
       sequencer 17 cycles later.
     - A sequencer that sends only the low half of each word
     - ``pair_stream`` at the sequencer output, step 8
   * - ``prove-background-last``
     - ``hpu_background`` with the mutant gives the same ``thr_valid`` in every cycle and the
       same ``thr_value`` whenever ``thr_valid`` is high. It restarts the threshold on every
       pair, and its last restart falls on the last pair, eight cycles before the next pair can
       arrive.
     - The same pair stream with seven cycles after the last pair
     - ``same_threshold``, step 11
   * - ``prove-finalize-credit``
     - With ``hpu_background``, ``hpu_peak`` and free filter outputs and threshold value,
       ``hpu_finalize`` reaches ``EMIT`` at rank 3 only with three echoes written, because the
       peak list is sorted and nothing reloads it or the threshold during ``SCAN``. The released
       credit there is 3 - 3, the same 0 that the mutant leaves.
     - A finalizer that emits rank 3 whether or not it is kept
     - ``fourth_echo``, step 25
   * - ``prove-sequencer-step``
     - ``hpu_sequencer`` with the mutant gives the same outputs and state as the released one,
       but for ``step`` while idle and ``read_address`` while ``read_enable`` is low. The template
       memory is cut out and both copies read the same data, which holds because the proof also
       shows that they drive its pins alike whenever it is enabled. ``read_address`` reaches
       only the address pins of the four banks, and a bank is enabled for a read only with
       ``read_enable``, so no output changes.
     - The same bit inverted while the sequencer runs
     - ``same_sequencer``, step 3

The property that a proof stands for is one labelled assertion of its check, named in the last
column. For the sequencer-pairs proof it is the pair stream itself, and for the background and
sequencer-step proofs the equality of the released unit and the mutant (the outputs, and for
the sequencer also its state and the template pins). The finalizer's mutant is not built, and
its assertion is the echo count at rank 3. The other assertions are helpers for the induction.
A case passes only if SymbiYosys reports the labelled assertion as failed from reset, in a line
such as this one::

   summary:   failed assertion background_last_check.same_threshold at background_last_check.sv:89.13-90.90 step 11

A case that fails on a helper, or only in the induction step, does not count. The earlier
finalizer case, a peak search that ranks the weaker candidate first, failed on the sorted-list
helper at step 5 and is rejected by this rule.

The pair stream is written once, as the module ``pair_stream_property`` in
``tests/formal/pair_stream_property.sv``. Its ports are the clock, the reset, the ``valid`` and
``last`` tags of one stream, and its count of cycles since the last pair for the helpers. With
the parameter ``ASSUME`` at 0 the rule is asserted, and at 1 it is assumed. Outside reset:

* A pair without ``last`` is followed by another pair.
* A pair with ``last`` is followed by at least eight cycles without a pair.
* No other pair with ``last`` comes within 100 cycles of it.

The sequencer-pairs proof asserts it twice, on ``pair_valid`` and ``pair_last`` of
``hpu_sequencer`` and on ``filt_valid`` and ``filt_last`` of ``hpu_filter``. The background
and finalizer proofs assume it on ``filt_valid`` and ``filt_last``, which are free inputs
there. The assumption therefore has the text and the signals of the assertion at the filter
output. The other filter outputs stay free in those proofs, which only widens them. Two parts of the link are
not checked. The checks wire the units by hand as ``vanderhoof_hpu`` does (direct connections,
``TAPS`` of 8), and no proof covers a core reset after the first cycle.

The background case copies the property file with seven idle cycles instead of eight. Because
last pairs stay 100 cycles apart, the pair after the short gap starts a longer histogram, and
the mutant restarts the threshold in the cycle in which the released unit presents it. Both
raise ``thr_valid`` at step 11 with different ``thr_value``.

The finalizer's case is a bounded check in ABC (``abc bmc3``, 30 steps), because the SMT solver
takes minutes for every step past step 13. The check has no helper stating that the rank in
``LOAD`` to ``EMIT`` is kept, because the broken design violates it from ``LOAD`` on. Without
that helper the proof takes about five minutes instead of two.

Every proof ends in ``successful proof by k-induction``, the finalizer's after about five
minutes and the others within seconds. Every case ends in ``DONE (FAIL, rc=2)``, the
finalizer's after about 45 seconds. ``make mutant-proofs`` runs all eight targets, about five
minutes with two jobs.

Speed grade 2
-------------

Speed grade 2 has the RTL of release 1.1 and its bench, with one further patch,
``grade2/bench.patch``, that derives the bench's timing from the period. The sign-off command
runs the bench at the configuration's period, and three things in the bench of 1.1 held only at
941 ps:

* The ring-reset race of ``ring_reset`` held the reset for 43 or 44 ring cycles from a header.
  At 888 ps its reset values landed 33 to 54 core cycles after the histogram start, outside the
  window of 0 to 21 cycles that the run was written to cover. The hold now ends at the ring edge
  that puts the landing in the window at any period, from the header's time, the period and
  the latency of the transfer (six ring edges, then three ``clk`` edges).
* The phase search of the phased core resets tried 200 ``clk`` edges, enough at 941 ps, where
  the ring edges slip quickly against ``clk``. The number of tries now follows from the slip,
  43 at 941 ps and 57 at 888 ps; at 833 ps the search of 1.1 fails for about half the start
  phases and this one does not.
* The reset pins moved 0.3 ns after a ``clk`` edge, now a third of the period.

Every race prints its landing and asserts it within its window, so a run whose race falls
outside fails. ``make grade2-bench-periods`` runs the twelve runs at 941 and at 888 ps, and all
pass. The landings:

.. list-table::
   :header-rows: 1

   * - Race
     - At 941 ps
     - At 888 ps
   * - ``ring_reset``, 16 resets, reset values after the start
     - 0 to 21 cycles, window 0 to 21
     - 0 to 22 cycles, window 0 to 23
   * - ``core_reset``, phased releases, ring edge after ``clk`` edge 9
     - 152% and 69% of a period, windows 130 to 170 and 30 to 70
     - 130% and 62%

At 888 ps the first phased release lands on the edge of its window, because the search takes the
first ``clk`` edge within its tolerance. ``make grade2-bench-periods-case`` shows each landing
check failing: the ring reset held for its 1.1 count at 888 ps lands 35 cycles after the start,
and the phase search limited to 200 edges at 833 ps misses its window. At 941 ps the patched
bench chooses the same holds and gives the same landings and figures as the bench of 1.1. The
eco1 configuration keeps the bench of 1.1 unchanged.

In the grade2 configuration, with the second testbench in it, the bench, coverage and mutant
steps of the sign-off command give these figures (run 014, ``make signoff`` from a clean checkout
of commit ``b4b800c``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Both benches
     - The design's own bench, which binds at a release
   * - Lines
     - 99.8% (662 of 663)
     - 99.8%
   * - Branches
     - 99.4% (308 of 310)
     - 98.7%
   * - Mutants over all modules
     - 30 of 30 caught
     - 30 of 30
   * - Mutants in control logic
     - 20 of 20 caught, 1 more proved equivalent
     - 20 of 20

The line left uncovered is the ``default`` arm of the sequencer's template write state, which no
input reaches, and the two branches are that arm and the wait in ``WRITE_WAIT`` while the
template request is still high, which no run reaches.

Release 1.4
-----------

The bench, model and vector generator of release 1.4 are those of release 1.1 with the further
patch ``eco2/bench.patch``, which make applies under ``build/eco2`` after the patches of release
1.1. The model drops a header with ``hist_tlast`` low and zone bits 15:12 all ones as a framing
error and discards its beats up to the next ``hist_tlast``, and its ``ID`` answer carries the
revision 0x02. The bench tracks the same framing rule on the beats that it sends. The runs of
release 1.1 stay, with the zone indices of their good histograms kept below 61,440, and the runs
below gain cases of the range check.

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds
   * - ``framing``
     - A header out of range followed at once by ``hist_tlast`` while one buffer is free, with
       ``hist_tready`` checked in every cycle until the next header, which then takes that
       buffer. Headers out of range starting histograms of 1, 2, 40, 100, 257 and 300 beats, at
       zones 0xF000, 0xFFFF and random ones, back to back and between early and missing
       ``hist_tlast``. Eleven of them mixed into sustained traffic once the buffers are full,
       with the throughput over the well-framed histograms (``FIGURE cycles_per_histogram``,
       520). Each count read over the ring.
   * - ``extremes``
     - Zones 0xEFFF (61,439), 0xDFFF, 0xBFFF and 0x7FFF processed, each with one of bits 15:12
       low, and well-framed histograms of zones 0xF000 and 0xFFFF dropped
   * - ``core_reset``, ``ring_reset``
     - A header out of range as the first beat after a core reset, counted from zero, and after
       a ring reset alone, which leaves the core's count as it was
   * - ``ring``
     - ``ID`` read with the revision 0x02
   * - ``framing_count`` (second testbench)
     - Range drops mixed with one-beat histograms, 65,539 in all, so that the count saturates
       at 65,535 on range drops

Patch simulation
~~~~~~~~~~~~~~~~

``eco2/derive.py``, run by ``make eco2-patch``, simulates the final netlist of the compact
derivative with the patch applied against the new synthesis, on 4 x 8,192 random patterns. Each
pattern sets every input and register state at random, and the next state of every register,
clock gating included, must be the same in both netlists. A quarter of the patterns carry ring
beats addressed to the node at low register addresses and a quarter headers with zone bits
15:12 all ones, which uniform patterns would seldom reach. The trial gave 0 of 6,747 registers
differing for each seed. The states are random, reachable or not, so the patch has to match the
new synthesis as logic and not only on the states that the design reaches. This is a sample,
not a proof. It sees neither the scan mode (``scan_en`` is held at 0) nor the routed netlist.
The proof is the sign-off's ``equiv`` of the ECO's final netlist against ``files.synth``, which
must leave ``points.txt`` empty, and its ``rtl`` check against the patched RTL.

Mutants of the new lines
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's own draw seldom lands on the few new lines, so ``make eco2-mutants`` makes 21
mutants of them by ``sed`` on a copy of the patched RTL (``eco2/mutants.mk``) and runs each on
the one bench test that must catch it, in the simulator at RTL. A mutant is killed when its run
ends in ``BENCH FAIL`` or hangs until the 300 s timeout. The unchanged RTL must pass every test
used, and a mutant whose edit changes nothing gets no verdict. All 21 are killed.

.. list-table::
   :header-rows: 1

   * - Line
     - Mutants
     - Killed by
   * - Range test
     - Bits 15:13, 14:12 or 15:11 in place of 15:12, OR in place of AND, the test inverted, the
       test taken from ``beat_data`` a cycle late
     - ``extremes``, ``workload``
   * - Drop and claim
     - ``range_drop`` inverted or on any beat, ``claim`` equal to ``allocate``, inverted or
       formed from ``is_header``, ``taken`` from ``allocate``
     - ``framing``, ``workload``
   * - Receiver after a header out of range
     - ``RX_HEADER`` or ``RX_BINS`` in place of ``RX_DISCARD``
     - ``framing``, ``extremes``
   * - Framing error pulse
     - The range term left out, or ANDed in place of ORed, and the count without the range term
     - ``framing``, ``framing_count``
   * - Revision
     - 0x01, 0x03, 0x00 and 0x82 in place of 0x02
     - ``ring``

The target fails unless every mutant is killed. It was seen to fail with two mutants added: one
that changes no output (``range_drop`` also on a header with ``hist_tlast``, where
``drop_early`` already gives the pulse) survived ``framing``, and one whose edit matched no text
got no verdict, so the target ended in ``eco2 mutants: 21 of 23 killed``. A test whose case file
is missing makes the unchanged RTL fail as well, which also fails the target. The mutants cover
only the new lines. The released logic is left to the sign-off's draw, and a mutant that breaks
the netlist but not the RTL is for the equivalence checks.

Spare check on the ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-spares`` runs the spare check of the compact derivative on the ECO's final layout
with the list of spares that the patch took (``build/eco2/patch/taken.txt``). Exactly those 18
are exempt from the tie, load and chain rules, and a name on the list that is not a spare of the
plan fails the check. Every other spare must still be tied, unloaded and on its chain. The check
writes the spare list again with the function of each taken spare. Its failing case, ``make
eco2-spares-case``, cuts input A of ``spare_g05_nand2_0``, which the patch did not take, and of
``spare_g20_nor2_0``, which it did, in a copy of the final DEF. The check must report the first
(``spare_g05_nand2_0/A is not tied by a spare tie cell``) and not the second. The check says
nothing of whether a taken spare is wired as the patch means it, which is for the equivalence
checks and LVS.

Route rule check
~~~~~~~~~~~~~~~~

``make eco2-route`` routes the patch's nets with every other net held, splices them into the
patched DEF and runs the router's rule check on the spliced layout, with every net ordinary
wiring again. A neighbour in a violation with a patch net is routed again with the patch in the
next round, unless it is a clock net or has wiring on M6 or above, and then the place is blocked
instead. The stage fails on a violation between nets that the patch does not touch, on one
between patch nets alone, on a report it cannot read, and when violations remain after four
rounds. In the trial the rounds found 4, 2 and 0 violations, and two neighbours joined the patch.
The check holds the router's own rules from the technology LEF. It does not replace the
sign-off's ``routing``, ``drc`` and ``lvs`` items, which judge the final layout.

Points of the equivalence checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-points`` runs after the sign-off of the ECO. It fails unless the equiv check left
``points.txt`` empty, and it compares the rtl check's list of points left to random runs with the
compact derivative's: it fails on a point in ``u_input`` or ``u_ring``, which the ECO changes, or
in a unit where the compact's list has none, and prints the points that only one list has. Its
failing case, ``make eco2-points-case``, puts ``u_input.bank_state[0]`` into a copy of the list,
which must fail. The comparison does not require the two lists to be equal. In run 018 they
differ in 19 points of ``u_peak`` and ``u_pileup`` (Vanderhoof-HPU plan, section Release 1.4:
zone range check, RTL).

The other own checks of the compact derivative run on the ECO layout unchanged (``make
eco2-checks``): the floorplan and scan check, scan shift through all nine chains, the
four-state reset run on the new synthesis and the final netlist, utilization, skew, leakage
and the Vt shares with and without the spares.

Release 1.5
-----------

The bench, model and vector generator of release 1.5, the 12-tap derivative, are those of
release 1.4 with the further patch ``taps12/bench.patch``, which make applies under
``build/taps12`` after the patches of releases 1.1 and 1.4. The model takes the template width
as a parameter with a default of 128 bits, so release 1.4's generator run on the patched model
writes release 1.4's 60 case files and the vectors of ``offsets`` again byte for byte. The
patched generator writes its cases at 12 taps and 192-bit templates, and stores both numbers in
each case. The bench takes the revision in ``ID``, the ``TEMPLATE_DATA`` registers in use and the
amplitude width from them, and fails on any echo with an amplitude bit above bit 35.

Every run of release 1.4 stays, on the derivative with the patched model as reference. The runs
below gain cases of the new function.

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds
   * - ``templates``
     - 22 template writes racing a histogram start, each with the pipeline otherwise idle. The
       bench holds the last beat of the histogram back and lets it be taken -8 to +13 ``clk`` cycles
       after the ring edge that samples ``TEMPLATE_WRITE``. Each new template is chosen so that
       the first echo differs between the old template, the new one and every mixture of their
       three memory words, so each histogram is checked as old or new whole. The old template
       was used up to offset +2 and the new one from +3, and the run fails unless both outcomes
       are seen at the ends of the range (design review, finding 34).
   * - ``core_reset``
     - Template writes sent during a core reset and released at 7 phases of ``ring_clk``, with
       ``STATUS`` read at every ring edge from the release. The bound is taken from the
       acknowledge at ``clk`` edge 11, after the memory writes at edges 7, 8 and 9, and each
       release narrows the range of edges at which the acknowledge can have risen. Together
       they give edge 11 to 11, and ``STATUS`` reads idle from the 7th or the 8th ring edge after
       ``clk`` edge 0 (design review, finding 35).
   * - ``extremes``
     - A template of twelve coefficients of 0xFFFF against the twelve counts from 65,535 shots
       whose corrected values have the largest sum. The largest reachable amplitude is
       34,290,271,260, under 2^35, so amplitude bit 35 is never set. The generator asserts that
       this histogram reaches 99% of 2^35.
   * - ``random``, seeds 1 and 2
     - Two of the six templates with every coefficient drawn at random over its 16 bits, beside
       the four pulse templates
   * - ``ring``
     - ``ID`` with the revision 0x03. ``TEMPLATE_DATA4`` and ``TEMPLATE_DATA5`` written and read
       back to back with the other four, and the probes of 0x0B and 0x0C as unknown addresses
       moved to 0x0F and 0x10. A template packed by the bench from the revision that it reads in ``ID`` (16-bit
       coefficients in six registers at revision 0x03), written to slot 9 and used by two
       histograms (design review, finding 36).
   * - ``ring_reset``
     - All six ``TEMPLATE_DATA`` registers read after the ring reset
   * - ``workload``, ``limits``
     - The throughput, 520 cycles a histogram at L = 4 and at L = 1, against 544

The bench, coverage and mutant steps of the sign-off command give these figures in the taps12
configuration with the second testbench (run 020).

.. list-table::
   :header-rows: 1

   * - Figure
     - Both benches
     - The design's own bench, which binds at a release
   * - Bench
     - 16 of 16 (the twelve runs, the instance, both clocks and the reset)
     - 16 of 16
   * - Lines
     - 100% (678 of 678)
     - 100%
   * - Branches
     - 99.39% (326 of 328)
     - 98.8%
   * - Mutants over all modules
     - 30 of 30 caught
     - 30 of 30
   * - Mutants in control logic
     - 19 of 20 caught (95.0%), 1 more proved equivalent
     - 95.0%

The twelve runs also pass on the synthesized and final netlists, 24 of 24, each from three
random starts and from all ones.

The two branches left uncovered are those of release 1.4, in the sequencer's template write
state: the wait in ``WRITE_WAIT`` while the template request is still high, and the ``default``
arm for unused state codes. The survivor is control mutant 102, ``TEMPLATE_LOW`` compared as 0
in the template read enable. It adds a read of word 4t+3 at step 0, whose data is never
captured, so no port shows it. The template store watch below kills it.

Template store watch
~~~~~~~~~~~~~~~~~~~~

``tests/mutants/hpu_template_store_tb.sv`` instantiates the top-level testbench and watches the
pins of the template store (``u_sequencer.wide.u_template.u_ram``) at every ``clk`` edge outside
reset. Step 0 is the cycle in which the sequencer's start is high. The watch fails the run when:

* the enable is unknown, or the write enable or the address is unknown while enabled
* word 4t+3 is read or written
* one of steps 1 to 3 has no read of word step - 1, or reads another template than step 1
* a read falls outside steps 1 to 3

A fault ends the run in ``BENCH FAIL`` through the testbench's own report. The watch reaches
inside the design by hierarchical name, which the sign-off command's bench may not do, so it runs
only in ``make taps12-mutants``. There mutant ``read_step_zero`` makes the change of survivor 102
and is killed by ``workload`` with ``template store read at address 03 (template 0 word 3), a
word that is never used``. Its reference runs are the tests of the sign-off's bench on the
unchanged RTL, and all pass. In that target ``random`` runs at seed 1 only, and seed 2 was
checked once by hand.

Mutants of the new lines
~~~~~~~~~~~~~~~~~~~~~~~~

``make taps12-mutants`` (``taps12/mutants.mk``) makes 34 mutants of the release 1.5 lines by
``sed`` on a copy of the patched RTL, with the rules of release 1.4's mutants: one bench test
each, killed by ``BENCH FAIL`` or a hang until the 300 s timeout, the unchanged RTL passing every
test used, and no verdict for an edit that changes nothing. ``make -j 4 taps12-mutants`` runs four
at once. All 34 are killed.

.. list-table::
   :header-rows: 1

   * - Lines
     - Mutants
     - Killed by
   * - Write guard
     - Guard bound one step short, guard on the reads ahead or on the start decision left out,
       the start's block removed or raised only from the second word, a start not held by a
       write
     - ``templates``
   * - Write states and acknowledge
     - Third word skipped, third word looping back to the first, acknowledge after the second
       word, third cycle without a write
     - ``workload``, ``core_reset``
   * - Store words and addresses
     - Read word not offset by a step, third word written at word 3, first two words both at
       word 1, write data at a 32-bit stride, write address from the histogram's template, read
       address from the written template, reads at steps 1 and 2 only, last read step at 2,
       reads from step 0 (on the template store watch)
     - ``workload``
   * - Template capture
     - One step late, two words only
     - ``workload``
   * - Ring registers
     - Revision 0x02 and 0x07, ``TEMPLATE_DATA4`` at 0x0D and ``TEMPLATE_DATA5`` at 0x0E, both
       unreadable or unwritable, read data swapped, a ``TEMPLATE_DATA4`` write decoded at
       ``TEMPLATE_DATA5``'s address, ``TEMPLATE_DATA5`` reset to 1, the two new words swapped or
       left out of the crossing
     - ``ring``, ``ring_reset``, ``workload``
   * - Parameters
     - W one bit narrower, the top at 128-bit templates
     - ``workload``

The target fails unless every mutant is killed, and it was seen to fail with a mutant added
whose edit leaves the file unchanged, which gets no verdict. As for release 1.4, the mutants
cover only the new lines, and the released logic is left to the sign-off's draw.

Release 1.4's netlist at its parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make taps12-narrow`` synthesizes a copy of the derivative's RTL with ``TAPS`` set to 8 and
``TEMPLATE_BITS`` to 128 at the top, renames the template store's instance back from the
``narrow`` generate branch and compares the netlist with release 1.4's synthesized netlist. The
two are equal byte for byte. Its failing case, ``make taps12-narrow-case``, lengthens the write
guard's bound by one step in the copy and must give another netlist, which it does. No
simulation runs at these parameters, and the comparison stands for it.

Second testbench
~~~~~~~~~~~~~~~~

The second testbench runs on the derivative through the ``[[extra_bench]]`` table of the taps12
configuration, with its vectors written by the patched generator. ``offsets`` uses two equal taps
at the centre and after it (taps 5 and 6) and writes its template through all six
``TEMPLATE_DATA`` registers. Its three runs pass in run 020 and count for coverage and mutants,
but not at a release. They raise the branch coverage from 98.8% to 99.39%.

Layout checks
~~~~~~~~~~~~~

The floorplan and scan check and the spare check of the compact derivative are extended to the
derivative's outline, its five ``fakeram_256x64`` macros and its 35 spare groups. The other own
checks of the compact derivative run on its final layout unchanged: scan shift through all nine
chains, the four-state reset run on the synthesized and final netlists, utilization, skew,
leakage and the Vt shares with and without the spares.

.. list-table::
   :header-rows: 1

   * - Target
     - Check and result
     - Failing case
   * - ``taps12-check-floorplan``
     - The floorplan at 0.541 of 17,654.63 um2 with the spares, die 194.4 x 97.2 um, and the
       placed design. On the final layout, eight chains of 893 or 894 flops on ``clk``, one of
       574 on ``ring_clk``, and at most 46 of the 8,347 scan enables on one ``scan_en`` net.
     - ``taps12-check-floorplan-case`` moves ``hist_tdata[0]`` onto the south edge and turns the
       template store from FN to N. It must report ``hist_tdata[0] is on the south side, not
       north`` and ``u_sequencer.wide.u_template.u_ram faces its pins into 2.00 um, less than the
       8.0 um channel``.
   * - ``taps12-spares``
     - 494 spare cells in 35 groups and 3 ``ring_clk`` flops, all tied, unloaded and on their
       chains, and the spare list
     - ``taps12-spares-case`` renames ``spare_g05_xor2`` out of the spares, unties input A of
       ``spare_g06_nand2_0``, cuts the clock pin of ``spare_g07_flop`` and renames
       ``spare_ring_flop_2`` out of the spares. It must report all four, and reports 7 faults,
       the renamed cells also leaving their tie cells driving a cell that is no spare.

Flow against sign-off extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make taps12-extraction`` takes the 10 worst setup endpoints of the sign-off at SS in the
functional mode and the D pin of ``u_input.hist_tready``, and times each with the flow's timer
twice on the final database, with the flow's SPEF and with the sign-off's
(``scripts/extraction_paths.tcl``). ``scripts/compare_extraction.py`` prints, for each endpoint,
the sign-off's slack, the two slacks of the flow's timer, the gap, the part of it that the
extraction accounts for, split into launch clock, capture clock and data path, and the change of
the data nets' wire capacitance. ``make eco2-extraction`` does the same for release 1.4's
``hist_tready`` path alone, from release 1.4's sign-off folder, and was not run for the figures
below. The comparison is a report, not a check. It fails only when an input or an endpoint is
missing, and no bound applies to the gap.

.. list-table::
   :header-rows: 1

   * - Endpoints, run 020
     - Sign-off
     - Flow
     - Flow's timer, sign-off SPEF
     - Data path
     - Data nets' wire C
   * - 10 worst (``u_finalize.remainder``, filter output lanes)
     - +24.0 to +25.8 ps
     - +20.0 to +20.7 ps
     - +23.3 to +25.7 ps
     - -2.8 to -5.8 ps
     - -7.2% to -14.2%
   * - ``u_input.hist_tready``
     - +124.4 ps
     - +108.6 ps
     - +118.5 ps
     - -10.3 ps
     - -14.9%

On the worst endpoints the sign-off's lighter extraction gives 3.2 to 5.1 ps of the gap of 3.8
to 5.1 ps, and the two timers differ by under 1 ps. On ``hist_tready`` the extraction gives 9.9
ps of 15.8 ps.

Since the closure the comparison times each endpoint a third time, on the sign-off's SPEF with
the inputs of a gate that one net drives timed one at a time, as the sign-off's timer takes them
(``TIMER_INPUTS_ALONE``), and prints that share of the gap (joint) and what is left between the
timers. On run 020's layout the 5.9 ps left on ``hist_tready`` is 5.8 ps of joint inputs, from
one AO32 whose A2 and A3 share a net, and 0.1 ps. On the closed layout (run 022):

.. list-table::
   :header-rows: 1

   * - Endpoints, run 022
     - Sign-off
     - Gap
     - Extraction
     - Joint inputs
     - Left between the timers
   * - 10 worst (filter output lanes, a pile-up divider stage)
     - +23.9 to +25.9 ps
     - +3.3 to +5.6 ps
     - +2.8 to +5.5 ps
     - 0 to +0.9 ps
     - under 0.2 ps
   * - ``u_input.hist_tready``
     - +132.2 ps
     - +17.5 ps
     - +11.9 ps
     - +3.1 ps
     - +2.6 ps

The 2.6 ps left on ``hist_tready`` is the reference of an input delay: the flow's worst path to
that register starts at ``hist_tlast``, whose delay counts from the register nearest the mean
clock arrival, and the two timers pick registers 6.5 ps apart in latency.

The ``scan_en`` tree's slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make taps12-scan-enable`` lists each net of the ``scan_en`` tree on the final layout with its
driver, fanout, wire and worst slew at SS, timed with the sign-off's extraction and with the
case analysis on ``scan_en`` lifted, since every mode holds it constant and the flow's timer then
gives its nets no slew. It is a report, not a check: the sign-off's ``electrical`` item judges
the slew. It fails only when the tree cannot be found. Run 022: worst 223.3 ps at
``u_filter.output_lane[1].group[0].partial[12]`` SE; on run 020's layout 328.9 ps at
``u_pileup.stage_first[6]`` SE.

CI
~~

``make ci`` runs ``taps12-ci`` beside the other items and fails when it fails. ``make signoff``
signs off the derivative after release 1.4.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``taps12-bench``
     - The lock, design, bench, coverage and mutant steps of the sign-off command in the taps12
       configuration
   * - ``taps12-mutants``
     - The 34 mutants of the new lines, with the template store watch
   * - ``taps12-narrow``, ``taps12-narrow-case``
     - Release 1.4's netlist at its parameters, and its failing case
   * - ``taps12-place``, ``taps12-equivalence``, ``taps12-equivalence-case``
     - The flow to placement, and the placed netlist proved equal to the RTL, in two steps
       through the synthesized netlist. The failing case ties the D pin of
       ``u_input.hist_tready`` to the register's own output in a copy of the placed netlist and
       must end in a difference; no answer fails it.
   * - ``taps12-early``
     - The sign-off command's early checks on the placed design
   * - ``taps12-check-floorplan``, ``taps12-check-floorplan-case``
     - The floorplan and scan check on the floorplan and the placed design, and its failing
       case

The route and later stages, the spare check and its case, the checks of the final layout and
the extraction comparison and the full sign-off are not in CI.

At the release
~~~~~~~~~~~~~~

At the release the sign-off command judges the design's own bench alone, with the second
testbench's runs left out. What runs there, and what runs elsewhere or not at all:

.. list-table::
   :header-rows: 1

   * - Item
     - At the release (``signoff run ... --release`` and ``make signoff``)
     - Elsewhere, or not run
   * - Bench, twelve runs at 12 taps
     - Runs on the RTL, and on the synthesized and final netlists (24 of 24)
     -
   * - Coverage
     - 100% of lines, 98.8% of branches by the design's own bench
     - The second testbench's three runs raise branches to 99.39% in ``make signoff``'s full run;
       they do not count at the release
   * - Mutants
     - 30 of 30; control 95.0%, with survivor 102 alive
     - Survivor 102 is killed only by the template store watch, in ``make taps12-mutants`` (CI),
       which the sign-off cannot run because it probes inside the design
   * - Mutants of the new lines
     - Not run by the sign-off
     - 34 of 34 in ``make taps12-mutants`` (CI)
   * - Release 1.4's netlist at its parameters
     - Not run by the sign-off
     - ``make taps12-narrow`` and its failing case (CI); no simulation at those parameters
   * - Equivalence
     - Final netlist against synthesis and RTL (sign-off ``equiv``, ``rtl``)
     - Placed netlist against the RTL with registers free (``make taps12-equivalence``, CI)
   * - Own layout checks
     - In ``make signoff``: floorplan and scan, scan shift, four-state reset, utilization, skew,
       leakage, Vt with and without spares, spares and their failing case, views read back
     - The extraction comparison and the ``scan_en`` report are made by hand
       (``make taps12-extraction``, ``make taps12-scan-enable``)
   * - DRC
     - The deck on 40 of the die's 200 windows
     - Two more draws of 40 windows (``--seed 2`` and ``--seed 3``) passed on the same layout in
       run 023; their overlap was not counted, and windows outside the three draws are not checked

Known gaps
~~~~~~~~~~

* Survivor 102 is killed only by the template store watch, outside the sign-off, so the
  sign-off's control figure stays at 95.0%.
* The placed netlist's proof found no difference in 11 minutes when one AND2 of a filter
  multiplier's partial products was made an OR2, the gate that the first failing case happened to
  pick on the closed layout; the run was stopped. A change inside the multipliers may thus end
  without an answer there, which fails, never passes. The sign-off's own equivalence is another
  check and was not probed so.
* The watch names the 12-tap memory path only. At release 1.4's parameters the store sits in
  the ``narrow`` branch, and nothing watches it.
* The derivative's DRC in runs 020 and 022 ran the deck on 40 of the die's 200 windows.
* The SRAM views are typical only, as in the earlier releases (Vanderhoof-HPU integration,
  section SRAM views).

Release 1.6
-----------

The bench, model, vectors and tests of release 1.6, the low-power derivative, are release 1.5's,
unchanged: make applies the patches of releases 1.1, 1.4 and 1.5 and then ``lowpower/rtl.patch``,
which changes the RTL alone, under ``build/lowpower``. Release 1.5's bench reads its vectors from
the 12-tap build, which make therefore prepares first. The function is release 1.5's, so every
run of release 1.5 applies as it stands. What is new is that each SRAM's clock runs only in a
cycle that reads or writes it, and in shift, and that its read data holds between accesses where
the SRAM model gave X. No output of the bench depends on either.

The sign-off command gives these figures in the lowpower configuration (run 024):

.. list-table::
   :header-rows: 1

   * - Figure
     - Both benches
     - The design's own bench, which binds at a release
   * - Bench
     - 16 of 16
     - 16 of 16
   * - Lines
     - 100% (678 of 678)
     - 100%
   * - Branches
     - 99.39% (326 of 328)
     - 98.8%
   * - Mutants over all modules
     - 29 of 30 caught (96.7%)
     - 96.7%
   * - Mutants in control logic
     - 19 of 20 caught (95.0%), 1 more proved equivalent
     - 95.0%
   * - Bench on the synthesized and final netlists
     - 24 of 24, each from three random starts and from all ones
     - 24 of 24

The two uncovered branches and control survivor 102 are release 1.5's. The new survivor is
mutant 14 of the draw over all modules, the test enable inverted at the clock gate of bank 3. Its
SRAM then clocks in every cycle, as in release 1.5, and no port shows it. The macro clock bench
below kills the same change (``bank_3_scan_inverted``).

Macro clock bench
~~~~~~~~~~~~~~~~~

``lowpower/macro_clock_tb.sv`` instantiates the top-level testbench and counts, for each of the
five SRAMs, the rising edges at its clock pin and the cycles of ``clk`` whose chip enable is high.
It checks in every cycle that an edge comes exactly when the chip enable or ``scan_en`` is high,
and at the end that the edges equal the accesses. With ``+shift_cycles=N`` it holds both resets,
forces ``scan_en`` high on the design's port net for N cycles with the image input idle, and
requires N edges and no access at each SRAM. It reaches inside the design by hierarchical name,
which the sign-off's bench may not do, so it runs in ``make lowpower-mutants`` alone. On the
unchanged RTL it passes every test of the sign-off's bench and the shift test at N = 64. On
``workload`` each bank sees 2,048 edges for 2,048 accesses in 10,701 counted cycles and the
template store 60 for 60. Release 1.5's RTL, run once by hand, gives 10,701 edges at every SRAM
and fails.

Mutants of the new lines
~~~~~~~~~~~~~~~~~~~~~~~~

``make lowpower-mutants`` (``lowpower/mutants.mk``, in CI) makes 12 mutants of the release 1.6
lines, each a sed edit of the patched RTL run on one named test, and all 12 are killed. The gate
enabled always or by ``scan_en`` alone, the macro clocked by ``clk`` directly, ``scan_en`` tied
high at either unit, and the sign-off's survivor 14 show only at the SRAM clock pins, and the macro
clock bench kills them on ``workload``. The test enable tied low in the wrapper, in either unit or
at the top shows only in shift, and the shift test kills it. The gate never enabled loses the
histograms, and the bench itself kills it. A mutant whose edit changes nothing gives no verdict and
fails the target.

Equivalence and layout checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lowpower-equivalence`` proves the synthesized netlist and the placed netlist against the
RTL with the hints of synthesis and the registers free, as for release 1.5. Its failing case
(``lowpower-equivalence-case``) ties the enable of bank 0's SRAM clock gate high in the placed
netlist, as the SRAM clocks ran before this release, and the proof finds the difference in about
two minutes. In ``make signoff`` the own checks of release 1.5 run on the final layout, with the
SRAM clock check added: ``make lowpower-macro-clocks`` times the SRAM clocks against the mean
arrival of the ``clk`` registers that feed each SRAM, at SS and at FF on the final extraction,
within 25 ps, and its failing case runs it on the placed design, which has no tree. The scan
shift and the four-state reset simulations run the final netlist with the gated SRAM clocks and
the project's SRAM models. ``make lowpower-measure`` gives power by group, unit, clock gate and
SRAM, the clock network by domain and level and the SRAM paths' slack from the sign-off's reports,
and ``make lowpower-measure-case`` shows each of its scripts failing on a spoiled input.

At the release
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - At the release (``signoff run ... --release`` and ``make signoff``)
     - Elsewhere, or not run
   * - Bench, twelve runs
     - Runs on the RTL, and on the synthesized and final netlists (24 of 24)
     -
   * - Coverage
     - 100% of lines, 98.8% of branches by the design's own bench
     - The second testbench's runs raise branches to 99.39% in ``make signoff``'s full run; they
       do not count at the release
   * - Mutants
     - 29 of 30 over all modules, survivor 14 alive; control 95.0%, survivor 102 alive
     - Survivor 14 is killed by the macro clock bench and survivor 102 by the template store
       watch, both in CI and outside the sign-off
   * - Mutants of the new lines
     - Not run by the sign-off
     - 12 of 12 in ``make lowpower-mutants`` (CI)
   * - SRAM clock edges against accesses
     - Not run by the sign-off
     - The macro clock bench on every test of the bench and on shift (CI)
   * - Equivalence
     - Final netlist against synthesis and RTL (sign-off ``equiv``, ``rtl``)
     - Placed netlist against the RTL with registers free (``make lowpower-equivalence``, CI)
   * - Own layout checks
     - In ``make signoff``: floorplan and scan, scan shift, four-state reset, utilization, skew,
       SRAM clocks against their registers, leakage, Vt with and without spares, spares and their
       failing case, views read back, power by unit
     - ``make lowpower-measure-release15`` and ``make lowpower-measure-case`` read release 1.5's
       sign-off folder and are run by hand
   * - DRC
     - The deck on 40 of the die's 200 windows
     - Windows outside the draw are not checked

Known gaps of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

* Survivors 14 and 102 are killed only outside the sign-off, so its figures stay at 96.7% over
  all modules and 95.0% in control logic.
* The shift test of the macro clock bench holds the design in reset with ``test_mode`` low and
  checks the gates' test enable path, not a shift through the chains. The scan shift check runs
  the chains on the final netlist and does not count SRAM clock edges.
* The macro clock bench starts counting once every chip enable is known, about four cycles after
  time 0, since the gates pass unknown edges until the core reset reaches the enables.
* The SRAM power is the views' own, typical only, plus the sign-off's fixed estimates, on the
  sign-off's workload, whose access rate sets the gated clocks' power.

Release 1.7
-----------

Release 1.7, the crossing repair, changes two RTL files and the bench. Make applies the patches
of releases 1.1, 1.4, 1.5 and 1.6 and then ``eco3/rtl.patch`` and ``eco3/bench.patch`` under
``build/eco3``, whose vectors are generated again from the patched generator. The model is
release 1.5's, unchanged, since the repair changes no output that it computes.

New bench cases
~~~~~~~~~~~~~~~

The cases join test ``core_reset``, after its own, since the sign-off allows twelve runs and all
twelve are taken. They need resets placed against ``ring_clk`` rather than against ``clk``, so
the script gains operations that take the ring edge sampling the next write to a named register
as edge 0, pull ``rst_n`` low at a time from that edge for a number of rising ``clk`` edges while
the script goes on (a fall within 0.1 ns of a ``clk`` edge moves 0.2 ns past it), wait until a
beat queued next is sampled at ring edge k from edge 0 or from a release, and queue a read of
``STATUS`` for each of the next N ring cycles.

* Case 1 of the template crossing: ``TEMPLATE_WRITE`` of template 20 at ring edge 0, a core
  reset of four ``clk`` edges from 8.7 ns after it, a second from 1.6 ns before ring edge 4 for
  36 edges, and ``TEMPLATE_WRITE`` of template 21 sampled at ring edge 4, while ``rst_n`` is low,
  then retried as the firmware would. Three histograms on template 21 follow, each on a scene
  whose first echo moves with the new coefficients.
* Case 2: ``STATUS`` read in every ring cycle across a core reset of four edges from 9 to
  17.5 ns after the ring edge that samples ``TEMPLATE_WRITE``, in steps of 0.5 ns, 18 resets.
* The configuration crossing: ``STATUS`` read in every ring cycle across 40 core resets after a
  ``GAIN`` write, of 4 and 34 edges from 9 to 17 ns and of 8 to 18 edges from 15.5 to 17.5 ns;
  six resets of 200 edges after a ``GAIN`` write, after each of which ``STATUS`` bit 0 must read
  clear at the sixth ring edge after the release; and 24 resets of 4 to 200 edges with nothing
  in flight at six phases of ``ring_clk``, measured.

Two rules now hold in every test: once ``STATUS`` bit 1 reads clear it stays clear until the next
accepted ``TEMPLATE_WRITE``, and once bit 0 reads clear at a ring edge more than three after
``rst_n`` last fell and five after ``ring_rst_n`` last rose, it stays clear until the next
accepted write to ``GAIN``, ``OFFSET`` or ``ECHO_LIMIT`` or the next fall of ``rst_n``. The
three ring edges allow the copy request to reach the node. A measured reset prints the ring edges
at which bit 0 reads set first after the fall and last after the release, and the ``clk`` edge
from which ``hist_tready`` is high, edge 0 being the first at which ``rst_n`` is sampled high,
and the test prints the range of each.

``make eco3-before`` runs ``core_reset`` on release 1.6's RTL past the twentieth fault. It fails
with 3 echo faults (rows 33 to 35, the histograms on template 21, carry the echoes of its old
coefficients), 13 faults of bit 1's rule and 16 of bit 0's. The repaired RTL passes all twelve
tests in the simulator at RTL and in the sign-off's build.

Measurement of core resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco3-measure`` runs test ``crossing_sweep``, which is not one of the sign-off's runs, on
the repaired RTL, where it must pass, and on release 1.6's, where it fails bit 0's rule. It
takes 180 resets after a ``GAIN`` write (ten widths from 4 to 34 edges, 18 times from 9 to 17.5
ns) and 48 with nothing in flight (six widths from 4 to 200 edges, eight phases).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.6
   * - Bit 0 set from, ring edge after the fall, nothing in flight
     - 3rd or 4th
     - 4th or 5th
   * - Bit 0 set to, ring edge after the release, nothing in flight
     - 5th to 8th
     - 5th to 8th
   * - Bit 0 set to, ring edge after the release, just after a transfer
     - 5th to 11th
     - 1st to 6th
   * - ``hist_tready`` high from, ``clk`` edge, nothing in flight
     - 7 to 34
     - 7 to 34
   * - ``hist_tready`` high from, ``clk`` edge, just after a transfer
     - 7 to 64
     - 7 to 17

Test ``core_reset`` gives 7 to 35 for ``hist_tready`` with nothing in flight on both, and 7 to 63
after a transfer on release 1.7, in the simulator at RTL; the sign-off's build, whose random
streams differ, gives 7 to 62. The ranges are those of the samples taken, not bounds proved.

Mutants of the new lines
~~~~~~~~~~~~~~~~~~~~~~~~

``make eco3-mutants`` (``eco3/mutants.mk``, in CI) makes six mutants of the repair's lines, each a
sed edit run on ``core_reset``, and all six are killed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Edit
     - Killed by
   * - ``config_ack_cleared``
     - The configuration acknowledge cleared in reset, as in release 1.6
     - Bit 0's rule, at the resets of 8 to 18 edges
   * - ``config_ack_held``
     - The acknowledge held in reset whatever the request
     - ``STATUS`` bit 0 set at the sixth ring edge after a reset of 200 edges
   * - ``copy_not_busy``
     - The copy request out of the node's busy term
     - Bit 0's rule, from the first core reset of the test on
   * - ``template_ack_cleared``
     - The template acknowledge cleared in reset, as in release 1.6
     - Bit 1's rule
   * - ``template_mark_cleared``
     - The template's written mark cleared in reset, as in release 1.6
     - Case 1, whose histograms carry template 21's old coefficients
   * - ``template_request_kept``
     - The core's template request not stopped in reset
     - The acknowledge edge of the phased releases, one ``clk`` edge early

Patch check
~~~~~~~~~~~

``eco2/derive.py``, run by ``make eco3-patch``, simulates release 1.6's final netlist with the
patch against the new synthesis on 4 x 8,192 random patterns, as for release 1.4, and found 0 of
7,689 registers differing for each seed. A patch without the ring node's two gates, run by hand,
was refused with 35 registers differing. The check is a sample; the sign-off's ``equiv`` and
``rtl`` checks are the proof.

Known gaps of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``!rst`` term of the template mark's set condition is told apart by no test: without it a
  write whose last word comes at the reset's first edge is marked and not made again, with it
  the write is made again whole. Both end with the template written once more at most and one
  acknowledge.
* The two-stage synchronizers resolve at once in simulation. A crossing whose acknowledge and copy
  request change at the same ``clk`` edge is seen changing at the same ring edge, which silicon
  need not do; the node's busy term holds in either order here, which the RTL shows and no
  simulation does.
* ``config_ack_cleared`` is killed only where a reset's end meets the acknowledge's fall, at
  resets of 8 to 18 edges from 15.5 to 17.5 ns after the write; the ring edges there move with the
  absolute time, so a change of the test before that point can move them.
* The sign-off command splits a long coroutine of its line-coverage build of the bench into a
  second file with a declaration of the bench's fail task outside its class, and the build then
  stops. The script's coroutine keeps under the length at which this was seen (2,638 lines; 2,478
  builds).

Release 1.8
-----------

Release 1.8 changes one line of release 1.7's RTL, the configuration take of the core, and the
bench; ``eco3/rtl.patch`` and ``eco3/bench.patch`` carry both releases' changes from release
1.6. The model is unchanged.

Bench changes
~~~~~~~~~~~~~

* Every measured core reset must raise ``hist_tready`` by ``clk`` edge 35, edge 0 being the
  first at which ``rst_n`` is sampled high; a later rise fails with its edge and the reset's
  width.
* Test ``core_reset`` adds 41 resets of four ``clk`` edges from 0 to 30 ns after the ring edge
  that samples a ``GAIN`` write, in steps of 0.75 ns, each with ``STATUS`` read in every ring
  cycle and measured. Up to 9.4 ns the core has not yet taken the transfer; later, it has, and
  the node's request still stands four cycles of ``clk`` after the release.
* A reset whose fall would come at a ring edge falls 0.2 ns after it, so that the ring edges of
  the measurement count from it without a race; it applies at 0 and 30 ns.
* Test ``crossing_sweep`` adds the same 41 resets and 294 of 14 to 40 edges by twos, from 0 to
  30 ns in steps of 1.5 ns.

``make eco3-before`` now also runs ``core_reset`` on release 1.7's logic, the repaired RTL with
the take's new term removed by a sed edit, past the twentieth fault. It fails 62 times on the
bound, up to ``clk`` edge 64, and in no other check. Release 1.6's RTL still fails with 3 echo
faults, 13 of bit 1's rule and now 23 of bit 0's, the new resets adding seven. Release 1.8's RTL
passes all twelve tests in the simulator at RTL and in the sign-off's build.

Measurement of core resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco3-measure`` runs ``crossing_sweep`` on release 1.8's RTL and on release 1.6's. On release
1.8's it fails the bound in 25 of its 515 resets after a ``GAIN`` write, at ``clk`` edge 36 to 39,
after resets of 14 to 30 edges during which, or within four cycles of ``clk`` after whose release,
the node's request fell (design review, finding 44), and in no other check; the target requires
exactly that, and prints the count. In the simulator at RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.7
     - Release 1.6
   * - Bit 0 set from, ring edge after the fall, nothing in flight
     - 3rd or 4th
     - 3rd or 4th
     - 4th or 5th
   * - Bit 0 set to, ring edge after the release, nothing in flight
     - 5th to 8th
     - 5th to 8th
     - 5th to 8th
   * - Bit 0 set to, ring edge after the release, just after a transfer
     - 3rd to 9th
     - 5th to 11th
     - 1st to 6th
   * - ``hist_tready`` high from, ``clk`` edge, nothing in flight
     - 7 to 34
     - 7 to 34
     - 7 to 34
   * - ``hist_tready`` high from, ``clk`` edge, just after a transfer
     - 7 to 39
     - 7 to 64
     - 7 to 25

Test ``core_reset`` gives 7 to 35 with nothing in flight and 7 to 32 after a transfer on release
1.8, and 7 to 64 after a transfer on release 1.7's logic. The ranges are those of the samples
taken, not bounds proved; release 1.7's 64 in ``crossing_sweep`` was 63 in its own sweep.

Mutants of the new line
~~~~~~~~~~~~~~~~~~~~~~~

``make eco3-mutants`` adds four mutants of the take; with release 1.7's six, 10 of 10 are killed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Edit
     - Killed by
   * - ``take_as_release17``
     - The copy request's term left out, as in release 1.7
     - The bound, at the four-edge resets after a transfer
   * - ``take_on_copy_only``
     - The take on the copy request alone
     - The first configuration write, never taken
   * - ``take_needs_both``
     - Both terms needed
     - The first configuration write, never taken
   * - ``take_while_held``
     - The acknowledge's term stuck at 1, so the take stands whenever the request does
     - The take watch, in the cycle after the first take

The sign-off's draw on release 1.8 catches 28 of its 30 mutants over all modules (93.3%) and 19
of 20 of control (95.0%). Survivors 14 and 102 are release 1.6's. The new survivor 7 is
``take_while_held``: the core takes the values again in every cycle of a request, and the node's
hold registers do not change then, so no port shows it; the ring crossing's data are only sampled
once more. The take watch (``eco3/take_watch_tb.sv``) wraps the top-level testbench and fails a
take under a raised acknowledge while the copy request is low, by hierarchical name, which the
sign-off's bench may not do, so it runs only in ``make eco3-mutants``. Its reference runs, the
eleven tests of the sign-off's bench (``random`` at seed 1), pass on release 1.8's RTL, which
takes the configuration again under a kept acknowledge 63 times in ``core_reset`` and once in
``limit_changes``.

Known gaps of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~

* The listed miss: ``hist_tready`` rises up to 39 ``clk`` cycles after a core reset during which,
  or within four cycles of ``clk`` after whose release, the node ends a transfer that the core took
  before the reset.
* The take's new term reads the copy request where the RTL's intent is "no configuration"; the
  two are complements after every reset, which the RTL shows and no proof checks on its own. The
  sign-off's equivalence proves the layout equal to this RTL.
* Survivors 7, 14 and 102 are killed only outside the sign-off, so its figures stay at 93.3% over
  all modules and 95.0% of control.
* Release 1.7's known gaps stand.
