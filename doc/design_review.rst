Design review
=============

The plan was reviewed before design work began, against the requirements alone, by working concrete cases through it. Each row gives the case that failed, its severity, the change made to the plan, and the test or run that covers it. A second reading of the plan found three more faults in the ring and blanking rules (R11 to R13), which were settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write to copy 3 arrives there with hop count 0. Copies 4 to 11 also receive 0 and execute it, and a read returns the last copy's register.
     - high
     - The executing node forwards the frame with hop count 254, which no node executes or changes.
     - ``icc_chain_tb`` run ``r1_hop_count``: a write and read-back of each of three chained copies, a broadcast, and a frame that leaves the chain unspent.
   * - R2
     - A table reload with ``ring_in_valid`` always high cannot be split into frames, and a node that counts eight words loses alignment for good when its reset ends in mid-burst.
     - high
     - Frames are separated by at least one idle word, only a run of exactly eight words executes, and a node leaving reset waits for an idle word.
     - Bench run ``r2_framing``: frames of seven and nine words, and a ring reset released at every word of a burst.
   * - R3
     - A frame could not carry its own outcome, since the pixel domain decides after the frame has been forwarded, and a broadcast overwrote each copy's status.
     - high
     - Frames carry no status. Each node executes after the last word and keeps sticky refusal flags, read with ``FETCH``. Frames come every nine ring clocks and the handshake must finish within that spacing.
     - Bench run ``r3_reload``: a back-to-back reload at the nine-clock spacing with a status read-back and no ``BUSY`` refusal.
   * - R4
     - With ``pix_rst_n`` low, a frame loaded the request register and raised the request, and a reset during an unsynchronized acknowledge made a request execute twice.
     - high
     - The pixel reset state is synchronized into the ring domain, the node refuses work while it is set, and ``pix_rst_n`` lasts at least 40 ns.
     - Bench run ``r4_pixel_reset``, and run ``reset_min`` for the minimum length swept over a transfer.
   * - R5
     - Blanking counted from a line number, so a source that stopped in mid-frame never reached blanking, and a format change opened it in mid-picture.
     - medium
     - A table stage is in blanking once no valid pixel has reached it for ``BLANK_CLOCKS`` clocks, and any valid pixel ends it.
     - Bench run ``r5_blanking``: loads with no video, after a source stops, and a write refused in a horizontal gap.
   * - R6
     - A commit with no start of frame locked the shadow registers while the input stayed idle.
     - medium
     - A status bit shows a pending commit and ``CANCEL`` withdraws it.
     - Bench run ``r6_commit``: a commit, a cancel and an accepted write with no video, and a commit across back-to-back frames.
   * - R7
     - A scan chain that continues into the copy below, on a clock that arrives later there, fails hold by about 16 ps at the fast corner.
     - medium
     - Every chain ends in a lockup latch, transparent while its clock is low, before its ``scan_out``.
     - The scan flush simulation (tests/scan) through two stacked copies, with the lower copy's clocks 300 ps late. It passes on the placed netlist and on the routed netlists of runs R4 and R5, and a netlist with the lockup latches replaced by buffers fails it.
   * - R8
     - Abutted ring and scan links were budgeted twice, so two copies that each pass sign-off need 10 ns in a 9.7 ns window.
     - medium
     - The constraints split each link's period between its halves: ring outputs 6.0 ns and inputs 4.0 ns, scan outputs 4.0 ns and inputs 6.0 ns.
     - The port timing of each mode, and the link check (scripts/check_link.tcl), which adds the output half of one copy to the input half of the next. On the placed database the ring link missed hold by 109 ps, before any clock tree or hold repair. On the routed layouts of runs R4 and R5 every link passes in both modes at both corners, the ring link with at least 90 ps of hold to spare at FF and the scan links with over 4.5 ns of setup.
   * - R9
     - Straps on M5 and M6 with block pins on M8 and M9 left no layer joining M6 to M8, and power on M6 took the bus's only free horizontal layer over the macros.
     - medium
     - The grid is M1 and M2 rails, M5 straps, and M8 and M9 pins, with via stacks where M5 crosses M8. M6 carries no power.
     - The grid check in the placement flow, and the static drop of runs R4 and R5: 0.88% on each rail, against 3%.
   * - R10
     - Rounding the FP32 sum to binary16 in the one clock before the log-encode address register took about 28 FO4 of the 25 available.
     - low
     - The rounding takes two clocks.
     - The placed timing report at the slow corner.
   * - R11
     - A node whose ring reset ends as the first word of a frame arrives forwards the whole frame with its hop count unchanged, so the next node executes it.
     - high
     - After a ring reset a node forwards nothing until it has sampled an idle word, so a frame that started in the reset is dropped whole.
     - Bench run ``r2_framing`` and the control-path unit bench (``ring_reset_at_frame_start``).
   * - R12
     - A pixel reset that starts while a request is outstanding discards the write with no flag, and the host reads a clean status.
     - medium
     - A node that sees the pixel reset with a request outstanding abandons it and sets ``RESET``.
     - Bench run ``r4_pixel_reset`` and the control-path unit bench (``pixel_reset_abandons_request``).
   * - R13
     - A pixel reset that ends in a horizontal gap opens blanking at once, so table writes are accepted in the active picture until the next line.
     - medium
     - After a pixel reset a stage is outside blanking and needs ``BLANK_CLOCKS`` clocks without a valid pixel, and ``BLANK_CLOCKS`` resets to 65535.
     - Bench run ``r5_blanking`` and the table stages' unit benches.

