First full pass to GDS and sign-off
===================================

Run R2 took the placed database of run P4 (RTL of commit 82e2ad2) through the clock tree, repair at the slow and fast
corners, global and detailed routing, fill and GDS, and then through the whole sign-off run and the project's own
checks. The flow scripts are those of commit f3c066c. The ECO stage is described at the end: the sign-off figures
below are of the routed database without it.

Clock tree
----------

The first tree of this run missed both clock limits (estimated from placement, slow corner)::

    latest         406.0 ps  u_log.u_port.g_sram[0].u_sram.u_macro/clk
    sram           401.8 ps  u_reencode.u_port.g_sram[1].u_sram.u_macro/clk
    registers      298.9 to 361.9 ps, mean 326.4 ps
    FAIL insertion 406.0 ps, limit 350.0 ps
    FAIL skew      107.1 ps, limit 80.0 ps

Two SRAMs had been fed from the new clock net of another SRAM, 78 and 79 um away, because the search for a feed
walked the flow's own SRAM buffers too. It now skips them. The latest registers sat below a clock gate whose branch
passed one of the tree builder's delay buffers (43.7 ps), which could not be removed because other gates on the same
buffer would then arrive too early. The trimming now moves single branches to a delay buffer's input instead of
removing the whole buffer, and removes a buffer only once it has no loads. A BUFx24 beside the ``pix_clk`` pin drives
the wire to the root, which took 7 ps off every sink::

    pix_clk (in)                              61.0  ->   4.9
    clock_port_buffer/Y (BUFx24_ASAP7_75t_SL)    -  ->  30.4
    clkbuf_0_pix_clk/Y (BUFx24_ASAP7_75t_SL)   101.7  ->  95.1

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion delay (ps)
     - Skew (ps)
     - Parasitics
   * - First tree
     - 406.0
     - 107.1
     - placement estimate
   * - SRAM feeds fixed, branches moved, port buffer
     - 344.9
     - 71.3
     - placement estimate
   * - Routed (``make check-clock-tree``)
     - 343.2
     - 77.9
     - extracted

Repair and routing
------------------

After the tree, setup repair at a 10 ps margin took 425 failing endpoints to +8.9 ps, and hold repair at a 15 ps
margin over both corners inserted 7,122 buffers, most of them on scan inputs. Global routing found no overflow (M2 at
36.6%, M3 at 30.4%). Repair on global-route parasitics added 352 buffers for setup and 462 for hold, and after the
incremental reroute the slow corner read -31.7 ps (TNS -329.6 ps) with hold at -6.3 ps.

Detailed routing took 42.6 minutes on 8 threads and ended with no violation after seven iterations
(16,782, 1,737, 941, 31, 9, 9, 0), with 343,985 um of wire and 717,213 vias. Extracted, the routed database times
as follows (``flow/report_timing.tcl``, each mode and corner in a session of its own):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - ``func``, slow
     - +3.2
     - +27.7
     - 0
   * - ``func``, fast
     - +266.5
     - -1.9
     - 2 (hold)
   * - ``shift``, slow
     - +266.8
     - +39.6
     - 0
   * - ``shift``, fast
     - +520.4
     - +6.9
     - 0

The two hold misses are scan inputs at the fast corner, one driven straight from the previous flip-flop's ``QN`` and
one through a hold buffer.

Sign-off
--------

``signoff run signoff/icc.toml`` on this database ended in SIGNOFF FAIL with 24 checks passed and four failed::

    FAIL  drc          rule/M6.W.2: 189 of 'Max. vertical width of M6 : 640nm'
                       rule/V7.M7.EN.1: 42 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    FAIL  slack        hold/func/FF: -0.001944 ns ... 2 of 15648 endpoints miss (same in shift)
    FAIL  clocks       slew/func/TT: 93.439 ps (at most 60), u_matrix.row[1].u_second_sum.total_r[8]$_DFF_P_/CLK;
                       48 of 7599 pins over (same in shift)
    FAIL  electrical   slew/func/SS: 9 pins over; worst
                       u_linearize.g_component[1].base_magnitude[2]$_SDFF_PP0_/D 0.5365 ns (at most 0.32)

The first markers of both DRC rules lie where an M5 strap crosses an M8 strap, on the supply via stacks, whose M6
and M7 pads appear to take the 1.6 um width of the M8 strap. The other markers were not read. The clock slew misses are the loads of three BUFx12 nets inside the gated subtrees of
``u_matrix.stage[6]`` and ``u_qualify.g_stage_gate[6]``, 12 to 22 registers each. The electrical misses are the nine
linearize D pins on the one tie-low net that synthesis left for 14 constant inputs, 41 fF of wire across the block.
Power on the bench's workload is 23.6 mW, the static drop passes, and the netlist, equivalence, RTL, crossings,
gate-level simulation, LVS, macros, grid and placement checks pass. The DRC deck ran on 50 of the die's 250 windows.

The own checks on the same database: the scan flush passes through copy A and through two stacked copies, the clock
tree passes (above), SLVT is 8.4% of the cells, the abutted link passes in both modes at both corners, the layout
check passes (58.2% utilization without fill), and the GDS holds the SRAMs, the vias and every port. The GDS and
layout checks first failed on the routed database for faults of their own (vias counted only in the top cell, fill
counted as logic, lockup latches compared by net), which were fixed.

ECO
---

The ECO stage (``flow/eco.tcl``) repairs on the routed database at both corners with extracted parasitics, lets only
new and resized cells move, takes the wires off the nets whose pins changed and routes again. All three attempts
failed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edits
     - Router
   * - Extraction in the ECO session
     - 18 hold buffers
     - 710,726 violations at 30% of the first iteration, stopped
   * - SPEF from a session of its own
     - 18 hold buffers
     - 557, 542 violations, then DRT-1231 on ``u_gain.coefficient[1].value[13]$_DFF_P_/SE``, about 40 minutes in
   * - Tie cells by load and a retry on DRT-1231
     - 14 tie cells, 19 hold buffers, 19 nets rewired
     - 560, 542 violations, then DRT-1231 on the same pin; the retry found no instance for the pin's name

OpenRCX rewrites the wires it extracts, so the SPEF is now written by ``flow/extract.tcl`` in a session of its own.
The retry had stripped the escapes from the reported pin name, which the database keeps; commit 935bb46 looks the
name up as reported. The retry has not yet run through the router.

Not checked
-----------

Clock slew was measured by the sign-off command only, at its corners. The hold margin of the repair after the tree
was not tuned, so the 7,122 hold buffers may be more than needed. The DRC deck saw a fifth of the die's windows.
