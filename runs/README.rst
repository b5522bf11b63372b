Runs
====

Each row is a run of the flow that decided something. Slack is at the slow corner in ``func`` (scan flip-flops, clock gates, 5% derates, 25 ps of setup uncertainty). Before the clock tree, clocks are ideal. Area is the standard-cell and macro area as placed, taps included.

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

P1 and P2 ran on snapshots of the RTL taken while the units were still being written, with ``HUE_VECTORS`` at 6. Unit timing before placement is recorded in synthesis-timing.rst.