Release 1.1
-----------

The output clamp of release 1.1 was reviewed the same way, against the requirements and the changed plan and interface document, before its RTL was written. The review worked reversed bounds, a commit at the frame edge, writes in and just after the pending window, pixel resets in mid-frame and during a write, and the path into the output register. The changes below were made in the specification, and the RTL was written from it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With L = 3000, H = 1000 and y = 500, a selection that tests y < L first gives 3000, not 1000. The text named the three choices but not their order.
     - medium
     - z = min(max(y, L), H), stated once, and as a selection: H when y > H or L > H, else L when y < L, else y.
     - Bench run ``clamp`` with ten bound pairs, reversed, equal and extreme ones among them. Model tests of both bounds and their neighbours. The faults ``reversed_ignored``, ``compare_lsb`` and ``low_off_by_one`` fail that run.
   * - C2
     - The general swap rule loads an active copy when the swap bit enters the stage that uses it, with a multiplexer for the swap pixel. The clamp loads one clock earlier and has no multiplexer, which the text did not say.
     - low
     - The general rule names its multiplexer, and the clamp is stated as the one exception.
     - Bench run ``clamp``: the old frame's last pixel and the new frame's first run back to back with the same data under ten bound pairs. The fault ``active_early`` fails it.
   * - C3
     - The interface called qualify the last unit with coefficients and named the staged load by a clock that can be read as one edge early.
     - low
     - Qualify is the last unit whose coefficients need no staged copy, and the staged load is named by its edge, the one that ends the pending window.
     - The 1.0 commit runs (``r6_commit``), unchanged and passing on 1.1, and the ``clamp`` run's writes around the window.
   * - C4
     - A clamp that decodes the address as the table port does (high byte only) also answers 0x0024, and the ORed responses then mix ``MATRIX[1][1]`` with a bound.
     - medium
     - The bounds decode all 16 address bits and answer exactly 0x0004 and 0x0005, and their response is zero in every other clock.
     - Bench run ``clamp``: writes to the neighbouring unmapped addresses answer ``ADDRESS``, and read-back returns 12 bits with the upper bits zero. The fault ``address_alias`` fails it.
   * - C5
     - The reset table named shadow and active copies only, so the staged copies, the new swap bits and the clamp's response had no stated reset.
     - low
     - The ``pix_rst_n`` row names them.
     - Bench run ``clamp``: a pixel reset with a commit armed, then read-back of 0 and 0xfff and codes 0 and 4095 unclamped. The faults ``active_high_reset`` and ``shadow_low_reset`` fail it. The four-state simulation on the patched RTL.
   * - C6
     - New registers on stage-gated leaves would miss writes with no video, and many new sinks on one ungated leaf would slow it where run R5 had 14 ps of insertion and 3.6 ps of hold to spare.
     - high
     - The new registers sit on ungated leaves of ``pix_clk``, at most eight on a leaf, and the plan records the exception to the clock-gating rule.
     - The ECO stage's leaf report, the clock tree check and sign-off's hold at FF on the ECO database, and the ``clamp`` run's writes and reads with no video.
   * - C7
     - The plan did not say whether the new registers join the scan chains, which would change the chain lengths of every copy.
     - medium
     - They were first left out of the chains. That fix is replaced by stitching them in (S1 to S4 below), because the block is full scan and the die's patterns are generated again for any functional change.
     - The scan flush on the ECO database, with the ECO stage's chain listing.
   * - C8
     - The cited slack figure had no report, included the clock insertion, and treated the comparators as if in series.
     - low
     - The report is committed, the data path is given without insertion (215 ps), and the comparisons are side by side.
     - runs/reports/r5-clamp-stage.txt, and sign-off's setup at SS on the ECO database.
   * - C9
     - "Behaves as release 1.0" is true of the video only. A ``READ`` of 0x0004 answers ``ADDRESS`` in 1.0 and ``OK`` in 1.1.
     - low
     - The sentence is limited to the video, and the read of 0x0004 is given as the way a host tells the releases apart.
     - Bench run ``clamp``, and the 1.0 runs, whose unmapped addresses avoid 0x0004 and 0x0005.
   * - C10
     - A swap bit in re-encode's stage 4 drives nothing, so the register count was one too high.
     - low
     - Three swap bits are counted. The registered L > H flag, added for timing, brings the count to 89.
     - The ECO's cone comparison, which lists 89 new registers.
   * - C11
     - The die's integration notes had nothing for 1.1: which views change, port timing, scan lengths and the register map.
     - medium
     - doc/integration.rst gains a section on 1.1.
     - The model and pin checks on the 1.1 views.
   * - C12
     - The frame-edge rule for a ``COMMIT`` rests on an internal clock, and a broadcast reaches the last copy of a column about 22 ring clocks after the first, so copies can swap a frame apart.
     - low
     - Not changed for 1.1, because the same holds for every coefficient since 1.0. The integration notes state it.
     - None beyond the ``clamp`` run's commits at the frame edge from the ports.
   * - C13
     - The plan said ``icc_config`` is not changed, but the ECO replaces the logic in front of its ``result``, ``result_data``, ``state`` and ``acknowledge`` registers.
     - low
     - Those registers are listed among the changed ones, and ``result_data`` keeps its crossing bound.
     - The ECO's cone comparison, and sign-off's crossings and equivalence checks on the ECO database.

