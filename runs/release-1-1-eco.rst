Release 1.1: the output clamp as an ECO
=======================================

Release 1.1 adds the output clamp to the routed database of run R5 as a functional ECO (doc/plan.rst, Release 1.1).
The development runs below, on a copy of R5's build, found the method. Run R6 is the release run.

Development
-----------

**Which registers changed.** Yosys maps the whole flat design again after any RTL change, so a structural comparison
of the two netlists marked 4,302 of 7,685 registers changed for a one-bit edit, although the unchanged RTL synthesized
twice gave identical files. The comparison (eco/cone_diff.py) therefore simulates each register's input cone in both
netlists on 5,120 vectors. With even bits only 10 of the 32 ``result_data`` registers came out changed, because the
difference needs seven response valids low at once. Blocks of vectors with a one at chances from 1/32 to 31/32, and
the rule that a register reading a new register has changed, gave 74 changed and 89 new registers, which sign-off's
equivalence check then proved.

**The comparators.** With 1.0's settings ABC built each clamp comparison as a ripple of ten MAJ cells, and the
placed path into ``m_axis_tdata`` missed by 145 ps at SS. A tree written in the RTL was mapped back into the ripple.
ABC's delay script (``ABC_AREA = 1``) at a 420 ps target left 21 MAJ cells in the changed cones, and the placed miss
fell to 56 ps, which the repair on extracted parasitics closed with 15 resized cells (12 of them to SLVT).

**Routing only the changed nets.** Given the released database, the detailed router reworked every routed net: its
first pass took as long as 1.0's full route, and the log showed the same 635,000 guides. In a scratch session with
every other routed net held as a special net, it routed the 3,608 changed and released nets in about 15 minutes with
no violation of its own. Sign-off then found 545 spacing violations (corner spacing on M2 and M3, end-of-line
keep-out) between new and held wires, because the router checks those rules only between the nets that it routes.
Drawing held wires 20 nm wider made 22,461 violations in the first pass, so that was dropped. The router's own
checker (``drt::check_drc``) finds the same violations on the full database, and 696 more that the released layout
already has and sign-off accepts. The nets of each violation that the released layout lacks are now routed again,
both sides unheld, in rounds until the checker finds nothing new.

**Hold on released paths.** The new registers sit on ungated leaves of ``pix_clk``, at most eight on a leaf. Two
released endpoints then missed hold at FF by 3.4 and 1.2 ps, and a delay cell now goes in front of each.

**Tool faults met.** ``repair_timing`` on a database read from DEF crashed in the global router's callback
(``GRouteDbCbk``) until the router was started with ``global_route -start_incremental``. The checker took 42 GB on
the whole die, and the kernel stopped it in the first attempt of run R6 while another job ran, so it now runs on
four overlapping strips (21 GB each).

Run E1
------

E1 carried the change into a copy of R5's routed database with the development scripts and ran the whole of
``signoff run`` on it, with a copy of signoff/icc_clamp.toml pointed at that database (reports/e1-signoff.txt).
25 checks passed and six failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6, 1.0 (as R5)
     - E1, 1.1
   * - Setup, ``func`` SS / TT / FF (ps)
     - +9.0 / +189.0 / +263.1
     - +6.9 / +171.4 / +250.7
   * - Hold, ``func`` SS / TT / FF (ps)
     - +21.6 / +11.9 / +3.6
     - +23.4 / +13.3 / +1.2
   * - Setup at SS and hold at FF, ``shift`` (ps)
     - +321.4, +3.6
     - +218.7, +1.2
   * - Cells added, removed, resized, moved
     -
     - 1,611, 440, 0, 0
   * - Nets rerouted
     -
     - 4,015
   * - Cell area (um2), utilization
     - 9,916, 59.6%
     - 10,024, 60.0%
   * - Power at TT on the workload (mW)
     - 23.6
     - 23.6
   * - pix_clk mean register arrival and skew, SS (ps), sign-off's figures
     - 276.4, 53.5
     - 276.1, 63.7

The eight new sinks on some ungated leaves raised sign-off's pix_clk skew by 10 ps. The added cells sit in two
clusters (images/eco.png now shows R7's ECO database, with the same two): the clamp between the re-encode stage-4 registers and the
output registers, and the new response logic beside ``icc_config``'s result registers in the middle of the die.
The failures were the routing and DRC spacing between new and held wires, the supply pins of 2 delay cells and of
the fill that came back after the DEF round trip (and with them the drop), two video inputs read ahead of their port
buffers, and the missing record. Of these, the supply rules and the port buffers are fixed in the scripts but have
not been run through sign-off again.

The deck also ran with seeds 1, 2 and 3 on E1's GDS, each in its own ``--out`` folder (``signoff run ... --only drc
--seed N``). ``scripts/drc_windows.py`` counts the windows from the clips that each run leaves: the four runs covered
139 distinct windows of the die's 250 (50, then 41, 30 and 18 not seen before). Every run failed on the same kind of
marker, corner-to-corner spacing on M2 and M3 and spacing on M4 and M5, at the new wires, and no other rule failed.
The script fails on a folder without clips or report.

