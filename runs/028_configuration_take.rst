Run 028: release 1.8, the configuration take after a core reset on release 1.6's layout
=======================================================================================

The eco3 stages of this checkout, run in its build on eight threads from release 1.6's final
database, which the same build first made again from its own synthesis (DEF ``e5b588e0``, run
024's byte for byte), then the sign-off command on the ECO layout, in full through ``make
signoff-eco3`` and again with ``--record`` on the same build. Both ran on the sources of commit
``9c57a6d``; the recorded run ended in::

    SIGNOFF PASS vanderhoof_hpu_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the rows ``vanderhoof_hpu_eco3`` of ``runs/signoff.csv``. The final DEF is
``3ea1292d``. Every figure below comes from this build unless it names another run; the bench
figures are those of the simulator at RTL.

The fault in release 1.7
------------------------

Release 1.7's core keeps ``cross_config_ack`` through a core reset while the synchronized request
stands, so that the node sees one acknowledge for each request, but the reset still returns the
configuration to its reset values and raises the copy request. After the release the core has no
configuration, and ``config_take`` (``config_request && !cross_config_ack``) does not take the
standing request, whose acknowledge is high. The copy can start only after the node has seen the
acknowledge, dropped its request, and seen the acknowledge fall through its synchronizer, about
six ring cycles after the request rose. ``hist_tready`` then rises up to 64 ``clk`` cycles after
the release of a four-edge reset just after the core took a transfer, where any other core reset
alone takes at most 35 and release 1.6, which took the transfer again, at most 17.

The mend
--------

``config_take = config_request && (!cross_config_ack || cross_copy_request)``: while the copy
request stands, that is while the core has no configuration, a standing request is taken again
under the acknowledge that the core kept. The node's hold registers stay unchanged from before the
request rises until the node has seen the acknowledge low, so the second take reads the values of
the first; the take clears the copy request, so no copy follows. The first form read
``!config_ready``, which is the copy request's complement after every reset; its patch missed
setup, as below.

What the mend leaves: a reset during which, or within four cycles of ``clk`` after whose release,
the node ends the transfer (the node sees the kept acknowledge and drops its request before the
synchronized request reaches the core's registers out of reset) loses the values, and the copy
follows; ``hist_tready`` rises up to 39 cycles after the release. To keep the taken values across
such a reset the core would need a state that holds while the node's request is low and the core
is held in reset; a power-up reset shows the same inputs, so such a state would stay unknown
there, and the four-state reset check would fail. It is a listed miss (design review, finding
44).

The bench
---------

Every measured core reset must raise ``hist_tready`` by ``clk`` edge 35. Test ``core_reset`` adds
41 resets of four edges from 0 to 30 ns after a ``GAIN`` write in steps of 0.75 ns; a fall at a
ring edge moves 0.2 ns past it. ``crossing_sweep`` adds the same 41 and 294 of 14 to 40 edges.

``make eco3-before``::

    eco3-before: 3 faults on release 1.6: row .* echo
    eco3-before: 13 faults on release 1.6: STATUS bit 1
    eco3-before: 23 faults on release 1.6: STATUS bit 0
    BENCH FAIL at 29408.137 ns: hist_tready rises at clk edge 63 after the release of a core reset of 4 clk edges after a transfer, later than edge 35
    core_reset: 81 core resets measured just after a configuration transfer: STATUS bit 0 set from ring edge 1 to 1 after the fall to ring edge 5 to 11 after the release, hist_tready from clk edge 7 to 64
    eco3-before: 62 faults on release 1.7: hist_tready
    eco3-before: 0 other faults on release 1.7

``make eco3-measure``::

    eco3-measure: 25 core resets miss the bound on hist_tready on the repaired RTL (listed miss), no other fault
    eco3-measure: those rise at clk edge 36 to 39, after resets of 14 16 18 20 22 24 26 28 30 clk edges
    repaired: 48 core resets measured with nothing in flight: STATUS bit 0 set from ring edge 3 to 4 after the fall to ring edge 5 to 8 after the release, hist_tready from clk edge 7 to 34
    repaired: 515 core resets measured just after a configuration transfer: STATUS bit 0 set from ring edge 1 to 1 after the fall to ring edge 3 to 9 after the release, hist_tready from clk edge 7 to 39
    release16: 48 core resets measured with nothing in flight: STATUS bit 0 set from ring edge 4 to 5 after the fall to ring edge 5 to 8 after the release, hist_tready from clk edge 7 to 34
    release16: 515 core resets measured just after a configuration transfer: STATUS bit 0 set from ring edge 1 to 1 after the fall to ring edge 1 to 6 after the release, hist_tready from clk edge 7 to 25

On release 1.8's RTL ``core_reset`` passes: 24 resets with nothing in flight at ``clk`` edge 7 to
35, 81 after a transfer at 7 to 32, of which the 41 new ones at 7 to 11 (release 1.7's logic: up
to 64 there). A scratch sweep of the same kind, outside the tree, measured release 1.7's logic
and release 1.6's RTL before the bench was written.

``make eco3-mutants``: 10 of 10 killed, with the take watch's eleven reference runs passing. The
sign-off's draw found a new survivor, 7, the take whenever the request stands; the take watch
(``eco3/take_watch_tb.sv``) and the mutant ``take_while_held`` were added for it.

The patch
---------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Patch
     - Result
     - Cause and change
   * - 1
     - Release 1.7's six spares and a NOR2 of the acknowledge's ``QN`` and ``config_ready``'s
       ``QN`` (``_04019_``) onto the input of the OR2 ``_42769_`` that gives the take's
       complement, mapped onto ``spare_g15_nor2_1``
     - Patch check 0 of 7,689 registers differing, 23 nets routed with no violation; setup
       -59.6 ps at SS (TNS -1,164.6 ps) at 20 configuration registers
     - ``config_ready``'s flop sits at (55.7, 76.1) um, about 100 um from the ring node, and
       its ``QN`` net carried 21 fF with a 333 ps slew. The RTL reads the copy request instead,
       whose flop and inverter (``_34607_``) sit beside the OR2.
   * - 2
     - The NOR2 of the acknowledge's ``QN`` and ``_34607_``, on ``spare_g07_nor2_1``, 8.7 um
       from its pins
     - 0 of 7,689 registers differing; 22 nets routed with no violation in the first round;
       setup +20.0 ps at SS and hold +11.07 ps at FF in the flow
     - Kept

``make eco3-paths``::

    build/lowpower/flow:
    path configuration ack    setup SS    423.4  hold FF    36.2  (1 endpoints)
    path configuration take   setup SS    128.9  hold FF    43.7  (44 endpoints)
    path template mark        setup SS    318.0  hold FF    45.6  (1 endpoints)
    path template ack         setup SS    341.9  hold FF    34.6  (1 endpoints)
    path ring node            setup SS    756.1  hold FF    14.1  (568 endpoints)
    build/eco3/flow:
    path configuration ack    setup SS    313.9  hold FF    42.3  (1 endpoints)
    path configuration take   setup SS    128.5  hold FF    43.7  (44 endpoints)
    path template mark        setup SS    247.1  hold FF    57.4  (1 endpoints)
    path template ack         setup SS    671.6  hold FF    47.0  (1 endpoints)
    path ring node            setup SS    753.4  hold FF    14.1  (568 endpoints)

Sign-off
--------

``make signoff-eco3`` first stopped at ``eco3-slot``, since this build had no views of release
1.6, whose own comparison needs release 1.5's; ``make taps12-views`` built those, and the second
``make signoff-eco3`` ended in "SIGNOFF PASS vanderhoof_hpu_eco3: 30 passed; not applicable:
antenna, rebuilt, levels, faults", with its own checks and views passing. The recorded run::

    PASS  frozen       16 of 16 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 148 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 98.8% by the design's own bench alone, which is what binds at a release
    PASS  bench        16 of 16 items passed, 163 s
    PASS  routing      6 of 6 items passed, 353 s
    PASS  rtl          7 of 7 items passed, 362 s
    PASS  gatesim      24 of 24 items passed, 461 s
    PASS  drc          3 of 3 items passed, 534 s
    PASS  mutants      2 of 2 items passed, 580 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

It changed two rows of ``runs/signoff.csv``: ``synth_cells`` 35,844 to 35,738 and
``wire_length_um`` 272,095 to 272,119. ``equiv`` leaves no point against the new synthesis. The
mutant survivors are 7, 14 and 102.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (run 026)
     - Release 1.8
   * - Setup at SS, hold at FF (sign-off)
     - +24.2 ps, +10.9 ps
     - +24.2 ps, +10.9 ps
   * - Setup at TT and FF (sign-off)
     - not recorded
     - +218.1 ps, +304.4 ps
   * - Power at TT (sign-off)
     - 29.2759 mW
     - 29.2759 mW
   * - Wire length
     - 272,095 um
     - 272,119 um
   * - Cells placed, spares taken
     - 39,762; 6 of 494
     - 39,762; 7 of 494
   * - Standard-cell leakage at TT
     - 49.00 uW
     - 49.00 uW
   * - Static IR drop, worst rail
     - 0.80%
     - 0.80%
   * - Vt without spares, SLVT, LVT, RVT
     - 7.3%, 12.1%, 80.5%
     - 7.3%, 12.1%, 80.5%
   * - Coverage, lines and branches
     - 100%, 98.8%
     - 100%, 98.8%
   * - Mutants, all and control
     - 96.7%, 95.0%
     - 93.3%, 95.0%

The frozen check holds 16 of 16 against release 1.6's final DEF. The own checks: floorplan and
nine scan chains, scan shift of all nine chains, the four-state reset on the synthesized and final
netlists (``hist_tready`` 22 cycles after a core reset alone and 63 after both resets in that
bench), utilization 0.564, skew 35.9 ps at SS and 18.2 ps at FF, the SRAM clocks, leakage, Vt
and the spares (7 taken: ``spare_g07_inv_0``, ``spare_g07_inv_1``, ``spare_g07_nor2_1``,
``spare_g07_oai22``, ``spare_g08_nand2_0``, ``spare_g18_nor2_0``, ``spare_g18_oai22``), each with
its failing case. The views were built and read back; the abstract's 820 pins and size equal
release 1.6's.

The picture ``doc/layout_eco3.png`` was drawn from this build by ``make eco3-picture RUN="release
1.8, run 028, commit 9c57a6d"``; release 1.7's, from run 026, is kept as
``doc/layout_release17.png``.
