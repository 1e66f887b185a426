Run 013: speed grade 2, closure and sign-off
============================================

The grade 2 stages of commit ``5161f96`` and the view read-back of ``aa0ac4a``, run in the
build of this checkout on eight threads, from synthesis to GDS, then the own checks, the
sign-off command with ``--record`` and the views. It took the two shortfalls of run 012 up and
signed the grade off.

Setup margin
------------

Run 012 ended every critical unit at +20 ps, the 1.0 setup margin, because leakage recovery
brings each path down to that floor. The grade keeps 40 ps instead: repair after the clock
tree and on global routes works to 40 ps, and recovery stops there. With the same placement,
the final worst slack rose from +20.0 to +40.0 ps for 0.4% more cell area, and the Vt mix
moved from 7.0/12.6/80.5% to 7.1/14.3/78.6% (SLVT/LVT/RVT). A layout with the 40 ps margin
alone was signed off on the way, with every check passed but ``record``, which had no rows for
the grade yet.

``echo_tready``
---------------

The larger margin did not reach ``echo_tready``, which stayed at +46.4 ps in a trial of the same
settings on four threads, above the 40 ps floor. Its paths run from the port buffer through
``load`` (an OR2 with 18 loads and 124 ps of slew) and five more levels to the FIFO's pointers,
count and output register. They are now repaired after the clock tree with the port's input
delay raised from 375 to 435 ps (``port_delays`` in ``grade2/settings.tcl``), and the cells on
them keep their flavour in leakage recovery, so the margin that repair gave stays. The
constraints are read again before the stage reports, and sign-off reads them as written.

.. list-table::
   :header-rows: 1

   * - Port path at SS
     - Run 012
     - Run 013
   * - ``echo_tready`` in
     - +48.3 ps
     - +201.4 ps
   * - ``img_out_*`` out
     - +124.0 ps
     - +164.8 ps
   * - ``hist_tready`` out
     - +208.4 ps
     - +208.6 ps
   * - ``hist_tdata``, ``hist_tvalid``, ``hist_tlast`` in
     - +133.6 ps
     - +185.2 ps

Flow
----

::

    3_cts    scene slow       setup    52.77  tns      0.00  hold   24.09
    3_cts    scene fast       setup   263.07  tns      0.00  hold   10.00
    5_final  scene slow       setup    45.92  tns      0.00  hold   24.99
    5_final  scene fast       setup   277.67  tns      0.00  hold    6.41
    6_final  swapped: 4192 LVT and 1860 SLVT cells to RVT, 4732 kept for timing, in 283 s
    6_final  scene slow       setup    40.00  tns      0.00  hold   24.99

Global routing left one track over on one gcell edge, as in 1.0, and detailed routing ended
with no violation. Every critical unit ends at +40.0 to +43.3 ps, and the stages of the image
bus lie at mean x = 11.7, 89.6 and 166.6 um.

Sign-off
--------

::

    5fd93da949907f4e072610111575473410e76bff40a4466bad8c24bbd2df2ae3  build/grade2/flow/6_final.def
    SIGNOFF PASS vanderhoof_hpu_grade2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +43.1 ps
     - +243.0 ps
     - +279.0 ps
   * - Setup, ``shift``
     - +500.0 ps
     - +618.4 ps
     - +684.7 ps
   * - Hold, ``func`` and ``shift``
     - +25.2 ps
     - +15.8 ps
     - +6.8 ps

Power at TT on the workload is 41.62 mW (SRAMs 30.83 mW, an estimate), the static drop is
1.35% on VDD and 1.38% (9.64 mV) on VSS, worst at the input buffers of the image bus by the
west pins, and the port registers lie within 8.9 ps of their mean clock arrival. The record
run wrote the grade's rows of ``runs/signoff.csv``.

Own checks and views
--------------------

Every own check passed on the final layout: the floorplan and scan check against the slot, the
scan shift through all nine chains (787 to 788 flops on ``clk``, 443 on ``ring_clk``), the
four-state reset check on the synthesized and final netlists, utilization (56.9% of the core in
cells and SRAMs), the Vt mix, the skew on extraction and the leakage report::

    clk       6306 sinks   209 tree cells  latency min   216.9 mean   224.6 max   241.7  skew   24.8 ps   (SS)
    clk       6306 sinks   209 tree cells  latency min   126.2 mean   130.0 max   140.5  skew   14.3 ps   (FF)
    report_leakage: 5_final.def  standard cells 63.312 uW, of which the clock network (803 cells) 12.892 uW
    report_leakage: 6_final.def  standard cells 49.932 uW, of which the clock network (803 cells) 12.892 uW

The view read-back first failed at FF: ``setup of img_in_data[0] does not fall from tt to ff:
-4.59, -4.10``. With the first bus stage by the west pins, the data reaches its flops before
the clock, so the port's setup is below zero and rises towards zero as both paths speed up.
The check now compares the size of the setup from corner to corner (commit ``aa0ac4a``), and
every read-back passed, with the largest difference between a view and the block of 0.31 ps.
The grade's abstract equals that of release 1.1 on all 820 pins.
