Run 002: clock tree, routing and the first full sign-off
========================================================

``make signoff`` at commit ``d2ed8fa`` with the uncommitted clock-tree, routing, finishing and
GDS stages (the commits up to ``be66351`` that landed during the run touch no flow file). Eight
threads, sign-off with ``-j 8``. The flow took about three minutes from placement to GDS, and
sign-off 18 minutes.

Flow
----

The tree was built with LVT BUFx12f cells on estimates from M5 resistance, bounded at 25 ps of
skew. Its latency was 183 to 192 ps at SS for 6,289 sinks of ``clk`` and 104 to 107 ps for the
440 of ``ring_clk``. The SRAM clock pins left the root net before the tree was built. In a first
try they were hung straight on the nearest register leaf net, 25 to 35 um from its buffer, and
their clock came 75 ps after the registers (266.6 ps against 192 ps at SS, derated). Each SRAM
now has a leaf buffer of its own beside its clock pin, driven from the same trunk as the nearest
register leaf, which puts it at 227 ps, level with the latest registers.

Global routing on M2 to M7 ended with no overflow. The tightest place, in the filter east of the
bus band, was at 94% of what detailed routing can fill, and no layer was above 33% on average
(M4 32.4%, M6 31.3%, which carry the image bus). Detailed routing closed in eight iterations with
no violation, and ``check_antennas`` found none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold (worst corner)
     - Hold buffers
   * - Placed, ideal clocks
     - +42.8 ps
     - +27.5 ps
     - 0
   * - Clock tree, repaired
     - +26.6 ps
     - +10.0 ps
     - 881
   * - Global route, before repair
     - +31.8 ps
     - +4.0 ps
     -
   * - Routed, estimates
     - +13.8 ps
     - +10.1 ps
     - 418 more
   * - Final, extracted
     - +19.1 ps
     - +5.6 ps
     -

Sign-off
--------

The verdict was FAIL on ``slack``, ``crossings`` and ``record``. Layout, routing, DRC, LVS, IR
drop, clocks and electrical checks passed. In the functional mode setup was +24.6 ps at SS and
hold +4.6 ps at FF, within 6 ps of the flow's own figures.

::

    fail setup/shift/SS: -4.9986 ns (at least 0), scan_en to u_ring.ring_out_data[59]$_DFF_P_/SE; 461 of 21666 endpoints miss
    fail removal/shift/SS: -0.032633 ns (at least 0), rst_n to u_reset_core.u_sync.stage1$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
    fail hold/shift/FF: -0.00232 ns (at least 0), scan_en to u_peak.rank_right[3][10]$_DFFE_PP_/SE; 2 of 21198 endpoints miss
    fail unlisted/func: 201 crossings with no [[crossing]] entry

The flow repaired hold in the functional mode alone, where ``scan_en`` is held at 0 and the reset
pins have no hold relation. In the shift mode the reset pins are timed inputs with a minimum
delay of 0, and the path from ``rst_n`` to the asynchronous clears of the reset synchronizers was
33 ps short of their removal time. The scan enable tree missed hold at two flops by 2 ps.

The setup miss is a constraint and not a layout fault. ``scan_en`` is timed against ``clk`` in
the shift mode, with 5 ns of input delay, and the crossing bound of 941 ps from ``clk`` to
``ring_clk`` then applies to its path into the 440 ring flops on top of that delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area (no fill or taps), utilization
     - 5,256 um2, 56.8%
   * - Wire length, vias
     - 213,369 um, 312,309
   * - Clock latency, skew, slew at TT
     - 184 ps at SS, 20.9 ps, 31.6 ps
   * - Port register skew
     - 15.6 ps
   * - Power at TT (SRAMs 29.0 mW of it)
     - 38.7 mW
   * - Static IR drop, VDD
     - 1.56% (10.9 mV)
   * - DRC, router violations
     - 0, 0 (24,869 markers in rules that stock blocks break too)

Fix
---

The cts and route stages now load the shift mode at both corners once setup is repaired, and
repair hold in both modes. Setup repair on global routes had traded 25 ps of slack for area with
no margin asked, so it now keeps 20 ps. The crossings are listed in the sign-off configuration.
The setup miss through ``scan_en`` is left to a change of the shift constraints (run 003).

Not checked in this run: the leakage recovery stage, which is not written, and the shift
simulation of the scan chains.