Release 1.1: scan
-----------------

The stitching of the 89 new registers into the scan chains was reviewed before its script was written, on the changed plan and the released database of run R5 with the places that the ECO netlist stage gives the new registers. The review worked links across gated leaves in both directions, shift hold at FF on the new links, equivalence with ``scan_en`` and ``test_mode`` held at 0, the chain ends and the abutted link of stacked copies, the chain balance, the load on the released scan-enable nets, and the ECO's frozen table and goals. Links across gated leaves are ordinary ``pix_clk`` links in shift, because ``test_mode`` opens every gate, and equivalence is not disturbed, because the new ``SE`` pins select ``D`` with ``scan_en`` at 0. The new registers fall on chains 2, 3 and 4, which then spread by about 5%. The largest scan-enable net grows from 48 to 74 pins, about 130 ps of slew at SS against 320 ps. The row C7 above is replaced by the stitching rule.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 13 of the 54 insertion points the net into the released flip-flop's ``SI`` comes through 1.0's hold cells, which then serve the link into the first new register, and the link from the last new register into the released flip-flop starts with no delay. The ECO repair fixed hold to 0 ps only, and the database was not timed again after its delay cells were routed.
     - medium
     - The ECO repair takes new paths, the scan links among them, to 1.0's ECO margin of 5 ps at FF with ``scan_en`` and ``test_mode`` free. The ECO database is timed in both modes at both corners after its last routing.
     - Sign-off's ``slack`` in ``shift`` at FF on the ECO database, and the ECO's timing report (build/eco/flow/reports/final_timing.txt).
   * - S2
     - The rule did not exclude a chain's first flip-flop or a synchronizer's second stage, so a new register could become a chain's head or sit between the two stages of a synchronizer. Neither happens with the present places.
     - low
     - Chain heads and synchronizer stages are left out of the candidates, and the next nearest flip-flop is taken.
     - ``make check-layout`` on the ECO database (chain ends, lockup latches, no chain ending on a synchronizer's first stage) and sign-off's ``crossings``.
   * - S3
     - The ``SI`` nets that the rule moves also carry functional signals of released registers, and ten released scan-enable nets gain pins, so about 60 more released nets lose their wires than the plan counted.
     - low
     - The plan gives the changed-net figures with the stitching. Inserting whole segments at pure scan links would keep those wires but was not taken, since the nets_rerouted bound holds either way.
     - Sign-off's ``goals`` and ``frozen`` on the ECO database, and the ECO stage's list of changed nets.
   * - S4
     - The integration notes and row C7 still said the new registers are on no chain. Chains that become even in length no longer invert within a copy.
     - low
     - The integration notes give 1.1's length and polarity for each chain, taken from the ECO stage's chain listing.
     - ``make check-scan`` on the ECO database, which traces the chains of its netlist against that listing and flushes one copy and two stacked copies.

Release 1.1: closure after run R7
---------------------------------

Run R7's ECO database failed sign-off on one setup endpoint and on shorts under fixed clock wires, and its hold margin at FF was 0.3 ps. Each failure was traced on R7's and 1.0's databases before the scripts changed (runs/release-1-1-eco.rst, R7 and R8). Rows E1 to E4 change the ECO plan. Row E5 traces the thinnest hold paths of release run R9 and changes nothing in release 1.1; its fixes are open items for the next ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Setup -1.7 ps at SS in ``func`` from ``s_axis_tuser`` into ``u_config.swap_armed``. The AND3 in front of the register drove 13.4 fF in 1.0 already (14.2 fF in R7, 3.4 ps more). The loss came earlier on the path: the ECO netlist stage walks from an input port through its hold and port buffers to the net that new logic reads, but it counted the driver's pin as a load and stopped after the first buffer, so a new cell (``eco__129191_``) hung on the output of 1.0's hold cell ``hold9406`` (HB4xp67). That cell then drove 6.6 fF at 104 ps of slew, and its delay rose from 77 to 123 ps.
     - high
     - The walk counts loads only and reaches the port buffer's output, so the new cell reads ``net49`` behind ``input49`` (BUFx2). The flavor-swap stage (eco/swap.tcl) stays for any setup miss that remains after the repair.
     - The ECO stage's connections of ``net9403`` and ``net49`` on R5's database, and sign-off's ``slack`` at SS on R8's ECO database.
   * - E2
     - The repair's legalizer moved flavor-swapped new registers into sites under fixed clock wires after routing. The router checks each wire that it routes, but never one fixed shape against another, so its stages reported clean and only sign-off found six shorts and four spacing markers. The netlist stage also put 214 of its 1,609 new cells under a clock net's M1, V1 or M2 shape, and the routing rounds had to work round them.
     - high
     - One legalization procedure serves the netlist, repair and routing stages, each with its rule of which cells may move. While it runs, every clock net's M1, V1 and M2 shape is a placement blockage, and afterwards each movable cell is checked against them. Clock nets stay fixed; a cell with no site left stops the stage. Each routing stage ends with the router's checker on the four strips against the released database's markers, and a new short or a marker at a cell stops the flow before extraction.
     - The check stopped on R7's 3_route.odb (six shorts, three markers at ``u_reencode.swap[3]``). On R5's database the netlist stage put none of its 1,609 cells under a clock shape, and on R7's routed database the repair put none of its 64 moving cells there. R8's stage checks, and sign-off's ``routing`` and ``lvs`` on R8's ECO database.
   * - E3
     - Hold +0.3 ps at FF in ``func`` into ``u_qualify.rsp_data[13]``. The path is released (``g_vector[3].offset[13]`` through ``_085219_`` and ``_085220_``) and had +8.1 ps in 1.0. The ECO moved its clocks: the root wire from ``clock_port_buffer`` lost 4.4 fF of extracted capacitance where released neighbours were routed anew, so the gated launch branch arrives 5.2 ps earlier, and a new register on the capture leaf ``clkbuf_leaf_13_pix_clk_regs`` makes its clock 1.8 ps later and the hold time 0.7 ps longer.
     - low
     - Not changed. The repair takes new paths to 5 ps at FF (row S1) and gives a released endpoint a delay cell only when it fails, because each such cell changes a released net and its wires; 1.0 itself was released at +3.6 ps at FF.
     - Sign-off's ``slack`` at FF on R8's ECO database, and the ECO timing report.
   * - E4
     - The own checks of the ECO database never ran in R7: their sub-make passed the patched RTL as ``RTL_DIR``, which changed 1.0's synthesis key and began to rebuild 1.0.
     - medium
     - The four-state check takes its RTL as ``FOURSTATE_RTL``; ``RTL_DIR`` is never changed by a sub-make. ``make -n`` is run on the release checkout before the ECO's checks, and must list no 1.0 stage.
     - R8: every own check on both databases, after a ``make -n`` that listed no 1.0 stage.

   * - E5
     - Hold at FF in ``func`` of the two thinnest paths of runs R8 and R9, both released and both without a delay cell, traced on R9's ECO and 1.0 databases (runs/release-1-1-eco.rst, R9). ``u_linearize.u_port.g_sram[1].u_sram.u_macro/addr_in[6]`` fell from +7.26 to +0.06 ps: the launch clock (the request gate's branch behind ``clkbuf_0_pix_clk``) arrives 5.80 ps earlier, because the trunk ``pix_clk_trunk`` from ``clock_port_buffer`` lost 4.25 fF (20.96 to 16.71 fF) when the released net ``net7554``, which lost a load to the ECO and was routed anew, no longer ran beside it (7.6 fF of coupling); the data path is 1.96 ps faster and the SRAM's clock 0.56 ps earlier. ``u_grade.rsp_data[8]`` fell from +20.83 to +0.08 ps: its leaf ``clknet_leaf_29_pix_clk_regs`` gained eight new registers of ``u_reencode`` (9 to 17 sinks, 10.4 to 23.0 fF), so its clock comes 13.86 ps later with 46.9 instead of 15.0 ps of slew and a hold time 2.43 ps longer, while its launch comes 4.27 ps earlier.
     - low
     - Not changed in release 1.1. The repair gives a released endpoint a delay cell only when its hold slack is below 0 ps at the repair (here ``addr_in[5]`` of the same SRAM, now +25.64 ps), so released endpoints that the ECO brings to between 0 and 5 ps stay there, while new paths are taken to 5 ps. Open for the next ECO: the same 5 ps for a released endpoint whose slack the ECO lowers, and a limit on the load that new registers add to a leaf rather than only their number.
     - The hold traces of R9 (runs/reports/r9-hold-trace-1.0.txt and r9-hold-trace-1.1.txt, written by runs/reports/hold_trace.tcl), and sign-off's ``slack`` at FF on R9's ECO database.