Run R6
------

R6 started as the release run: ``make signoff`` with 8 threads in a clean checkout of 066f1fb, with build/ in an
empty folder and an empty home folder, built 1.0 from synthesis and signed it off (SIGNOFF PASS, 28 checks, lock
included, every own check passing, figures equal to R5's). Its ECO stage then stopped when the router's checker ran
out of memory while another job ran. After the checker moved to strips (dab9f9f), ``make eco-signoff`` continued in
the same build folder. The ECO rebuilt nothing of 1.0, and its cone comparison, netlist and placement gave the same
figures as E1 (1,609 cells added, 440 removed, 1,259 held nets released over the new cells). Its spacing rounds
went as follows, each checked on four strips by the router's checker against the 707 markers of the released
database.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router's own violations at the end
     - New violations against the released database
   * - 1
     - 3,611
     - 0
     - 665, on 928 nets
   * - 2
     - 928
     - 0
     - 426, on 560 nets
   * - 3
     - 560
     - 4, after 64 iterations
     - not checked

Round 3 ended with four spacing violations that the router could not clear, all between the held wire of
``clknet_0_u_log.u_port.read_clk``, a clock net with the tree's non-default rule, and two rerouted signal nets
(reports/r6-round3-route-drc.txt, from build/eco/flow/reports/2_3_route_drc.rpt). The stage stops on any violation of its own, so R6 ended there, in 32
minutes of that round, and the ECO database, its sign-off, its own checks and the 1.1 views were not reached.

What this leaves for the next attempt: the rounds shrink the violating nets by only a third each, because a net
routed again can land beside any held wire along its whole length, and a held clock net with a non-default rule
blocks the router outright. Two ways out were seen but not finished here. The first is to route the changed nets in
the full database with every other net regular, routed and without guides, so that the router checks every rule
against them. Two trials of it were stopped in the router's first passes, which took as long as a full route, without showing whether it keeps those wires.
The second is to release, with each violation, every net near it, and to keep clock nets with non-default rules
released from the start.

Not run for 1.1: the release run's sign-off and own checks (scan flush, four-state simulation, clock tree, Vt mix,
layout, link), the 1.1 views and their model and pin checks, and a record row in signoff.csv.

Routing in the database (run E2)
--------------------------------

The third way replaced the scratch session. Every released net that keeps its connections has its wiring encoded
``FIXED`` in the ECO database itself, and the router then takes the design as incremental. E2 ran eco/route.tcl with
8 threads on the development build's netlist stage (1_netlist.odb before the scan stitching): 1,935 nets lost their
wires, 1,192 of them released nets whose M1, V1 or M2 shapes crossed a new cell, 69,497 nets were fixed, and 3,544
nets without wires were routed.

.. code-block:: text

   [INFO GRT-0014] Routed nets: 3544
   [INFO DRT-0157] Number of guides:     61838
   [INFO DRT-0184] Done with 27254 vertical wires in 9 frboxes and 20731 horizontal wires in 4 frboxes.
   [INFO DRT-0199]   Number of violations = 7782.      (iteration 0, 16:50)
   [INFO DRT-0199]   Number of violations = 485.       (iteration 1, 17:48)
   [ERROR DRT-1231] Pin u_log.g_component\[1\].row_carry\[15\]$_DFF_P_/SI does not have access point

