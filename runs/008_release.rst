Run 008: release 1.0
====================

``make signoff`` with ``--record`` in a fresh clone of commit ``48409e4``, tagged ``v1.0``. It
rebuilt everything from synthesis to GDS, ran the whole sign-off, the project's own checks on
``6_final``, and built the hand-off views and read them back, in 28 min 21 s on eight threads.
The sign-off command's release run, ``signoff run signoff/vanderhoof_hpu.toml --release``, then
judged the same build against the release bars.

::

    make signoff:  SIGNOFF PASS vanderhoof_hpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS vanderhoof_hpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 17 min 42 s, and its record check found every figure within its margin of
``runs/signoff.csv``.

The flow repeated run 007 exactly: the final DEF is byte for byte the same, and so are the
recorded figures in ``runs/signoff.csv``. The commits between the two changed only the documents
and added the scan-chain view.

Views
-----

``make views`` wrote these into ``build/views``, and ``make check-views`` read each back.

.. list-table::
   :header-rows: 1

   * - View
     - Read-back
   * - ``vanderhoof_hpu.gds``, the flow's merged GDS
     - streamed and traced by the sign-off command's DRC and LVS
   * - ``vanderhoof_hpu.lef``
     - 820 pins, each on its edge and layer as placed, outline 179.280 x 89.640 um, 0 failures
   * - ``vanderhoof_hpu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ten port figures each within 2 ps of the block's timing at the same corner (largest 0.40
       ps), clock to output and input setup falling from SS to FF
   * - ``vanderhoof_hpu_func.sdc``, ``vanderhoof_hpu_shift.sdc``
     - read on the logical netlist with no warning, clocks ``clk`` and ``ring_clk``
   * - ``vanderhoof_hpu.v``, ``vanderhoof_hpu_physical.v``, ``vanderhoof_hpu.spef``
     - used by the timing read-back above (logical netlist and SPEF)
   * - ``vanderhoof_hpu_pins.txt``, ``vanderhoof_hpu_scan_chains.txt``
     - written from the final database and netlist; the chains are the ones that ``scan-shift``
       shifted through

``make check-views-case`` failed each check on its spoiled view:

::

    scan_out[8] is missing from the abstract
    outline 100000 x 100000 against a die of 179280 x 89640
    echo_tdata[0] is on the west edge in the abstract and on the south edge in the layout
    clk is on M4 in the abstract and on M5 in the layout
    ff: output_max of echo_tdata[0] is 363.02 ps in the view and 189.98 ps in the block
    [WARNING STA-0366] port 'echo_ready' not found. Near it: echo_tlast echo_tready echo_tvalid.
    [ERROR STA-0562] set_load -sideways is not a known keyword or flag. help COMMAND tells what it takes.

Leakage and Vt mix
------------------

Measured by ``report-leakage`` and ``check-vt`` on the released database, at TT, over the placed
standard cells without fill and taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before recovery (``5_final``)
     - After recovery (``6_final``)
   * - SLVT, LVT, RVT cells
     - 3,856, 7,440, 20,511 (12.1%, 23.4%, 64.5%)
     - 2,146, 3,791, 25,870 (6.7%, 11.9%, 81.3%)
   * - Standard-cell leakage
     - 58.7 uW
     - 46.9 uW
   * - Of which the clock network, 761 cells
     - 15.2 uW
     - 15.2 uW
   * - SRAMs, an estimate from their Liberty
     - 644.5 uW
     - 644.5 uW

Other figures are those of run 007: setup +20.6 ps at SS, hold +6.9 ps at FF, IR drop 1.64%,
38.9 mW at TT, DRC and LVS clean, coverage 99.8% and 98.7%, mutants 29 of 30 and 20 of 20.

DRC windows
-----------

The sign-off command runs the DRC deck on 36 of the die's 162 windows of 10 um, drawn by its
seed. Four more draws (``signoff run signoff/vanderhoof_hpu.toml --only drc --seed N`` for N = 1
to 4) ran on the same final layout, from the working tree at ``48409e4``, and all passed, with
the same kinds of markers in the rules that stock blocks break. Counted by their positions, the
five draws covered at least 90 of the 162 windows.

Not checked: at most 72 windows were never drawn. SRAM timing, power and
IR drop rest on the kit's typical-only views, and the SRAMs are black boxes in DRC and LVS.