Release 2.0: compact derivative
-------------------------------

The plan of the compact derivative (doc/plan.rst, Compact derivative) was reviewed before its first placement, on the plan, the flow's scripts and settings, the locked limits and the derivative's floorplanned database, by working strap positions, pin stacks, channels, taps, strips and densities through it. Row D1 was found while the plan was written, rows D2 to D6 by the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With 1.x's block-pin pitch of 10.8 um, copies stacked 90.72 um apart (8.4 pitches) put the second copy's M8 pins 4.32 um off the die's straps, so a die strap of one supply crosses a copy's strap of the other.
     - high
     - The block's M8 and M9 straps repeat at 10.08 um (``block_pin_pitch`` in flow/compact.tcl), nine pitches to a copy's height, and the die's grid for 2.0 takes that pitch.
     - ``make check-pins`` on the views of run R10: nine M8 and 22 M9 pairs on a 10.08 um pitch through the column height, two abstracts stacked. The strap positions are in doc/integration.rst, Release 2.0.
   * - D2
     - The placer's uniform density with the flow's padding is 0.85 on the derivative's floorplan (0.68 in 1.x), so the planned 0.80 would be raised to 0.85 with GPL-0302, as 1.x's 0.66 was raised to 0.68.
     - medium
     - The density is derived from the rows left beside the halos and the padding, and set at or above the uniform density after runs K1 (0.86) and K2 (0.92) were compared at placement and global routing.
     - Runs K1 and K2 (runs/compact.rst), with no GPL-0302 line in either placement log. The derivative places at 0.92.
   * - D3
     - doc/integration.rst gave the 1.x supply pitch of 10.8 um only. A die grid built from it at 10.8 um over a 2.0 copy shorts its second VSS strap (14.16 to 15.76 um) to the copy's second VDD strap (15.44 to 17.04 um), and two columns placed side by side at 226.8 um (22.5 pitches) sit half a pitch off one M9 grid.
     - medium
     - doc/integration.rst has a section for release 2.0 with the outline, the column pitch of 90.72 um, the strap pairs at 10.08 um with their first centers, and the rule that columns stand a whole number of 10.08 um pitches apart in x.
     - doc/integration.rst, Release 2.0, against the supply rows of run R10's pin table (``icc_pins.txt``): nine M8 and 22 M9 pairs at 10.08 um, first centers 4.16 and 6.16 um.
   * - D4
     - The plan gave the macro the whole 3% of static drop, although the die's grid and bumps add to it.
     - low
     - As in 1.x, the limit of 3% covers the path from the die's bumps to the cells, the macro's own drop is measured with the supply fed over its M9 straps, and the integration notes give the die's grid what the macro leaves.
     - Sign-off's drop in run R10, 0.86% of the 3%, and doc/integration.rst, Release 2.0, which leaves the die 2.14%.
   * - D5
     - The layout check compared each SRAM's pin edge only with SRAMs sharing its y range. The first two SRAMs of a group stand in opposite halves, so the 13 um channel was never measured, and any channel of 3.64 um or more passed.
     - low
     - The check measures the x gap between the first two SRAMs of each group, whatever their y, against 12 um.
     - ``make check-layout`` prints 13.00 um for every group on 1.0's database and on run R10's, and fails on a copy of K1's placed database with one SRAM moved 2 um into its channel (runs/reports/compact-channel-check.txt).
   * - D6
     - The plan's figures were wrong in places: 72,038 cells is the count with the synthesis buffers (69,515 without), the 86.4 um of rows fall into 17 scan strips counted from the die's edge, not 16, the tree and repair of 1.0 would add 6.2 points here (69.7%), and rows beside a macro get end caps as taps whatever their length.
     - low
     - The plan's text is corrected.
     - doc/plan.rst, Compact derivative, against the synthesis cell report and the stitcher's chain listing.