Global routing and track assignment saw the changed nets alone (61,838 guides and 48,000 track wires, against
634,998 and 504,000 in 1.0's full route). The first two passes still took as long as 1.0's (17:55 and 17:53), since
the router's workers visit the whole die and check every fixed shape, but the violations fell to 485 after the
second pass, where the scratch session's rounds had left 665 and 426 that they could not clear. The third pass
stopped on DRT-1231. The pin's net, ``_003252_``, was fixed and neither changed nor near a new cell: the router
builds the terminals of every net with shapes in a worker, fixed ones too, and fails when a pin's access points all
lie just outside the worker's box. The stage now lists such nets, and the round runs again with their wires removed
(eco/route.sh). E2 was stopped there, so it did not show whether the fixed nets come back unchanged.

Run E3 repeated it on the development build after the scan stitching (1_netlist.odb with 2,421 changed nets):
1,971 nets lost their wires (1,159 released over new cells), 69,461 were fixed and 3,580 routed. The router met no
pin without access point this time and went from 8,030 violations after the first pass to 517, 301, 30 and then 1,
which stayed through the 20th iteration (43 minutes in all, 27.2 GB at most):

.. code-block:: text

   violation type: Short
           srcs: net:eco_net__029897_ net:clknet_4_5_0_u_grade.g_stage_gate\[4\].u_gate.gated_clk
           bbox = (160.9870, 43.8120) - (161.0240, 43.8300) on Layer M2

The fixed net is a clock leaf without a non-default rule, whose M2 runs where the new net must cross, and the router
could rip up nothing around it because every neighbour was fixed. A next round that reroutes only the two nets of
the marker would find the same wall, so a round now also releases every fixed net within 1 um of each remaining
violation, clock nets aside (39 nets for this one). E3's own result was lost: eco/route.tcl was edited while the run
was in the router, and OpenROAD, which reads a script as it runs it, stopped on the changed text after the router
had finished. Nothing was saved, so E3 did not show whether the fixed nets came back unchanged. The router's writer
leaves a net whose first path is FIXED as it is, so their encodings are expected to come back as they went in,
which the stage checks.

Run R7
------

R7 is the release run of this round. ``make signoff RECORD=1`` with 8 threads in a clean checkout of 660b85a, with
build/ in an empty folder and an empty home folder, built 1.0 from synthesis in 1 hour 40 minutes and signed it off
on the split configuration: SIGNOFF PASS at ``icc`` with 28 checks, lock included, the same figures as R5 (setup
+9.0 ps at SS, hold +3.6 ps at FF, written again unchanged to signoff.csv by ``--record``), and every own check
passing (GDS, scan flush of one copy and of two stacked copies, four-state simulation, clock tree at 335.6 and
63.2 ps, Vt mix 9.2%, layout, abutted link in both modes at SS and FF, models and pins).

Its ECO part then synthesized the patched RTL and compared the cones as before (74 changed and 89 new registers,
1,520 cone cells), and the netlist stage added 1,609 cells, removed 440 and stitched the 89 new registers into
chains 2, 3 and 4 (1,052, 1,094 and 1,096 flip-flops). Its routing stage was stopped and started again twice in
the same build folder, each time from the routing stage, as the scripts changed:

.. list-table::
   :header-rows: 1

   * - Commit
     - Rounds
     - Result
   * - 660b85a
     - none
     - stopped at the start of routing, to take the retry for pins without access point (dd44f1e)
   * - dd44f1e
     - 1 and 2, 8 threads
     - round 1 as E3 (8,030, 517, 301, 30 and then 1 violation, every one of the 69,461 fixed nets back unchanged);
       round 2 released 123 fixed nets within 1 um of the short and routed 124 nets, and the same short came back
       36 nm to the west (304, 30, 14, 3, then 1)
   * - c444a14
     - none
     - the netlist stage stopped: after five moves of two rows, 73 of the new cells with a pin under a fixed clock
       M2 wire were still under one
   * - a056e88
     - from round 1 again, 14 threads
     - see below

With a056e88 and 14 threads, round 1 went as before (8,030, 517, 301, 30, then the one short, in 25 minutes, with
every fixed net back unchanged). Round 2 released the 123 fixed nets within 1 um of the short, moved
``eco__089544_`` from y = 43.74 to 38.61 um with its old site held, and routed 124 nets clean in 17 minutes (360,
33, 16 and 0 violations), again with every fixed net back unchanged. The routing stage thus rerouted 3,600 nets, and
no clock net.

The repair on the extracted routing found setup at -50.0 ps and hold at -52.0 ps on its two corners. It resized 12
cells, put a delay cell ahead of two released endpoints (``u_qualify.rsp_data[20]`` and an SRAM address pin),
inserted 30 hold buffers, and changed 140 nets, which the second routing stage routed again. The resizer reported
that it could not repair every setup endpoint, and hold to 5 ps everywhere.

The second routing stage routed the 140 nets that the repair changed, with the nets crossing its 74 new or moved
cells (279 nets), clean in one round, again with every fixed net back unchanged. Fill, GDS and picture followed
(images/eco.png, new cells highlighted), and the ECO database was timed in both modes at both corners
(reports/r7-clamp-signoff.txt):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.0 (R7)
     - 1.1 (R7's ECO)
   * - ``func`` SS, setup / hold (ps)
     - +9.0 / -
     - -1.7 (1 endpoint) / +22.5
   * - ``func`` FF, hold (ps)
     - +3.6
     - +0.3
   * - ``shift`` SS, setup / hold (ps)
     - met
     - +227.9 / +26.4
   * - ``shift`` FF, hold (ps)
     - met
     - +6.2

Sign-off of the ECO database ended in SIGNOFF FAIL with 23 checks passed. It passed lock, size, placement, structure, crossings, macros, bench (16 runs), parasitics,
equivalence, corners, design, coverage, frozen (440 listed removals), exceptions, constraints, clocks, SDC, power,
gate simulation, mutants, faults (10 of 10), RTL match and goals (11 of 11: latency 46, throughput 1, and the bounds on added, moved
and rerouted cells and nets), and the grid, static drop, electrical and DRC checks whose rows signoff/pending held
from E1. It failed on three items:

- slack: -1.7 ps at SS in ``func`` from ``s_axis_tuser`` to ``u_config.swap_armed``, through released cells only,
  with the AND3 ahead of the register driving 14.2 fF at 185 ps of slew.
- routing: six shorts on M2, between fixed clock leaves and scan-enable nets that gained new registers' SE pins
  (net8359, net8366, net8383, net8385) or the new register ``u_reencode.clamp_rsp_valid``, three end-of-line
  keep-outs against the new register ``u_reencode.swap[3]`` and one corner spacing on net8287.
- lvs: the same shorts, as four shorts in the GDS.

The router reported none of these, because they lie between fixed shapes: a clock wire that stayed fixed and the
pins or insides of cells that moved after routing. The repair had resized twelve cells, eleven of them flavor swaps,
and its legalizer left in place only the cells whose master had not changed, so it moved flavor-swapped new
registers into sites under fixed clock wires (74 moves). The repair now keeps every cell whose width did not change
in its site. The setup miss is closed by a new stage (eco/swap.tcl) that gives the cells on failing paths their
SLVT twin, hold and delay cells excepted: on R7's routed ECO database it swapped ``_120274_`` (AND3x1) and timed
+5.8 ps at SS. A first version also swapped two hold cells, and was changed to leave them, since that would spend
the +0.3 ps of hold at FF.

The own checks of the ECO database did not run. Their sub-make was given ``RTL_DIR`` for the four-state check, so
1.0's synthesis key saw the patched RTL, and the first check (the GDS check, through the ECO's chain of stages back to
the released database) began to rebuild 1.0 from synthesis with the patched RTL. It was stopped at 1.0's global
routing, so R7's build folder holds 1.0's final database and sign-off as built, but intermediate 1.0 databases from
the patched RTL. The four-state check now takes its RTL as ``FOURSTATE_RTL``, and ``make -n`` of the ECO's checks
then stamps 1.0's synthesis with rtl/ alone.

Not run for 1.1 in R7: the own checks of the ECO database, the 1.1 views, and the DRC deck ran on its GDS with the default seed only (50 of 250 windows).
The new repair lock and the swap stage have not been run through routing and sign-off.

Before run R8: R7's failures traced
-----------------------------------

Each of R7's failures was traced on R7's ECO database against 1.0's (both on their final SPEF, one corner a
session), and the changed stages were first run on R7's and R5's databases before the release run.

