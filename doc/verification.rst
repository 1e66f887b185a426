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
  at 1. The filter forms ``filt_first`` from ``corr_valid && corr_first`` in a shift register
  of the same depth and reset as ``filt_valid``, so the two terms are always equal and no
  output can differ. The sign-off command proved this mutant equivalent in a run of its own, and
  left the proof undecided in runs 006 and 007, where it ran beside every other check.

Two survivors of earlier runs are now caught. The sequencer's offset sampled later than its
gain is caught by the ``ring_reset`` run. The core reset of the template request in
``hpu_ring_core``, a survivor of run 006, is caught by the ``core_reset`` run: with it the
pending template is written one ``clk`` cycle early after the release, and at the release
phase where a ``ring_clk`` edge falls between ``clk`` edges 9 and 10, ``STATUS`` reads the
crossing idle one ring edge before the bound (Vanderhoof-HPU interface, section Resets).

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
