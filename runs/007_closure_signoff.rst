Run 007: the 2:1 outline, closed
=================================

``make signoff`` with ``--record`` in a fresh clone of commit ``3a2754d``. It rebuilt everything
from synthesis to GDS on the new outline, ran the whole sign-off, then the project's own checks
on ``6_final`` and the hand-off views with their read-back, in 24 min 32 s on eight threads.
The verdict was SIGNOFF PASS.

::

    PASS  sdc          21 of 21 items passed, 938 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS vanderhoof_hpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cause and fix
-------------

Run 006 ended OPEN on the functional-mode budgets of ``scan_in`` and ``scan_out``, which the
specification's limits did not give. The limits now give them 0 to 470 ps, the constraints were
already within that, and the pending list was removed.

The die of run 006 was 177.336 x 90.720 um, 1.955 times as wide as tall, because the core had
been sized at 2:1 and equal margins added. The floorplan stage now solves for a die of exactly
2:1 around the 54% core. The first floorplan of that kind placed the SRAMs 24 nm above the top
of the core, which the floorplan check reported::

    u_input.g_bank\[1\].u_bank.u_ram ends -0.02 um below the top of the core

The macro placer puts the SRAMs' M4 pins on the 48 nm M4 tracks, and a core of 316 rows with
an 8-row margin has its top halfway between two tracks. Four rows of margin now move from the
north edge to the south edge, which puts the core top on a track. The floorplan check also holds
the die ratio, and fails on the square die of its bad case::

    die is 44.320 x 44.320 um, 1.0000 times as wide as tall, not 2.0

The same netlist of 28,483 cells was placed. At placement the worst setup slack was +11.9 ps
(run 006: +15.8 ps), all in the filter's output lanes, and the standard-cell densities were 43%,
50% and 38% in the north, bus and south bands. Global routing began with 2,399 tracks of
overflow and ended with one gcell edge over its adjusted capacity by one track, with free tracks
left, and detailed routing ended with no violation.

Worst slack by unit
-------------------

From the sign-off's path tables in the functional mode, on the same layout in a run on the
working tree just before this one.

.. list-table::
   :header-rows: 1

   * - Unit
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``u_filter``
     - 20.6
     - 9.1
   * - ``u_finalize``
     - 25.4
     - 10.2
   * - ``u_pileup``
     - 27.0
     - 10.5
   * - ``u_background``, ``u_peak``
     - 30.9, 31.0
     - 10.4, 10.1
   * - ``u_input``, ``u_sequencer``
     - 45.8, 78.0
     - 12.1, 12.9
   * - ``u_echo_fifo``, ``u_passthrough``
     - 109.5, 191.2
     - 11.1, 7.6
   * - ``u_ring_core``, ``u_ring``
     - 157.9, 750.7
     - 10.7, 10.5
   * - ``u_reset_ring`` (through ``scan_in[8]``)
     - 846.6
     - 6.9

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Die
     - 177.336 x 90.720 um, 16,088 um2
     - 179.280 x 89.640 um, 16,071 um2
   * - Core
     - 173.016 x 86.400 um
     - 174.960 x 85.320 um
   * - Setup, func, SS
     - +23.4 ps
     - +20.6 ps
   * - Hold, func, SS and FF
     - +28.8 ps, +6.7 ps
     - +26.4 ps, +6.9 ps
   * - Setup and hold, shift
     - +581.3 ps, +6.7 ps
     - +592.1 ps, +6.9 ps
   * - Port register skew, ``clk`` at SS
     - 13.0 ps
     - 6.9 ps
   * - Clock slew at TT
     - 30.5 ps
     - 30.4 ps
   * - Static IR drop
     - 1.79% (VDD, 32 points a rail)
     - 1.64% (VSS, 32 and 34 points)
   * - Power at TT, of which SRAMs
     - 38.9 mW, 29.0 mW
     - 38.9 mW, 29.0 mW
   * - Placed standard cells, area
     - 32,031, 5,243 um2
     - 31,807, 5,237 um2
   * - Wire length, router violations, DRC
     - 216,813 um, 0, 0
     - 217,650 um, 0, 0
   * - Coverage, lines and branches
     - 99.8%, 98.7%
     - 99.8%, 98.7%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

The ``hpu_ring_core`` survivor of run 006 is now caught by the bound on the template crossing
after a core reset. The one in ``hpu_peak`` survived again, with its equivalence proof
undecided.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - all nine chains (785, 786 x 7, 438 flops), 64 bits each, no error
   * - ``reset-x``
     - synthesized and final netlists, no control output unknown
   * - ``check-utilization``
     - 0.563 (macros 0.212, cells 0.351)
   * - ``check-vt``
     - SLVT 6.7%, LVT 11.9%, RVT 81.3% of 31,807 cells
   * - ``check-skew``
     - ``clk`` 20.6 ps at SS and 18.4 ps at FF, ``ring_clk`` 3.2 and 3.3 ps, on placement estimates
   * - ``report-leakage``
     - standard cells 58.7 uW before recovery and 46.9 uW after, of which 15.2 uW in 761 cells of
       the clock network, and 644.5 uW for the SRAMs, at TT
   * - ``check-views``
     - abstract 820 pins and outline equal, timing views within 0.40 ps of the block at SS, TT
       and FF, both boundary SDC files read with no warning
   * - ``check-views-case``
     - every bad view failed with its message

The leakage stage took 3,649 LVT and 1,710 SLVT cells to RVT and kept 3,928 for timing.

Not checked: the DRC deck ran on 36 of the die's 162 windows, as the sign-off command chooses.
SRAM timing, power and IR drop rest on the kit's typical-only views and are estimates.