- Setup: the AND3 ``_120274_`` ahead of ``u_config.swap_armed`` drove 13.4 fF at 175 ps of slew in 1.0 already,
  and 14.2 fF in R7 (+3.4 ps). The path's loss lay at its start: the new cell ``eco__129191_`` read
  ``s_axis_tuser`` at ``net9403``, the output of 1.0's hold cell ``hold9406`` (HB4xp67), whose delay then rose
  from 76.6 to 123.1 ps at 6.6 fF and 104 ps of slew, and whose slew slowed ``input49`` too. The netlist stage's walk
  from a port through its buffers counted the driver's pin as a load and stopped after the first buffer. It now counts
  loads only; on R5's database the new cell reads ``net49`` behind ``input49`` (BUFx2), and ``net9403`` is as in 1.0.
- Shorts: the new legalization keeps out of the clock nets' M1, V1 and M2 shapes (38,070 boxes on R5's database).
  The netlist stage then put none of its 1,609 cells under one (R7's netlist stage: 214, and 261 after R7's repair),
  for 3,559 um of total displacement against R7's 3,269 and at most 12.9 um for one cell. On R7's routed database the
  repair (30 hold buffers, 2 delay cells, the same 140 changed nets as in R7) legalized 64 cells, moved 57, and put
  none under a clock shape. A call with two cells and their own sites kept out moved both, and the check after it
  named a cell placed inside a kept-out box.
- The stage check: eco/check_drc.sh and eco/unseen_violations.py on R7's 3_route.odb found 126 markers that the
  released database lacks and stopped on 9 of them, the six shorts and three markers at ``u_reencode.swap[3]`` that
  sign-off had found (reports/r7-stage-check.txt). It does not stop on the other 117, which are of the kinds that the
  checker reports 707 times on the released layout, nor on the corner spacing of net8287 that sign-off also flagged;
  a first version that also stopped on every marker touching a clock net was dropped, since it stopped on five
  markers that sign-off had passed. Four strips took 4 minutes with 6 threads.
- Hold: the +0.3 ps at FF is the released path ``u_qualify.g_vector[3].offset[13]`` to ``u_qualify.rsp_data[13]``
  (+8.1 ps in 1.0). Its data delay is unchanged; the launch clock comes 5.2 ps earlier, because the root wire from
  ``clock_port_buffer`` extracts 4.4 fF less where released neighbours were routed anew, and the capture clock 1.8 ps
  later with 0.7 ps more hold time, because ``clkbuf_leaf_13_pix_clk_regs`` gained a new register. The repair leaves
  it (doc/design_review.rst, E3).

Run R8
------

