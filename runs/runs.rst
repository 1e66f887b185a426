Runs
====

Each deciding run of the layout flow has a record in this folder. Runs 001 to 006 had a die of
177.336 x 90.720 um, and runs 007 to 014 have the 2:1 die of 179.280 x 89.640 um. Setup and hold are those of the
functional mode, at SS and FF, from sign-off where it ran and from the flow otherwise. Area is
the standard-cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001
     - ``d2ed8fa``
     - placement
     - +42.8 ps
     - 0
     - +27.5 ps
     -
     -
     - 5,090 um2
   * - 002
     - ``d2ed8fa`` and uncommitted flow
     - sign-off, FAIL
     - +24.6 ps
     - 0
     - +4.6 ps
     - 0
     - 0
     - 5,256 um2
   * - 003
     - ``619eaa9`` and uncommitted flow
     - sign-off, OPEN
     - +38.9 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 5,243 um2
   * - 004
     - ``4b35d23`` on the layout of run 003
     - sign-off of slack, constrained and exceptions
     - +38.9 ps
     - 0
     - +8.6 ps
     -
     -
     - 5,243 um2
   * - 005
     - ``4b35d23`` and uncommitted flow
     - leakage recovery, sign-off of slack, electrical and clocks
     - +22.2 ps
     - 0
     - +8.6 ps
     -
     -
     - 5,243 um2
   * - 006
     - ``3129975``, clean checkout
     - full sign-off, OPEN
     - +23.4 ps
     - 0
     - +6.7 ps
     - 0
     - 0
     - 5,243 um2
   * - 007
     - ``3a2754d``, clean checkout
     - full sign-off, PASS
     - +20.6 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 5,237 um2
   * - 008
     - ``48409e4`` (``v1.0``), clean checkout
     - full sign-off and release run, PASS
     - +20.6 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 5,237 um2
   * - 009
     - ``5fb4647`` and uncommitted ECO stages
     - ECO of release 1.1 to GDS, sign-off of logic, layout and timing
     - +20.7 ps
     - 0
     - +7.6 ps
     - 0
     -
     - 5,264 um2
   * - 010
     - ``9ad9924``, clean checkout
     - full sign-off, 1.0 PASS, eco1 FAIL on ``record`` alone, then eco1 PASS with ``--record``
     - +20.7 ps
     - 0
     - +7.6 ps
     - 0
     - 0
     - 5,264 um2
   * - 011
     - ``849830d`` (``v1.1``), clean checkout
     - full sign-off of 1.0 and eco1, and release run of eco1, PASS
     - +20.7 ps
     - 0
     - +7.6 ps
     - 0
     - 0
     - 5,264 um2
   * - 012
     - grade 2 stages before ``5161f96``, setup margin 20 ps
     - grade 2 trial: placement, then route and leakage recovery
     - +20.0 ps (flow)
     - 0
     - +8.0 ps (flow)
     - 1
     - 0
     - 5,300 um2
   * - 013
     - ``5161f96``, views read-back of ``aa0ac4a``
     - grade 2 full sign-off with ``--record``, PASS, and views
     - +43.1 ps
     - 0
     - +6.8 ps
     - 1
     - 0
     - 5,328 um2
   * - 014
     - ``b4b800c`` (``v1.2``), clean checkout
     - full sign-off of 1.0, eco1 and grade2, and release run of grade2, PASS
     - +43.1 ps
     - 0
     - +6.8 ps
     - 1
     - 0
     - 5,328 um2
   * - 015
     - compact stages of ``9fcccfd``, placement density 0.70
     - compact trial: placement, route, IR check and sign-off (FAIL on ``record`` only)
     - +24.3 ps
     - 0
     - +8.8 ps
     - 0
     - 0
     - 5,290 um2
   * - 016
     - ``04a2316``
     - compact full sign-off with ``--record``, PASS, own checks and views
     - +24.5 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - 5,283 um2
   * - 017
     - ``1dca323`` (``v1.3``), clean checkout
     - full sign-off of 1.0, eco1, grade2 and compact, and release run of compact, PASS
     - +24.5 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - 5,283 um2

   * - 018
     - eco2 stages of ``b22d4a6`` on the final database of run 016
     - release 1.4 trial, metal-only ECO: four patches, full sign-off with ``--record``, PASS, own
       checks and views
     - +22.6 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - 5,283 um2
   * - 019
     - ``01f5ee5`` (``v1.4``), clean checkout
     - full sign-off of 1.0, eco1, grade2, compact and eco2, and release run of eco2, PASS
     - +22.6 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - 5,283 um2
   * - 020
     - ``445eb8a``, sign-off at ``9ba16ec``
     - GDS of the 12-tap derivative, sign-off OPEN (``scan_en`` slew)
     - +24.0 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 6,417 um2
   * - 021
     - ``5c8a84a``, clean checkout
     - full sign-off of 1.0 to 1.4, PASS, and of the 12-tap derivative, OPEN (``scan_en`` slew)
     - +24.0 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 6,417 um2
   * - 022
     - ``10083a1``, recorded at ``4f5f186``
     - closure of the 12-tap derivative, sign-off PASS
     - +23.9 ps
     - 0
     - +12.5 ps
     - 0
     - 0
     - 6,469 um2
   * - 023
     - ``31dadbc``
     - ``make signoff`` of all six levels from a clean checkout, the 12-tap derivative from its own
       synthesis, sign-off PASS; release run PASS
     - +23.9 ps
     - 0
     - +12.5 ps
     - 0
     - 0
     - 6,469 um2
   * - 024
     - ``f0f84de``, recorded at ``ebc2b9e``
     - low-power derivative in release 1.5's slot, from its own synthesis, sign-off PASS with
       ``--record``; four trial layouts before it
     - +24.2 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 6,441 um2
   * - 025
     - ``a5b7e6d``
     - ``make signoff`` of all seven levels from a clean checkout, the low-power derivative from
       its own synthesis, sign-off PASS; release run PASS
     - +24.2 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 6,441 um2
   * - 026
     - ``2b6a889``
     - crossing repair, metal-only ECO on release 1.6's layout, sign-off PASS with ``--record``;
       four patch attempts before it
     - +24.2 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 6,441 um2
   * - 027
     - ``d62fb32``
     - ``make signoff`` of all eight levels from a clean checkout, the crossing repair on release
       1.6's rebuilt layout, sign-off PASS; release run PASS
     - +24.2 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 6,441 um2
   * - 028
     - ``9c57a6d``
     - configuration take after a core reset, release 1.8, metal-only ECO on release 1.6's layout
       in the eco3 configuration, sign-off PASS, then PASS with ``--record``; one patch attempt
       before it
     - +24.2 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 6,441 um2
   * - 029
     - ``8d83d80``
     - ``make signoff`` of all eight levels from a clean checkout, release 1.8 on release 1.6's
       rebuilt layout, sign-off PASS; release run PASS
     - +24.2 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 6,441 um2

