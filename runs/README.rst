Runs
====

Each row is a run of the flow that decided something. Setup slack is at the slow corner in ``func`` (scan flip-flops, clock gates, 5% derates, 25 ps of setup uncertainty), and hold slack is the worst of the slow and fast corners once the tree is built. Before the clock tree, clocks are ideal. Area is the standard-cell and macro area, taps included and fill left out. DRC counts the router's violations, and the sign-off deck's markers where it ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - before 57da332
     - detailed placement
     - -52.7
     - -5,414
     - 7.3
     - not routed
     - not routed
     - 9,945
     - flow-first-placement.rst
   * - P2
     - before 57da332
     - detailed placement
     - -107.1
     - -11,360
     - 6.7
     - not routed
     - not routed
     - not kept
     - flow-first-placement.rst
   * - P3
     - 57da332
     - detailed placement
     - -20.4
     - -61.5
     - 6.2
     - not routed
     - not routed
     - 9,118
     - placement-gain-third-clock.rst
   * - P4
     - 82e2ad2
     - detailed placement
     - -16.5
     - -197.3
     - 7.0
     - not routed
     - not routed
     - 9,153
     - placement-blanking-compare.rst
   * - R1
     - before 82e2ad2
     - detailed routing
     - -32.1 (global route)
     - -229.5 (global route)
     - 5.5 (global route)
     - 0
     - 0 (router)
     - not kept
     - clock-tree-and-route.rst
   * - R2
     - f3c066c
     - GDS and sign-off
     - +3.2
     - 0
     - -1.9
     - 0
     - 0 (router), 231 (deck)
     - 10,207
     - first-full-pass.rst
   * - R3
     - 935bb46
     - GDS and sign-off
     - +0.2
     - 0
     - 7.1
     - 0
     - 0 (router), 0 (deck, 50 of 250 windows)
     - 10,207
     - second-full-pass.rst
   * - P5
     - 7d744b8
     - global routing
     - -29.3 (global route)
     - -283.3 (global route)
     - 1.8 (global route)
     - 0
     - not routed
     - not kept
     - hold-repair-by-class.rst
   * - R4
     - f1d474e
     - GDS and sign-off, clean checkout
     - +1.0
     - 0
     - 1.3
     - 0
     - 0 (router), 0 (deck, 50 of 250 windows)
     - 9,908
     - clean-make-signoff.rst
   * - R5
     - 460e105
     - GDS and sign-off, clean checkout
     - +9.0
     - 0
     - 3.6
     - 0
     - 0 (router), 0 (deck, 50 of 250 windows)
     - 9,916
     - clean-make-signoff.rst

   * - E1
     - ffbe2b7 (development scripts)
     - release 1.1 ECO on a copy of R5, GDS and sign-off
     - +6.9
     - 0
     - 1.2
     - 0
     - 545 spacing (sign-off's routing check), 124 (deck, 50 of 250 windows)
     - 10,024
     - release-1-1-eco.rst
   * - R6
     - 066f1fb, then ffbe2b7 and dab9f9f
     - 1.0 sign-off from a clean checkout, then the 1.1 ECO, stopped in its third spacing round
     - 1.0 as R5
     - 0
     - 1.0 as R5
     - 0
     - 1.0: 0; 1.1: not reached
     - 1.0 as R5
     - release-1-1-eco.rst
   * - E2
     - before 660b85a
     - 1.1 routing in the database on a copy of R5, stopped in the router's third pass (DRT-1231)
     - not timed
     - not timed
     - not timed
     - 0
     - 485 after the second pass
     - not measured
     - release-1-1-eco.rst
   * - E3
     - d92b604 (route.tcl edited during the run)
     - 1.1 routing with the scan stitching on a copy of R5, 20 router passes, result not saved
     - not timed
     - not timed
     - not timed
     - 0
     - 1 short beside a fixed clock leaf
     - not measured
     - release-1-1-eco.rst
   * - R7
     - 660b85a for 1.0, then dd44f1e and a056e88 for the ECO
     - 1.0 sign-off from a clean checkout (PASS), then the 1.1 ECO to GDS and sign-off (3 checks fail)
     - 1.0 as R5; 1.1: -1.7
     - 1.1: -1.7
     - 1.0 as R5; 1.1: 0.3
     - 0
     - 1.0: 0; 1.1: router 0, sign-off 6 shorts and 4 spacing markers
     - 1.0 as R5
     - release-1-1-eco.rst
   * - R8
     - 90eae2c for 1.0, f101acf, 7e2fb6b and c4b7776 for sign-off and the ECO
     - 1.0 from empty and signed off (PASS), then the 1.1 ECO to GDS and signed off (PASS)
     - 1.0: +9.0; 1.1: +4.6
     - 0
     - 1.0: +3.6; 1.1: +0.06
     - 0
     - 1.0: 0; 1.1: router 0, stage check stopped once (3 markers at a cell, mended), sign-off 0
     - 1.0 as R5; 1.1: 10,037
     - release-1-1-eco.rst
   * - R9
     - 39a0c7a
     - release run of 1.1: one ``make signoff RECORD=1`` from an empty folder, 1.0 and the ECO to GDS, both signed off (PASS)
     - 1.0: +9.0; 1.1: +4.6
     - 0
     - 1.0: +3.6; 1.1: +0.06
     - 0
     - 1.0: 0; 1.1: router 0, stage checks passed, sign-off 0; deck 0 on 220 (1.0) and 226 (1.1) of 250 windows
     - 1.0 as R5; 1.1: 10,037
     - release-1-1-eco.rst
   * - K1
     - 17927d3, density 0.86
     - compact derivative, trial: global routing and its repair
     - +22.0
     - 0
     - +9.3
     - 0
     - not routed
     - 9,959
     - compact.rst
   * - K2
     - 17927d3, density 0.92
     - compact derivative, trial: global routing and its repair
     - +29.0
     - 0
     - +9.1
     - 0
     - not routed
     - 9,948
     - compact.rst
   * - K3
     - a1ad395, density 0.92
     - compact derivative, trial with scan chains ordered by clock leaf: global routing and its repair
     - +28.7
     - 0
     - +8.8
     - 0
     - not routed
     - 9,862
     - compact.rst
   * - R10
     - 8e7883c to the routed database, bfeb48b for the GDS and on
     - compact derivative: one ``make compact-signoff RECORD=1`` from an empty folder, synthesis to GDS and sign-off (PASS); stopped once at the GDS
     - +22.6
     - 0
     - +5.7
     - 0
     - router 0; deck 0 on 46 of 230 windows, seeds in compact.rst
     - 9,862
     - compact.rst
   * - R11
     - 9ce8ede
     - release run of 2.0: one ``make compact-signoff RECORD=1`` from an empty folder, synthesis to GDS and sign-off (PASS), GDS equal to R10's
     - +22.6
     - 0
     - +5.7
     - 0
     - router 0; deck 0 on 46 of 230 windows, 207 with R10's seeds
     - 9,862
     - compact.rst
   * - R12
     - 9ce8ede to the routed databases, 97fac90 for the views, checks and sign-off
     - 1.0 and 1.1 rebuilt from an empty folder (GDS equal to R9's), then their views with derated input checks, own checks and sign-off
     - 1.0: +9.0; 1.1: +4.6
     - 0
     - 1.0: +3.6; 1.1: +0.06
     - 0
     - as R9
     - as R9
     - models-derates.rst
   * - R13
     - 97fac90 on R11's database
     - 2.0: views with derated input checks, own checks and sign-off again
     - +22.6
     - 0
     - +5.7
     - 0
     - as R11
     - 9,862
     - models-derates.rst

P1 and P2 ran on snapshots of the RTL taken while the units were still being written, with ``HUE_VECTORS`` at 6. Unit timing before placement is recorded in synthesis-timing.rst.

The pictures in images/ are made by ``scripts/layout_image.tcl``: placed.png from the placed database of run P3, and
routed.png with its larger copy routed_large.png (``make final``, build/flow/routed.png) from the routed database of
run R5, with the M4 and M5 wires alone. eco.png shows the ECO database of run R9 with the cells that the
ECO added highlighted (``make eco``, build/eco/flow/routed.png). compact.png is the routed database of run R10, whose GDS run R11 repeated
(``make compact``, build/compact/flow/routed.png), compact-placed.png the placed database of run K2, which K3 took over
and R10 repeated byte for byte, and compact-k1-placed.png that of run K1. runs/signoff.csv holds the figures that ``signoff
run --record`` wrote in run R9 for ``icc`` and ``icc-clamp`` (R5's and R8's were the same) and in run R10 for
``icc-compact`` (R11 wrote the same), and reports/ holds
excerpts of the runs' sign-off, routed timing, clock tree and own checks, with hold_trace.tcl, which wrote the hold
paths of reports/r9-hold-trace-1.0.txt and r9-hold-trace-1.1.txt.