R8 is the release run of this round, with build/ in an empty folder under /var/cache and an empty home folder. It
crossed commits, each time between stages:

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - What ran
   * - 90eae2c
     - ``make build/flow/final.gds build/flow/routed.png build/flow/reports/9_eco_timing.txt``, 8 threads
     - 1.0 from synthesis to GDS in 1 hour 25 minutes: setup +9.0 ps at SS, hold +3.6 ps at FF, as R5
   * - fbede93
     - ``make -n signoff RECORD=1``
     - meant as the dry run. The ``signoff`` recipe also calls make, so make ran that whole line: 1.0's sign-off ran
       (SIGNOFF PASS, 28 checks, ``--record`` rewrote the same figures) and the ECO's sign-off failed at once on
       missing files. f101acf makes such a line print its ``signoff run`` under ``make -n``
   * - f101acf
     - ``make -n signoff RECORD=1``, then ``make signoff RECORD=1``, 12 threads
     - the dry run listed no 1.0 stage. 1.0's sign-off: SIGNOFF PASS, 28 checks, figures as R5. Every own check of
       1.0 passed (GDS, scan flush of one copy and of two stacked copies, four-state simulation, clock tree 335.6 and
       63.2 ps, Vt mix 9.2%, layout, abutted link, models, pins). The ECO then ran to its first routing stage, whose
       new check stopped the flow (below)
   * - 7e2fb6b
     - ``make eco-signoff RECORD=1``, 12 threads, after a ``make -n`` that listed no 1.0 stage and the first routing
       stage as up to date
     - the ECO from that check on, its sign-off (failed only on the three pending rows with nothing left under them)
       and its own checks (all passed but the layout check, below)
   * - c4b7776
     - ``signoff run signoff/icc_clamp.toml --record``, 12 threads
     - sign-off of the same ECO database with signoff/pending empty
   * - acf9b4f
     - ``make check-layout`` with the ECO's check settings
     - the layout check of the ECO database again

The ECO synthesized the patched RTL and compared the cones as in R7 (74 changed and 89 new registers). The netlist
stage removed 440 cells, added 1,609, all legalized clear of the clock nets' 38,070 M1, V1 and M2 boxes, and stitched
the 89 new registers into chains 2, 3 and 4 (1,052, 1,092 and 1,098 flip-flops; the other pixel chains 1,051, the
ring chain 220). The new cell ``eco__129191_`` reads ``s_axis_tuser`` behind ``input49``.

The first routing stage released 1,988 nets, 1,177 of them over new cells, fixed 69,444 and routed 3,597 in one round
of 27 minutes (router violations 7,745, 420, 232, 18, 4, 4, 0; peak 30.2 GB), and every fixed net came back
unchanged. The new stage check then found 141 markers that the released database lacks and stopped on three
end-of-line keep-outs on M2 between the fixed net ``_033917_`` and the new register
``u_reencode.staged_high[10]``, at (137.63, 40.88) um, where R7's sign-off had found the same marker against
``u_reencode.swap[3]``. The wire ends beside the cell, not over it, so the routing stage had not released it, and the
router had not reported it. Such a marker, between a cell and a net that is no clock net, is now handed to the second
routing stage (7e2fb6b): the check lists the net, and the repair routes it again. A short, or a marker with only
clock nets, still stops the flow, and after the second stage every stopping marker does.

