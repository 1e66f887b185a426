Run 006: full sign-off from a clean checkout
============================================

``make signoff`` with ``--record`` in a fresh clone of commit ``3129975``, whose RTL is the frozen
RTL of ``619eaa9``. It rebuilt everything from synthesis to GDS, ran the whole sign-off and then
the project's own checks on ``6_final``, in 29 min 52 s on eight threads. The verdict was
SIGNOFF OPEN: 27 checks passed, and the only failing items are the two pending rows of the
``sdc`` check, where the specification's limits give the scan ports no budget in the
functional mode.

::

    OPEN  sdc          19 of 21 items passed, 1042 s
    SIGNOFF OPEN vanderhoof_hpu (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow repeated run 003 and run 005 on the same netlist (28,483 synthesized cells, the same
outline). The leakage stage again took 5,599 cells to RVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS
     - +23.4 ps
   * - Hold, func, SS and FF
     - +28.8 ps, +6.7 ps
   * - Setup and hold, shift
     - +581.3 ps at SS, +6.7 ps at FF
   * - Clock latency, skew, slew at TT
     - 179 ps, 18.2 ps, 30.5 ps
   * - Port register skew
     - 13.0 ps
   * - Static IR drop, VDD
     - 1.79% (12.5 mV)
   * - Power at TT, SRAMs, leakage
     - 38.9 mW, 29.0 mW, 0.69 mW
   * - Placed standard cells, area, utilization
     - 32,031, 5,243 um2, 56.7%
   * - Wire length, router violations, DRC
     - 216,813 um, 0, 0
   * - Coverage, lines and branches
     - 99.8%, 98.7%
   * - Mutants, all and control
     - 29 of 30, 19 of 20

The own checks on the final layout all passed:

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
     - SLVT 6.6%, LVT 12.3%, RVT 81.1% of 32,031 cells
   * - ``check-skew``
     - ``clk`` 25.6 ps at SS and 23.1 ps at FF, ``ring_clk`` 5.1 and 4.9 ps, on placement estimates
   * - ``report-leakage``
     - 41.6 uW of standard cells at TT (57.0 uW on ``5_final`` before recovery), and 644.5 uW
       for the SRAMs

The two mutant survivors are the ones described in the verification document. The one in
``hpu_peak`` had been proved equivalent in a run of its own and was left undecided here, where
the machine ran the whole sign-off at once. The SRAM timing and power rest on the kit's
typical-only views, so their paths, the power and the IR drop are estimates.

Not checked in this run: the hand-off views (``make views``), which were built and read back on
the layout of run 003.
