Run 004: scan enable into the ring chain
========================================

``signoff run signoff/vanderhoof_hpu.toml --only slack,constrained,exceptions`` on the layout of
run 003, with the shift constraints of commit ``4b35d23``. It took 15 minutes.

Runs 002 and 003 missed setup in the shift mode by about 5 ns on 461 endpoints::

    fail setup/shift/SS: -4.9783 ns (at least 0), scan_en to u_ring.u_sync_count_request.stage2$_DFF_P_/SE; 461 of 21666 endpoints miss

``scan_en`` is timed against ``clk`` with 5 ns of input delay. Its path into the SE pins of the
ring chain and into the test enables of the ring node's clock gates is a path from ``clk`` to
``ring_clk``, so the 941 ps bound of the handshake crossings applied to it on top of the input
delay. No layout change could meet that.

A first try timed ``scan_en`` against both clocks and cut its launch against the other clock
with two false paths. Shift setup then passed, but two checks failed::

    fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:47, set_false_path at constraints/shift.sdc:49
    fail crossings/shift: clk to ring_clk: no bound on the paths to clockgate$_1/SE, clockgate$_10/SE and 459 more

A false path removes the bound that every crossing must keep. The committed fix leaves
``scan_en`` timed against ``clk`` and bounds its path into ``ring_clk`` by one shift period with
``set_max_delay 10000 -ignore_clock_latency``, which is more specific than the crossing bound and
replaces it for those paths alone. Hold stays cut between the clocks, as for every crossing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - Setup, shift, SS
     - -4.978 ns, 461 endpoints
     - +589.4 ps
   * - slack, constrained, exceptions
     - fail, pass, pass
     - pass, pass, pass
   * - Figures ``exceptions``, ``max_delays_ns``
     - 9, 0.941
     - 10, 10.941

The functional mode is unchanged. The ``sdc`` check was not rerun here; it was run again in the
full sign-off of run 006.