The repair, on extracted parasitics with both corners loaded, found setup at -66.1 ps and hold at -51.7 ps. It
resized 16 cells (14 flavor swaps, 2 up), put delay cells ahead of three released endpoints (``u_log.valid[3]``'s
``SI``, ``u_qualify.rsp_data[20]`` and an SRAM address pin), inserted 44 hold buffers, legalized 68 cells of which 63
moved, none under a clock shape, and changed 152 nets, with ``_033917_`` 153. The second routing stage released 148
more nets over the 80 changed cells and routed 301 in one round of 25 minutes (1,295, 47, 15, 6, 6, 1, 0), every fixed
net back unchanged. Its check found 150 markers that the released database lacks, none a short or at a cell. The
swap stage found no setup miss (+4.6 ps) and swapped nothing.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.0 (R8, as R5)
     - 1.1 (R8's ECO)
   * - ``func`` SS, setup / hold (ps)
     - +9.0 / +21.6
     - +4.6 / +22.6
   * - ``func`` FF, setup / hold (ps)
     - +263.1 / +3.6
     - +243.8 / +0.1 (sign-off: +0.06)
   * - ``shift`` SS, setup / hold (ps)
     - +321.4 / +33.6
     - +194.7 / +26.4
   * - ``shift`` FF, hold (ps)
     - +6.3
     - +6.3 (sign-off's shift figure at FF: +0.06)
   * - ``pix_clk`` tree at SS, insertion / skew (ps)
     - 335.6 / 63.2
     - 337.1 / 70.6

Sign-off at 7e2fb6b passed every check but ``slack``, ``routing``, ``lvs`` and ``record``, each failing only
because its pending row had nothing left under it; the routing check found no rule violation and no open, LVS no
short. Its figures: 1,675 cells added, 440 removed, 0 released cells resized or moved, 4,114 nets rerouted (goals 11
of 11), setup +4.55 ps, hold +0.06 ps at FF (``u_linearize.u_port.g_sram[1].u_sram.u_macro/addr_in[6]``), drop 0.88%,
23.6 mW. The own checks of the ECO database passed: GDS, scan flush of one copy and two stacked copies, four-state
simulation of the patched RTL, clock tree, Vt mix (SLVT 9.4%), abutted link in both modes at SS and FF, and the views
with their model and pin checks (latency file 46; the views' header names c4b7776, the checkout's commit when they
were written, and runs/signoff.csv as changed by ``--record``). The layout check failed once, for want of a floorplan
report in the ECO's build folder, since the ECO has no floorplan stage; it now reads 1.0's, and passed at acf9b4f.

Sign-off of the same database at c4b7776, with signoff/pending empty: SIGNOFF PASS at ``icc-clamp``, 30 checks
passed, antenna, rebuilt, levels and record not applicable, and ``--record`` wrote the 18 figures now in signoff.csv
(reports/r8-clamp-signoff.txt).

DRC seeds on R8's ECO GDS, each ``signoff run signoff/icc_clamp.toml --only drc --seed N`` in its own --out folder
at c4b7776 (seeds 2 to 7 with 7 threads, about 5 minutes each, two at a time; 8 and 9 with 3 threads), windows counted
by ``scripts/drc_windows.py``:

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - Windows not seen before
   * - default (the sign-off run)
     - pass
     - 50
   * - 2
     - pass
     - 41
   * - 3
     - pass
     - 29
   * - 4
     - pass
     - 19
   * - 5
     - pass
     - 27
   * - 6
     - pass
     - 20
   * - 7
     - pass
     - 14
   * - 8
     - pass
     - 6
   * - 9
     - pass
     - 5

Together they checked 211 of the 250 windows, with no marker; 39 windows were drawn by no seed.

Not done in R8: a clean run of one commit from end to end. That is run R9.

Run R9
------

R9 is the release run of 1.1: one ``make signoff RECORD=1`` in a fresh clone of commit 39a0c7a, with build/ linked to
an empty folder outside the clone (/var/cache/koror-icc/r9/build), an empty home folder, and only ``PATH``,
``FLOW_HOME``, ``PYTHON_EXE``, ``PDK_ROOT``, ``PDK``, ``LANG``, ``HOME`` and ``TMPDIR`` in the environment. The thread
counts are the Makefile's: ``NUM_CORES := 8`` for 1.0's stages and checks and 1.0's sign-off, ``ECO_CORES := 12`` for
every ECO stage, the ECO's checks and its sign-off; the views are written with 4 threads, as in every run before. The
run started at 15:38 and ended at 20:06 with exit 0, on a machine other than R8's (15 cores, 48 GB; OpenROAD 26Q2,
Yosys 0.69, ``signoff`` 1.6d). No file of the clone was edited during the run; documents were written in another
checkout.

Before the run, three changes landed in 39a0c7a, each in the Makefile alone:

- The first ECO routing stage's check now names ``reports/2_route_mend.txt`` as a target beside its report (one
  grouped rule), and the repair's key lists it as a prerequisite. A build folder whose check report predates the mend
  list then runs the check again instead of stopping the repair's stamp on a missing input. Shown on a copy of R9's
  build folder, in clones whose files carry a date before the build, with the mend list removed and the check report
  and the extraction touched: at 9aa374f ``make build/eco/flow/keys/3_repair.key`` stopped at once with ``stamp:
  missing input build/eco/flow/reports/2_route_mend.txt`` (exit 2); at 39a0c7a the same command ran the check
  again, which wrote the same report and mend list (``_033917_``) as the run, extracted again and wrote the key
  (exit 0; reports/r9-mend-rule.txt). The key changed, although the new SPEF equals the run's but for its ``*DATE``
  line: a stage key over an extraction changes whenever the extraction runs again (an open item in the README).
- The own checks of both databases, which write the views, now run before the two sign-off runs, so ``--record`` has
  not yet changed runs/signoff.csv when the views' header reads the tree. R9's views name commit 39a0c7a with no
  local changes, for 1.0 (build/views/icc_latency.txt) and for 1.1 (build/eco/views/icc_latency.txt).
- The thread counts are pinned as above. No stage key holds a thread count, and the 1.0 stage recipes are unchanged
  apart from the sign-off call's thread argument. On a copy of R9's build folder, ``make -n build/flow/final.gds
  build/flow/routed.png build/flow/reports/9_eco_timing.txt`` in a clone of the parent commit 9aa374f, whose files
  carry a date before the build, ran the 16 stamps of 1.0's stages, none of which changed a key or would have, and
  listed no stage (reports/r9-make-n.txt): no 1.0 stage key differs between the two commits.

``make -n signoff RECORD=1`` on the clone before the run (reports/r9-make-n.txt) listed every stage of both releases
from synthesis, 1.0's with ``-threads 8`` and the ECO's with ``-threads 12`` or ``NUM_CORES=12``, and the two sign-off
calls as ``dry run`` lines. It also listed 1.0's stages a second time with 12 threads, under the ECO's checks, which
call make with ``NUM_CORES=12`` and, in an empty folder, see nothing built; in the run they found 1.0 built, and its
log has each 1.0 stage once, with 8 threads. Under ``make -n`` the stamps still write a key whose inputs all exist:
the dry run wrote the two synthesis keys and the ECO's source key into the empty build folder, which was emptied again
before the run. ``git status`` on the clone after the run found the tree clean (reports/r9-make-n.txt): ``--record``
rewrote runs/signoff.csv for both levels with the figures that it already held, and the one addition is the ignored
eco/__pycache__ with the byte code of eco's Python scripts. runs/images/eco.png, R9's picture of the ECO database, is
byte for byte the one that R8 made.