Rows 009 to 011 give the figures of the eco1 configuration, the ECO of release 1.1 on the 1.0
database. Their overflow is that of the incremental global route of the patch and the repair,
which added none to the one gcell edge that 1.0 left one track over its adjusted capacity. Rows
012 to 014 give the figures of the grade2 configuration, speed grade 2 at 888 ps, whose global route
also ends one track over on one gcell edge. The flow's figures of run 012 are on its own
extraction, since that layout was not signed off. Rows 015 to 017 give the figures of the compact
configuration, the derivative of release 1.1 in a die of 160.380 x 80.190 um, whose global
route ends with no overflow, and rows 018 on those of the eco2 configuration, the metal-only ECO
of release 1.4 on that layout, whose overflow is that of the compact's route, since only the
patch's nets were routed again. Rows 020 to 023 give those of the taps12 configuration, the 12-tap
derivative of release 1.5 in a die of 194.400 x 97.200 um, whose global route ends with no
overflow. Rows 024 and 025 give those of the lowpower configuration, release 1.6 in the same die, whose
global route also ends with no overflow. Rows 026 to 029 give those of the eco3 configuration, the metal-only
ECOs of releases 1.7 and 1.8 on that layout, whose overflow is that of release 1.6's route, since only the
patch's nets were routed again.

Runs 002 and 003 also missed setup in the shift mode by 5.0 ns, through a constraint on
``scan_en``, which run 004 mended. Run 002 missed removal in the shift mode by 32.6 ps, which run
003 mended.
