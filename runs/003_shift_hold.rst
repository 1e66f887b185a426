Run 003: hold repaired in both modes
====================================

``make signoff`` and then ``signoff run ... --record`` at commit ``619eaa9`` (the echo port fix)
with the uncommitted flow changes of runs 002 and 003. The RTL change moved the netlist to
28,483 cells, so the layout was rebuilt from synthesis. The flow took about two and a half
minutes from synthesis to GDS, and sign-off 18 minutes.

Cause and fix
-------------

Run 002 missed removal and hold in the shift mode, which the flow did not time. The clock tree
and route stages now read the shift constraints as a second mode once setup is repaired, with a
scene at each corner, so that hold repair sees both modes. It then delayed ``rst_n`` and
``ring_rst_n`` on their way to the clears of the reset synchronizers and padded the two scan
enable ends. Setup is repaired in the functional mode alone, because the shift mode still holds
the ``scan_en`` miss of run 002, which no repair can mend.

Setup repair on global routes now keeps 20 ps in hand. Without a margin it had resized about
3,000 cells for area on paths that met and left 3.7 ps at the end of the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Setup, func, SS
     - +24.6 ps
     - +38.9 ps
   * - Hold, func, FF
     - +4.6 ps
     - +8.6 ps
   * - Removal, shift, SS
     - -32.6 ps
     - met
   * - Hold, shift, FF
     - -2.3 ps
     - +8.6 ps
   * - Setup, shift, SS
     - -4.999 ns
     - -4.978 ns
   * - Unlisted crossings, func
     - 201
     - 0
   * - Clock latency at SS, skew, slew at TT
     - 184 ps, 20.9 ps, 31.6 ps
     - 179 ps, 17.9 ps, 30.4 ps
   * - Port register skew
     - 15.6 ps
     - 12.9 ps
   * - Static IR drop, VDD
     - 1.56%
     - 1.78% (12.5 mV)
   * - Power at TT, leakage
     - 38.7 mW, 0.70 mW
     - 38.9 mW, 0.71 mW
   * - Cell area, utilization
     - 5,256 um2, 56.8%
     - 5,243 um2, 56.7%
   * - Wire length
     - 213,369 um
     - 216,128 um

The new netlist placed at +15.8 ps of setup with ideal clocks (+42.8 ps in run 001), and the
tree, 177 to 188 ps of latency at SS with 10 ps of skew, gave +22.5 ps after repair. Global
routing again ended with no overflow (tightest place 94%), and detailed routing with no
violation. The flow's own figures were +29.2 ps of setup at SS and +7.7 ps of hold at FF on the
extracted layout, 10 ps and 1 ps under those of sign-off. The standard cells are 13.2% SLVT,
22.6% LVT and 64.2% RVT.

Sign-off
--------

The verdict is OPEN: every check passes but ``slack`` and ``sdc``, whose misses are on the
pending list. ``record`` wrote ``runs/signoff.csv``.

::

    fail setup/shift/SS: -4.9783 ns (at least 0), scan_en to u_ring.u_sync_count_request.stage2$_DFF_P_/SE; 461 of 21666 endpoints miss
    fail setup/shift/FF: -4.5244 ns (at least 0), scan_en to u_ring.u_sync_count_request.stage2$_DFF_P_/SE; 461 of 21666 endpoints miss
    SIGNOFF OPEN vanderhoof_hpu (not signed off): 26 passed; open: slack, sdc

The remaining setup miss needs a change of the shift constraints. Timed on this layout at SS with
the lines below added to a copy of ``constraints/shift.sdc``, the shift mode's worst setup slack
was +582.6 ps and its worst hold slack +26.8 ps. The change has not been run through sign-off, so
its effect on the ``exceptions`` and ``constrained`` checks is unknown.

::

    set_input_delay {*}$ring -max 5000 -add_delay [get_ports scan_en]
    set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

Not checked in this run: leakage recovery, which is not written, and the scan shift and reset
simulations of the project's own checks.