1.0, stage by stage against R5 and R8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - R5 (R8 the same where it recorded them)
     - R9
   * - synthesis, cells
     - 67,491
     - 67,491
   * - global routing, stage end: setup / TNS (ps)
     - -16.9 / -104.9
     - -16.9 / -104.9
   * - detailed routing, router violations by pass
     - to 0
     - 16,601, 1,675, 874, 25, 6, 6, 0
   * - routed, ``func`` SS setup / hold (ps)
     - +9.0 / +21.6
     - +9.0 / +21.6
   * - routed, ``func`` FF setup / hold (ps)
     - +263.1 / +3.6
     - +263.1 / +3.6
   * - routed, ``shift`` SS setup / hold, FF hold (ps)
     - +321.4 / +33.6, +6.3
     - +321.4 / +33.6, +6.3
   * - ``pix_clk`` tree at SS, insertion / skew (ps)
     - 335.6 / 63.2
     - 335.6 / 63.2
   * - own checks (GDS, scan flush, four-state, clock tree, Vt 9.2%, layout, link, models, pins)
     - all pass
     - all pass; ring hold at FF 90.2 ps
   * - sign-off at ``icc``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - GDS, MD5
     - not recorded
     - 44bff704a4b0004858edbb7f779e0fc2

1.0 took 1 hour 34 minutes from the start to its GDS (R8: 1 hour 25 minutes on the former machine), and its own
checks 20 minutes.

ECO, stage by stage against R8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - R8
     - R9
   * - synthesis and cones: changed and new registers
     - 74 and 89
     - 74 and 89
   * - netlist stage: cells removed, added, under a clock shape; chains 2, 3, 4
     - 440, 1,609, 0; 1,052, 1,092, 1,098
     - 440, 1,609, 0; 1,052, 1,092, 1,098
   * - first routing stage: nets released (over new cells), fixed, routed, rounds
     - 1,988 (1,177), 69,444, 3,597, 1
     - 1,988 (1,177), 69,444, 3,597, 1
   * - router violations by pass; peak memory
     - 7,745, 420, 232, 18, 4, 4, 0; 30.2 GB
     - 7,745, 420, 232, 18, 4, 4, 0; 30.1 GB
   * - stage check: new markers; net handed to the repair
     - 141; ``_033917_``
     - 141; ``_033917_``
   * - repair: setup / hold found (ps)
     - -66.1 / -51.7
     - -66.1 / -51.7
   * - repair: resized, delay cells at released endpoints, hold buffers, legalized / moved, nets changed
     - 16, 3, 44, 68 / 63, 152 and ``_033917_``
     - 16, 3 (the same endpoints), 44, 68 / 63, 152 and ``_033917_``
   * - second routing stage: nets routed, rounds, router violations by pass
     - 301, 1, 1,295, 47, 15, 6, 6, 1, 0
     - 301, 1, 1,295, 47, 15, 6, 6, 1, 0
   * - stage check: new markers, stopping
     - 150, none
     - 150, none
   * - swap stage
     - +4.6 ps, nothing swapped
     - +4.6 ps, nothing swapped
   * - ECO timing: ``func`` SS setup / hold; FF setup / hold (ps)
     - +4.6 / +22.6; +243.8 / +0.1
     - +4.6 / +22.6; +243.8 / +0.1
   * - ECO timing: ``shift`` SS setup / hold; FF hold (ps)
     - +194.7 / +26.4; +6.3
     - +194.7 / +26.4; +6.3
   * - ``pix_clk`` tree at SS, insertion / skew (ps)
     - 337.1 / 70.6
     - 337.1 / 70.6
   * - own checks of the ECO database, views with model and pin checks
     - all pass (the layout check at acf9b4f)
     - all pass (GDS, scan flush of one and two copies, four-state, clock tree, Vt 9.4%, layout, link, models, pins)
   * - sign-off at ``icc-clamp``: added, removed, moved, rerouted; setup, hold
     - PASS, 30 checks; 1,675, 440, 0, 4,114; +4.55, +0.06 ps
     - PASS, 30 checks; 1,675, 440, 0, 4,114; +4.55, +0.06 ps
   * - GDS, MD5
     - not recorded
     - 578e04dfe50497eed850f73e29f82220

The ECO took 1 hour 24 minutes from its patched source to its GDS, with 12 threads.

The GDS files could not be compared with R8's by checksum: R8's build folder was on the machine that this one
replaced, and R8 recorded no checksum. R9's checksums are in the tables above, for the next run to compare. Since
R9's 1.1 GDS is not shown equal to R8's, R8's 211 DRC windows do not carry over to it, and its windows were drawn
again (below).

