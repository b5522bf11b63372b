Clean make signoff on the fixed outline
=======================================

Runs R4 and R5 each built the block with one ``make signoff`` from a fresh clone of main, with build/ linked to an
empty folder under /var/cache, an empty home folder and 8 threads. Both started from synthesis of the RTL with the
14 constant registers removed, on the outline of 243.0 by 97.2 um, with the hold repair of hold-repair-by-class.rst.
R4 is the flow of commit f1d474e. R5 is commit 460e105, which adds a second setup repair at global routing. Both
gave SIGNOFF PASS, and every own check of their commit passed. R5 is the release run.

The R4 clone stood where the sign-off command found no locked limits beside it, so its lock check reads N/A. The R5
clone had the locked limits beside it, and its lock check passed.

Global routing
--------------

In R4 the first repair at global routing reached +10.0 ps, but the stage ended at -23.2 ps (TNS -247.8 ps). A
development build of the same flow on the new outline (run P5) showed where the slack went:

.. code-block:: text

   after setup and hold repair           worst slack max 10.0
   after legalization, old routes        worst slack max 10.0
   after incremental global routing      worst slack max -29.3

Nets that the repair made or moved are timed on estimates until they are routed. Rerouted, the worst of them, on
the buffer tree of ``u_gain.valid[2]`` (31 loads), put 94.5 ps into one AO21 where the estimate had 40 ps. Commit
460e105 runs the setup repair once more on the rerouted estimate, then legalizes and routes again. On P5 that gave
+3.0 ps. In R5, whose netlist differs, the stage ended at -16.9 ps (TNS -104.9 ps), and detailed routing took the
database to +9.0 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R3 (248.4 x 99.36 um)
     - Run R4
     - Run R5
   * - Starting utilization, routed without fill
     - 52.0%, 58.2%
     - 54.2%, 59.5%
     - 54.2%, 59.6%
   * - Hold cells after the tree, at global routing, routed
     - 7,084, not kept, 7,565 (551 um2)
     - 2,783, 314, 3,097 (315 um2)
     - 2,783, 314, 3,097 (315 um2)
   * - Global routing, worst setup (estimate)
     - -10.5 ps
     - -23.2 ps
     - -16.9 ps
   * - Detailed routing, iterations
     - 41.1 min, 16,832 to 0
     - 60.3 min, 16,574 to 0
     - 51.4 min, 16,601 to 0
   * - Setup WNS, ``func``, SS (sign-off)
     - +0.2 ps
     - +1.0 ps
     - +9.0 ps
   * - Hold WNS, worst mode and corner (sign-off)
     - +7.1 ps (FF)
     - +1.3 ps (FF)
     - +3.6 ps (FF)
   * - pix_clk insertion and skew, extracted, SS
     - 326.1 ps, 72.4 ps
     - 336.1 ps, 60.9 ps
     - 335.6 ps, 63.2 ps
   * - Clock slew at TT (limit 60 ps)
     - not kept
     - 42.5 ps
     - 42.2 ps
   * - Static drop, worst rail
     - not kept
     - 0.88%
     - 0.88%
   * - Power, bench workload, TT
     - 23.6 mW
     - 23.6 mW
     - 23.6 mW
   * - Cell area (sign-off), SLVT share
     - 10,207 um2, 8.4%
     - 9,908 um2, 9.0%
     - 9,916 um2, 9.2%

Detailed routing of R4 shared the machine with the first stages of R5, which slowed it. R5's routing waited while
R4 was routing, so that two routers (about 21 GB each) did not run at once.

Sign-off of R5
--------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 113 s
   PASS  clocks       16 of 16 items passed, 254 s
   PASS  drc          3 of 3 items passed, 552 s
           note: the deck ran on 50 of the die's 250 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 573 s
   PASS  rtl          7 of 7 items passed, 688 s
   SIGNOFF PASS icc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole list is in reports/r5-signoff.txt, routed timing in reports/r5-routed-timing.txt, the own checks in
reports/r5-checks.txt, and the figures that ``--record`` wrote in signoff.csv.

ECO stage
---------

In both runs the ECO stage found no miss under the flow's constraints (R5: +9.0 ps setup, +3.6 ps hold) and left the
database as routed. Its repair-and-reroute path, with the retry on DRT-1231, has still not completed a run.

Not checked
-----------

The DRC deck ran on 50 of 250 windows. The ASAP7 kit has no LVS deck and no antenna rules, so LVS traced the GDS's
metal to the cells' pins and no device was extracted. The SRAM has only a typical model, so its timing, power and
drop are estimates. The chain order within a scan strip was not changed.
