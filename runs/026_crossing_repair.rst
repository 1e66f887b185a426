Run 026: release 1.7, the crossing repair on release 1.6's layout
=================================================================

The eco3 stages of this checkout, run in its build on eight threads from release 1.6's final
database, which the same build first made again from its own synthesis (DEF ``e5b588e0``, run
024's byte for byte), then the sign-off command on the ECO layout: ``--only`` runs in folders of
their own on the first attempts, and in full with ``--record`` on the last. The recorded run, of
commit ``2b6a889``'s sources, ended in::

    SIGNOFF PASS vanderhoof_hpu_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the rows ``vanderhoof_hpu_eco3`` of ``runs/signoff.csv``. The final DEF is ``88d1a960``.
Every figure below comes from this build unless it names another run.

The fault in release 1.6
------------------------

In release 1.6's ``hpu_ring_core.v`` the template write block clears ``cross_template_ack`` and
``template_written`` in the core reset, and the configuration block clears ``cross_config_ack``,
while the two-stage synchronizers keep the ring node's requests. A core reset just after an
acknowledge ends the handshake twice. The node's synchronizer samples the short acknowledge and
the node retires its request; the core, out of reset, still sees the request high, writes the
template again (or takes the configuration again) and raises a second acknowledge. For the
template the node takes that acknowledge as the answer to its next request, so a
``TEMPLATE_WRITE`` accepted in the clear ``STATUS`` reading between the two acknowledges, or
while ``rst_n`` is low, is retired before the core has seen it, and ``STATUS`` reads idle. For the
configuration no value is lost, since the node holds its registers and answers writes retry while
busy, but bit 0 reads clear, then set, then clear.

The new cases of test ``core_reset`` (document Vanderhoof-HPU verification, section Release 1.7)
on release 1.6's RTL, ``make eco3-before``, run past the twentieth fault::

    BENCH FAIL at 21369.639 ns: row 33 echo 0: got zone 0e09 amplitude 2137299863 bin 983 offset 10 last 0, expected zone 0e09 amplitude 1281408794 bin 983 offset 16 last 0
    BENCH FAIL at 4508.137 ns: STATUS bit 1 reads set at ring edge 451 after reading clear, with no TEMPLATE_WRITE accepted since
    eco3-before: 3 faults on release 1.6: row .* echo
    eco3-before: 13 faults on release 1.6: STATUS bit 1
    eco3-before: 16 faults on release 1.6: STATUS bit 0

Rows 33 to 35 are the histograms on template 21 after case 1, which carry the echoes of its old
coefficients: template 21 was never written.

The repair
----------

* The core clears its template acknowledge and the template's written mark only when the
  synchronized request is low. In reset the write request to the sequencer stops, the mark holds
  (a write whose last word comes at the reset's first edge is not marked, and is made again), and
  the acknowledge follows the mark.
* In reset the core keeps its configuration acknowledge while the synchronized request is high.
* The ring node counts the synchronized copy request as a busy configuration crossing.

The third change came from the first simulation of the second alone: the node, seeing the kept
acknowledge fall, was idle for one ring cycle before it started the copy that the core asks for,
and bit 0 read clear there (document Vanderhoof-HPU design review, finding 41). A first sweep of
30 resets after a ``GAIN`` write then passed release 1.6's configuration side with the third
change in; its second acknowledge shows only at resets of 8 to 18 ``clk`` edges from about 16.5 ns
after the write, which the test now takes (finding 42).

The bench
---------

The sign-off allows twelve bench runs, and a first full run with a thirteenth, ``crossing_reset``,
failed its ``design`` item (``bench/runs: 13 runs (at most 12)``) and did not build (a format
``%+0d`` that Verilator refuses). The cases joined ``core_reset`` instead, which now takes 51,578
cycles and 0.3 s in the sign-off's build. The sign-off's line-coverage build then stopped twice
with ``declaration of ... __VnoInFunc_hpu_tb__DOT__fail_TOP ... outside of class is not
definition``: the sign-off command splits a long coroutine of that build into a second file
(``Vbench___024root__0_long0.cpp``) with a declaration of the bench's fail task outside its class.
The script's coroutine was 2,638 lines; with the read of ``STATUS`` after a release done by the
bench's own register read, after an operation that only waits, it is 2,478 and builds. Release
1.6's bench had 2,227.

On the repaired RTL all twelve tests pass in the simulator at RTL, with the two new rules of bit 0
and bit 1 in every test. ``make eco3-mutants``: 6 of 6 killed, each by ``core_reset``.

Measurement of core resets, ``make eco3-measure`` (test ``crossing_sweep``, 180 resets after a
``GAIN`` write and 48 with nothing in flight)::

    repaired: 48 core resets measured with nothing in flight: STATUS bit 0 set from ring edge 3 to 4 after the fall to ring edge 5 to 8 after the release, hist_tready from clk edge 7 to 34
    repaired: 180 core resets measured just after a configuration transfer: STATUS bit 0 set from ring edge 1 to 1 after the fall to ring edge 5 to 11 after the release, hist_tready from clk edge 7 to 64
    release16: 48 core resets measured with nothing in flight: STATUS bit 0 set from ring edge 4 to 5 after the fall to ring edge 5 to 8 after the release, hist_tready from clk edge 7 to 34
    release16: 180 core resets measured just after a configuration transfer: STATUS bit 0 set from ring edge 1 to 1 after the fall to ring edge 1 to 6 after the release, hist_tready from clk edge 7 to 17

Test ``core_reset`` itself measures 24 resets with nothing in flight (``hist_tready`` from edge 7
to 35 on both RTLs) and 40 after a transfer (7 to 63 repaired, 7 to 7 on release 1.6) in the
simulator at RTL; the sign-off's build gives 7 to 62 for the 40. The four-state reset check on
the final netlist gives ``hist_tready`` 22 cycles after a core reset alone and 63 after both, as
in release 1.6. The figures of the documents come from these runs: bit 0 from the third or fourth
ring edge after the fall to at most the eighth after the release, or the eleventh after a
transfer; ``hist_tready`` 7 to 35 cycles after a core reset alone, at most 64 after one just
after a transfer (release 1.6: 17).

The patch
---------

``eco3/patch.txt``, checked by ``eco2/derive.py`` against the new synthesis (35,844 cells)::

    simulation: seed 1, 8192 patterns, 7689 registers, 0 differ   (and seeds 2 to 4)
    derive: 10 released nets touched, none with wiring on M6 M7 M8 M9
    spare: spare_g07_inv_1 inv _34549_ -> take_n, 4.4 um from its pins
    spare: spare_g07_oai22 oai22 take_n take_n _03975_ _03974_ -> config_ack, 5.1 um from its pins
    spare: spare_g18_oai22 oai22 _34611_ _34611_ _04011_ _04012_ -> written, 10.2 um from its pins
    spare: spare_g18_nor2_0 nor2 _04011_ _04012_ -> template_ack, 7.4 um from its pins
    spare: spare_g08_nand2_0 nand2 _09443_ _03980_ -> busy_n, 9.1 um from its pins
    spare: spare_g07_inv_0 inv busy_n -> idle, 9.8 um from its pins
    patch: 6 gates and 0 flops on spares, 5 pins moved
    route: 0 violations, 0 neighbouring nets to route again, 0 places blocked
    route: nets routed: 19

A patch without the node's two gates, run by hand, was refused with 35 registers differing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Patch
     - Result
     - Cause and change
   * - 1
     - The configuration acknowledge from an AOI22 on the core reset net ``net1131``; the
       template's two next states by moving the inputs of the AO221 (``_61681_/C``) and the NOR2
       (``_61685_/B``) off the OR of the request's synchronizer with the reset (``_34580_``)
     - Refused by the patch check: ``net1131`` has wiring on M6 and M7
     - The acknowledge is the released next state OR the request AND the acknowledge, from an INV
       and an OAI22 on local nets.
   * - 2
     - As 1 with the INV and OAI22; route on M2 to M5
     - Corner-spacing and end-of-line faults on M2 at (163.77, 34.42) between the moved pin's net
       and ``template_done``'s net ``net1452``, at the AO221's pins C and B2, through four rounds
       of blocking; ``net1452`` runs on M6 and stays
     - Tried with the route on M2 to M6 and M7 held.
   * - 3
     - As 2, route on M2 to M6
     - 0 violations after four rounds, with ``net1452`` routed again as a neighbour
     - A change on M6 and V5 leaves release 1.6's base layers. The route goes back to M2 to M5,
       and the RTL keeps the mark's set condition out of reset, so that its next state is the
       released one OR the request AND the mark: one OAI22 on the AO221's output, with no pin of
       the AO221 moved.
   * - 4
     - The mark from the OAI22; the acknowledge still by moving the NOR2's input off ``_34580_``
     - The same two faults, now between ``_34580_``, routed again since it lost a load, and
       ``net1452``
     - The acknowledge has a NOR2 of its own, so ``_34580_`` keeps its wiring.
   * - 5
     - Six spares as above
     - 0 violations in the first round; the flow's timing is release 1.6's
     - Kept

Sign-off
--------

Five full runs came before the recorded one and were stopped: two on attempt 3's layout, one on
attempt 5's that failed the ``design`` and ``bench`` items, and two that failed the coverage build
as given above (the first change, reading the ``fail_limit`` plus-argument in the main initial
block, did not mend it). The recorded run::

    PASS  bench        16 of 16 items passed, 299 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  frozen       16 of 16 items passed, 338 s
    PASS  coverage     3 of 3 items passed, 373 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 98.8% by the design's own bench alone, which is what binds at a release
    PASS  routing      6 of 6 items passed, 675 s
    PASS  gatesim      24 of 24 items passed, 1145 s
    PASS  rtl          7 of 7 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 1213 s
    PASS  mutants      2 of 2 items passed, 1308 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The frozen check holds ports, pins, pin order, outline, placement, the clock tree and every shape
on M6 to M9 and V5 to V9 against release 1.6's final DEF. ``equiv`` leaves no point against the
new synthesis. The mutant survivors are release 1.6's, 14 and 102.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 024)
     - Release 1.7
   * - Setup at SS, hold at FF (sign-off)
     - +24.2 ps, +10.9 ps
     - +24.2 ps, +10.9 ps
   * - Power at TT (sign-off)
     - 29.2758 mW
     - 29.2759 mW
   * - Wire length
     - 271,943 um
     - 272,095 um
   * - Cell area, cells placed
     - 6,441.4 um2, 39,762
     - the same; 6 of 494 spares taken
   * - Standard-cell leakage at TT
     - 49.00 uW
     - 49.00 uW
   * - Static IR drop, worst rail
     - 0.80%
     - 0.80% (VSS, bus band)
   * - Vt without spares, SLVT, LVT, RVT
     - 7.3%, 12.1%, 80.5%
     - the same
   * - ``clk`` skew at SS and FF, port registers at SS
     - 35.9 and 18.2 ps, -8.0 to +11.1 ps
     - the same
   * - Scan chains
     - 8 x 893 to 894 in ``clk``, 574 in ``ring_clk``
     - the same, all nine shift
   * - Abstract
     - 820 pins
     - 820 pins, equal to release 1.6's, same size

Slack of the changed paths on each layout's own extraction, ``make eco3-paths``::

    build/lowpower/flow:
    path configuration ack    setup SS    423.4  hold FF    36.2  (1 endpoints)
    path template mark        setup SS    318.0  hold FF    45.6  (1 endpoints)
    path template ack         setup SS    341.9  hold FF    34.6  (1 endpoints)
    path ring node            setup SS    756.1  hold FF    14.1  (568 endpoints)
    build/eco3/flow:
    path configuration ack    setup SS    315.3  hold FF    42.0  (1 endpoints)
    path template mark        setup SS    247.2  hold FF    57.4  (1 endpoints)
    path template ack         setup SS    671.7  hold FF    47.0  (1 endpoints)
    path ring node            setup SS    756.1  hold FF    14.1  (568 endpoints)

The own checks on the final layout all passed: floorplan and scan, scan shift of all nine chains,
the four-state reset on the new synthesis and the final netlist, utilization (0.564), skew, the
SRAM clocks within 25 ps of their registers at SS and FF, leakage, Vt with and without spares,
the spares with the six taken as the patch lists them and the failing case (a spare's input cut),
and the views read back.

Not run here: the release run and ``make signoff`` from a clean checkout (run 027).