**The two thinnest hold paths.** ``runs/reports/hold_trace.tcl`` timed both endpoints at FF in ``func`` on R9's 1.0
and ECO databases, one database a session on its own SPEF (reports/r9-hold-trace-1.0.txt and r9-hold-trace-1.1.txt;
the script stops on a pin that does not exist, as it did once on ``u_grade.rsp_data[8]/D``, whose register is
``u_grade.rsp_data[8]$_SDFF_PN0_``). Neither endpoint has a delay cell.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``addr_in[6]`` 1.0
     - ECO
     - ``rsp_data[8]`` 1.0
     - ECO
   * - launch clock at the register
     - 172.77
     - 166.97 (-5.80)
     - 180.86
     - 176.59 (-4.27)
   * - data path, clock pin to endpoint
     - 113.53
     - 111.57 (-1.96)
     - 75.37
     - 75.18 (-0.19)
   * - capture clock at the endpoint
     - 221.37
     - 220.81 (-0.56)
     - 222.23
     - 236.09 (+13.86)
   * - hold time
     - 50.00
     - 50.00
     - 5.49
     - 7.92 (+2.43)
   * - slack
     - +7.26
     - +0.06
     - +20.83
     - +0.08

- ``addr_in[6]``: both clocks come from ``clock_port_buffer``, whose output net ``pix_clk_trunk`` is a clock net and
  stayed fixed. Its extracted load fell from 20.96 to 16.71 fF, because ``net7554`` (the output of ``place7557``),
  a released net that lost one load to the ECO and was routed anew by the first routing stage, no longer runs beside
  it: 7.6 fF of coupling went. The wire to ``clkbuf_0_pix_clk`` then takes 17.30 instead of 22.03 ps, and the launch
  register's branch, through the request clock gate, arrives 5.80 ps earlier; the SRAM's branch, behind
  ``delaybuf_27_pix_clk``, gains only 0.56 ps. The launch register's output net lost 0.46 fF, so the data path is 1.96
  ps faster. The repair put a delay cell before ``addr_in[5]`` of the same SRAM (``eco_hold_delay_312310``, now
  +25.64 ps), which failed at the repair, and not before ``addr_in[6]``, which did not.
- ``u_grade.rsp_data[8]``: its leaf ``clknet_leaf_29_pix_clk_regs`` gained eight new registers
  (``u_reencode.staged_low[0]``, ``[1]``, ``[6]``, ``[7]``, ``[8]``, ``[9]``, ``[11]`` and ``u_reencode.swap[1]``),
  from 9 sinks to 17, and its load rose from 10.40 to 23.00 fF. The register's clock comes 13.86 ps later, with 46.9
  ps of slew instead of 15.0, which lengthens its hold time by 2.43 ps. The launch register sits on the branch behind
  the trunk and comes 4.27 ps earlier.

R7's worst such path (row E3) lost its margin to the same trunk and to a new register on its capture leaf. The cause
lies in two rules of the ECO: the repair gives a released endpoint a delay cell only when its hold slack is below
0 ps at the repair, while new paths are taken to 5 ps, and a leaf may take up to eight new registers whatever load
that adds. This release changes neither; both are open items for the next ECO (doc/design_review.rst, E5).

**What changed since 1.0's design.** ``git diff 066f1fb..f1e68b2 -- rtl tb model constraints flow``, from the
commit of run R6's 1.0 sign-off to the commit that declares 1.1, lists one changed line: flow/views.tcl writes the
views' database path as the Makefile names it instead of normalized. The RTL, bench, model, constraints and the rest
of 1.0's flow are those of 066f1fb. Since then eco/, the Makefile, four scripts (check_floorplan.tcl, drc_windows.py,
layout_view.tcl, stamp.py) and the sign-off configuration (1.0's split into icc.toml and icc.common.toml, and the
ECO's icc_clamp.toml and icc_clamp.frozen.toml) changed.

**DRC windows.** Each ``signoff run ... --only drc --seed N`` ran at 39a0c7a in its own ``--out`` folder, from a
second clone whose build/ was R9's, on cores that the run left free: seeds 2 to 12 on the 1.0 GDS with 3 threads
while the ECO ran with 12 (seed 13 was stopped when the ECO's sign-off began, and is not counted), then seeds 2 to
13 on the 1.1 GDS, with 3 threads during 1.0's sign-off and with 7, two at a time, after the run.
``scripts/drc_windows.py`` counted the windows (reports/r9-drc-windows.txt):

.. list-table::
   :header-rows: 1

   * - GDS
     - Runs
     - Windows checked
     - Markers
   * - 1.0 (R9)
     - sign-off's draw and seeds 2 to 12
     - 220 of 250 (50, 40, 31, 18, 27, 17, 11, 6, 6, 8, 4, 2 new)
     - none
   * - 1.1 (R9)
     - sign-off's draw and seeds 2 to 13
     - 226 of 250 (50, 41, 29, 19, 27, 20, 14, 6, 5, 8, 4, 1, 2 new)
     - none

On the 1.1 GDS, sign-off's draw and seeds 2 to 9 found the same numbers of new windows as on R8's (211 in all), while
on the 1.0 GDS the same seeds drew otherwise: the draw depends on the layout, so the equal counts hint that R9's 1.1
GDS matches R8's, but that was not compared. 24 windows of the 1.1 GDS and 30 of the 1.0 GDS were drawn by no seed.

