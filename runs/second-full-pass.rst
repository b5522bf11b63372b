Second full pass: sign-off misses fixed at their causes
=======================================================

Run R3 rebuilt the block from the power grid on with the fixes that the sign-off of run R2 called for, and ran the
whole sign-off and the project's own checks on the result. The RTL is that of commit 82e2ad2 and the flow that of
commit 935bb46. Every stage ran through ``make``, from synthesis to GDS.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Miss in run R2
     - Cause
     - Fix
   * - DRC: M6.W.2 (189), V7.M7.EN.1 (42)
     - The M5-to-M8 supply via stacks had 20 rows of cuts (M6 pads 1.536 um tall) and 21 rows of V7 beyond the
       M7 pad
     - ``add_pdn_connect -max_rows 8``: 600 nm pads, V6 and V7 arrays alike
   * - Electrical: 9 D pins at up to 0.556 ns of slew
     - One tie-low cell for 14 constant inputs, 41 fF of wire across the block
     - ``repair_tie_fanout`` before legalization (14 tie cells)
   * - Clocks: 48 clock pins at up to 93.4 ps of slew at TT
     - Nets inside the gated subtrees drove 12 to 22 registers spread over a wide area
     - After the tree, a net whose estimated register slew is over 35 ps is split by location onto a copy of its
       buffer (16 nets), and registers are no longer moved off delay buffers one by one
   * - Slack: two hold endpoints at -1.9 ps (FF)
     - Scan inputs with little delay, left after routing
     - No change; the ECO stage (hold repair on the routed database) stands ready

Figures
-------

The split nets left the worst estimated register slew at 34.4 ps, with insertion delay and skew unchanged at the
estimate (345.2 and 70.0 ps). Repair after the tree took 404 setup endpoints to +8.2 ps and inserted 7,084 hold
buffers. Global routing found no overflow (M2 at 36.0%, M3 at 29.2%) and read -10.5 ps (TNS -27.4 ps) after its own
repair, against -31.7 ps in run R2. Detailed routing took 41.1 minutes on 8 threads and ended with no violation
after five iterations (16,832, 1,645, 967, 19, 0), with 338,160 um of wire and 716,783 vias. The ECO stage found no
miss to repair and left the database as routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R2
     - Run R3
   * - Setup WNS, ``func``, SS (own report, sign-off)
     - +3.2 ps, +3.2 ps
     - +0.2 ps, +0.2 ps
   * - Hold WNS, worst mode and corner (own report)
     - -1.9 ps (``func``, FF)
     - +7.1 ps (``func``, FF)
   * - Clock insertion and skew, extracted, SS
     - 343.2 ps, 77.9 ps
     - 326.1 ps, 72.4 ps
   * - Sign-off checks failed
     - drc, slack, clocks, electrical
     - none (see below)
   * - Cells without fill, cell area
     - 77,161, 10,207 um2
     - 77,136, 10,207 um2
   * - Power on the bench's workload
     - 23.6 mW
     - 23.6 mW

The setup slack of +0.2 ps at the slow corner is the margin of the worst path, which leaves nothing for a change of
the routing. The own checks all pass on R3: the scan flush through one copy and through two stacked copies, the
clock tree, the Vt mix (SLVT 8.4%), the layout (58.2% utilization without fill), the abutted link in both modes at
both corners, the GDS, and the timing models (worst difference 2.1 ps at SS, 1.9 ps at TT, 1.8 ps at FF).

``signoff run signoff/icc.toml`` on run R3 ended in SIGNOFF PASS, with every check passed or not applicable::

    SIGNOFF PASS icc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its check lines are kept in reports/r3-signoff.txt, the flow's timing summary of each mode and corner in
reports/r3-routed-timing.txt and the clock tree check in reports/r3-clock-tree.txt, all copied from the logs of
this run.

Not checked
-----------

The DRC deck ran on 50 of the die's 250 windows, as the command draws them. The ECO stage's repair and reroute
completed no run: on run R2 its third attempt stopped on its own retry, whose fault is fixed in commit 935bb46 but
not yet run through the router.
