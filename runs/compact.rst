Compact derivative
==================

The compact derivative ``icc-compact`` (release 2.0) places and routes the synthesized 1.1 netlist on a die of 226.8 by 90.72 um. Its floorplan was judged at placement and global routing by three trial runs, K1 to K3, each in a checkout of its own with a build folder of its own and 4 threads, two of them side by side. Only the derivative's settings file differed between them. Timing is at SS in ``func`` with scan flip-flops, clock gates, 5% OCV and the uncertainty of the limits, and hold also at FF, from the flow's own reports. Hold cells are the cells that the repair named ``hold*``, counted in the stage's database. The repair's own line (RSZ-0032, runs/reports/compact-tool-lines.txt) gives other numbers (2,189, 111 and 76 buffers after the tree), which were not traced to the database's count; the comparison here rests on the database.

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
   * - Placed setup WNS / TNS (ps), failing endpoints (K3 took over K2's placement)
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

.. image:: images/compact-placed.png
   :alt: run K2 placed at density 0.92, cells closer together, some room left at the west edge and the north-east corner

Scan order. The stitcher orders each 5.4 um strip of a chain by x alone, so a chain crosses from one clock leaf to another at almost every step. In 1.0's routed database no link within one leaf needed a hold cell, while 2,158 of the 4,459 links across leaves took 2,260 hold cells, 73% of the 3,097. K3 orders each strip's chain by clock leaf once the tree is built (``flow/scan_order.tcl``). On K2's placement it raised the links within one leaf from 3,230 to 5,420 of 7,658. After the tree, the repair found 2,069 endpoints short of hold in place of 3,081 and inserted 2,014 hold cells in place of 2,827. After global routing, K3 held 837 hold cells (85 um2) fewer than K2, half a point of the core, with the same setup slack within 0.3 ps and 1% less wire. The chains still flushed through one copy and two stacked copies on K1's tree with the new order (``tests/scan/run.sh``), and the layout check found every chain balanced and ending in its lockup latch.

A wrong channel. The layout check compared each SRAM's pin edge only with SRAMs that share its y range, so the 13 um channel between the first two SRAMs of a group, which stand in opposite halves of the core, was never measured. The check now measures that channel in x. On a copy of K1's placed database with u_log's second SRAM moved 2 um west, it fails (runs/reports/compact-channel-check.txt).

Run R10: the derivative from synthesis to sign-off
--------------------------------------------------

R10 was one ``make compact-signoff RECORD=1`` in a fresh clone of 8e7883c, with build/ in an empty folder outside the clone, an empty home folder, and an environment that held only PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT, PDK, LANG, HOME and TMPDIR, at the Makefile's pinned 8 threads (12 for the synthesis of the patched source). It ran from 02:42 to 05:44, with a trial and a CI run beside it for its first 40 minutes. Detailed routing took 83 minutes, from 15,578 violations after the first pass to none after the eighth.

It stopped once. The derivative's GDS is streamed to a scratch file and then written with zero dates, and KLayout, which takes the format from the file's name, refused the scratch name ``final.gds.dated`` ("Cannot determine format from filename in Layout.write"). Commit bfeb48b names it ``final.dated.gds`` and changes nothing else. The clone was moved to bfeb48b and the same command resumed. No stage key had changed, so it went on at the GDS with every database up to ``final.odb`` as built at 8e7883c. R10 is therefore a run of two commits, and not the single-commit release run that release 2.0 needs.

Result. SIGNOFF PASS at ``icc-compact``, 29 checks passed, with frozen, antenna, rebuilt, levels and record not applicable (runs/reports/r10-signoff.txt). Every own check passed: GDS, scan flush through one copy and two stacked copies, four-state, clock tree, Vt mix, layout, abutted link in both modes at SS and FF, models and pins (runs/reports/r10-checks.txt). ``--record`` added the 18 figures of ``icc-compact`` to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - Source
   * - Setup slack, SS (``func``)
     - +22.6 ps (flow +22.6 ps)
     - sign-off, 9_eco_timing.txt
   * - Hold slack, FF (``func``)
     - +5.7 ps, an SRAM write enable (flow +5.7 ps in ``func`` and ``shift``)
     - sign-off, 9_eco_timing.txt
   * - ``pix_clk`` tree at SS, extracted
     - 324.8 ps insertion, 65.8 ps skew
     - ``make check-clock-tree``
   * - Port skew at ``pix_clk``, SS; worst clock slew at TT
     - 22.5 ps (limit 42.1 ps); 44.0 ps (limit 60 ps)
     - sign-off
   * - Static drop, power
     - 0.86% (VDD) and 0.85% (VSS), 23.5 mW at TT
     - sign-off
   * - Utilization at start and routed
     - 63.5%, 68.4%
     - ``make check-layout``
   * - Cells
     - 72,038 at synthesis, 75,249 routed without taps, fill and SRAMs (9,862 um2), 2,291 of them hold cells (233.6 um2)
     - sign-off, count_cells.tcl
   * - SLVT share
     - 4.6%
     - ``make check-vt``
   * - Scan chains
     - seven of 1,063 or 1,064 flip-flops on ``pix_clk``, one of 220 on ``ring_clk``
     - reports/scan_chains.txt
   * - Ring link hold at FF
     - 98.7 ps
     - ``make check-link``
   * - DRC windows
     - 46 of the die's 230 in the sign-off run
     - sign-off

Stage by stage against K3. R10's placed, tree and scan-order databases are byte for byte K3's (``4_global_place.odb`` to ``6_1_clock_tree.odb``), although K3 ran with 4 threads and with other comments in its settings file, and its scan order report is the same. K3 took its placement over from K2, so R10 also repeats K2's placed database. Past the tree the databases differ in bytes, but not in any figure that was compared: 2,014 hold cells after the tree's repair, 2,291 after global routing, the same repair lines in both logs. K3 was not routed in detail.

GDS. The plain MD5 of R10's ``final.gds`` is 7c9fabf48056efb2f776e18f4d2d4b53, equal to its dateless MD5, because the GDS is written with zero dates. A run that writes the same layout repeats it.

``make compact-signoff`` does not write the global routing stage's timing report, so it was written afterwards in R10's clone (``make VARIANT=compact build/compact/flow/reports/7_global_route_timing.txt``, 2 threads) and equals K3's line for line: +28.7 ps of setup at SS, +8.8 ps of hold at FF. The DRC seeds are recorded below.

DRC windows. The deck draws 46 of the derivative's 230 windows in a run. Seeds 2 to 19, each in an output folder of its own in R10's clone with 2 threads and six side by side, all passed with no marker. Together with the sign-off run's draw they covered 207 of the 230 windows (runs/reports/r10-drc-windows.txt). The last six seeds added 3, 2, 1, 1, 1 and 1 new windows, so the count still grows, but slowly, and 23 windows have not been drawn.


Run R11: the release run of 2.0
-------------------------------

R11 is the release run of 2.0: one ``make compact-signoff RECORD=1`` in a fresh clone of 9ce8ede, with build/ in an empty folder outside the clone, an empty home folder and the environment of R10 (PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT, PDK, LANG, HOME and TMPDIR alone), at the Makefile's pinned 8 threads (12 for the synthesis of the patched source). It ran without a stop from 13:27 to 17:00, 3 hours 33 minutes, with the rebuild of 1.0 at 8 threads (2 hours 36 minutes to its GDS) and then the start of 1.1's ECO beside it (runs/models-derates.rst), on a machine of the same kind as R10's but not the same one. Detailed routing took 95 minutes at a peak of 20.5 GB.

Result. SIGNOFF PASS at ``icc-compact``, 29 checks passed, with frozen, antenna, rebuilt, levels and record not applicable, and every own check passed (runs/reports/r11-release.txt). ``--record`` wrote the 18 figures of ``icc-compact`` into runs/signoff.csv, which they left unchanged: each equals R10's.

Against R10. The machine of R10 and its build folder are gone, so the databases could not be compared byte for byte. What was compared is equal in every case:

- The GDS: R11's ``final.gds`` has the plain MD5 7c9fabf48056efb2f776e18f4d2d4b53, R10's. Its dates are zero, so the two files are the same layout byte for byte.
- The tools' own lines (runs/reports/compact-tool-lines.txt): 2,069 endpoints short of hold and 76 hold buffers in the repair after the tree, 401,634 um of global routing, and 15,578, 1,738, 1,295, 45, 5, 4, 4 and 0 violations after the eight passes of detailed routing.
- The flow's timing reports: setup +22.6 ps at SS and hold +5.7 ps at FF in ``func`` (+5.7 ps in ``shift``).
- The own checks: tree 324.8 ps and 65.8 ps, SLVT 4.6%, 63.5% at start and 68.4% routed, eight chains flushed through one copy and two stacked copies, the link in both modes, models within 1.7 ps, and the pins.
- The 18 figures of sign-off, among them 72,038 cells at synthesis, 9,862 um2 of cells, 294,380 um of wire and 23.5 mW.

Since the GDS is R10's, the DRC seeds that ran on R10's GDS hold for R11's: 207 of the 230 windows with no marker.

Release 2.0 is therefore R11's build of 9ce8ede. The models and the model check of 9ce8ede time the input checks without derates; their views were written again on R11's database at 97fac90, in run R13 (runs/models-derates.rst).
