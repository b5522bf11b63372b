Compact derivative
==================

The compact derivative ``icc-compact`` (release 2.0) places and routes the synthesized 1.1 netlist on a die of 226.8 by 90.72 um. Its floorplan was judged at placement and global routing by three trial runs, K1 to K3, each in a checkout of its own with a build folder of its own and 4 threads, two of them side by side. Only the derivative's settings file differed between them. Timing is at SS in ``func`` with scan flip-flops, clock gates, 5% OCV and the uncertainty of the limits, and hold also at FF, from the flow's own reports. Hold cells are the cells that the repair named ``hold*``, counted in the stage's database.

Trials at placement and global routing
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - K1
     - K2
     - K3
   * - Commit
     - 17927d3, density edited
     - 17927d3, density edited
     - a1ad395, density edited
   * - Placement density
     - 0.86
     - 0.92
     - 0.92
   * - Scan chains ordered by clock leaf after the tree
     - no
     - no
     - yes
   * - Placed setup WNS / TNS (ps), failing endpoints
     - -50.7 / -1,139, 57
     - -33.4 / -661, 35
     - -33.4 / -661, 35
   * - Hold cells after the tree's repair
     - 2,828 (288.2 um2)
     - 2,827 (288.3 um2)
     - 2,014 (205.3 um2)
   * - Global routing overflow, M2 and M3 usage
     - 0, 38.5% and 35.0%
     - 0, 37.3% and 33.9%
     - 0, 37.3% and 33.3%
   * - Global routing wirelength (um)
     - 411,886
     - 405,224
     - 401,634
   * - After global routing and its repair: setup at SS, hold at FF (ps)
     - +22.0, +9.3
     - +29.0, +9.1
     - +28.7, +8.8
   * - Hold cells after global routing
     - 3,053 (311.2 um2)
     - 3,128 (319.0 um2)
     - 2,291 (233.6 um2)
   * - Utilization after global routing (layout check)
     - 68.9%
     - 68.8%
     - 68.4%

Placement density. The placer's uniform density with the flow's padding of one site on either side is 0.85 on this floorplan, and a lower target is raised to it with GPL-0302 (1.x's 0.66 was raised to 0.68). K1 placed just above it and K2 at 0.92. Neither log has a GPL-0302 line. At 0.92 the cells of each cone lie closer together: placed setup was 17 ps better, the routed estimate 7 ps better and the wire 2% shorter. Global routing had no overflow in either run, and the busiest layers, M2 and M3, stayed under 39%. The placed pictures show K1's cells spread evenly over every row, and K2's leaving some room at the west edge and in the north-east corner, where the repair's cells can go. The derivative places at 0.92.

.. image:: images/compact-k1-placed.png
   :alt: run K1 placed at density 0.86, cells spread evenly over the core between nine staggered SRAMs

.. image:: images/compact-k2-placed.png
   :alt: run K2 placed at density 0.92, cells closer together, some room left at the west edge and the north-east corner

Scan order. The stitcher orders each 5.4 um strip of a chain by x alone, so a chain crosses from one clock leaf to another at almost every step. In 1.0's routed database no link within one leaf needed a hold cell, while 2,158 of the 4,459 links across leaves took 2,260 hold cells, 73% of the 3,097. K3 orders each strip's chain by clock leaf once the tree is built (``flow/scan_order.tcl``). On K2's placement it raised the links within one leaf from 3,230 to 5,420 of 7,658. After the tree, the repair found 2,069 endpoints short of hold in place of 3,081 and inserted 2,014 hold cells in place of 2,827. After global routing, K3 held 837 hold cells (85 um2) fewer than K2, half a point of the core, with the same setup slack within 0.3 ps and 1% less wire. The chains still flushed through one copy and two stacked copies on K1's tree with the new order (``tests/scan/run.sh``), and the layout check found every chain balanced and ending in its lockup latch.

A wrong channel. The layout check compared each SRAM's pin edge only with SRAMs that share its y range, so the 13 um channel between the first two SRAMs of a group, which stand in opposite halves of the core, was never measured. The check now measures that channel in x. On a copy of K1's placed database with u_log's second SRAM moved 2 um west, it fails (runs/reports/compact-channel-check.txt).
