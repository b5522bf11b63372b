Clock tree and routing
======================

Run R1 took the placed database of run P3 through the clock tree (``flow/cts.tcl``, ``flow/cts_repair.tcl``),
global routing and detailed routing. The pixel clock has 99 clock gates, 7,375 registers and lockup latches, and nine
SRAMs. Clock wires were estimated on M5 (``set_wire_rc -clock -layer M5``), because the platform's own clock wire
estimate is about 2.7 times M5's resistance. Clock figures below are from ``scripts/check_clock_tree.tcl``: the late
arrival of the rising edge at the slow corner, with the 5% derates and the port's driving cell, over every register
clock pin and SRAM clock pin of ``pix_clk``.

Clock tree
----------

The tree builder treats every clock gate as a macro sink. It builds one H-tree over the gates and another over the
ungated registers, then pads the faster branches with delay buffers from its own estimate of each gate's subtree. In
the first tree, three delay buffers (about 110 ps) stood in front of a qualify shadow gate with eight registers, whose
branch then set the insertion delay::

    delaybuf_16_pix_clk/Y (BUFx24_ASAP7_75t_SL)   43.7  176.1
    delaybuf_15_pix_clk/Y (BUFx24_ASAP7_75t_SL)   36.4  212.5
    clkbuf_leaf_7_pix_clk/Y (BUFx8_ASAP7_75t_SL)  43.2  255.7
    delaybuf_12_pix_clk/Y (BUFx24_ASAP7_75t_SL)   29.8  285.5
    u_qualify.g_vector[1].g_field[1].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)  30.8  316.3
    u_qualify.g_vector[1].width[6]$_DFF_P_/CLK    0.2  367.4

The SRAMs were first hung on the net feeding the nearest ungated leaf buffer, through a BUFx4 of their own. Their
clock pins have 25 fF, so they arrived 40 to 50 ps after the registers (354 to 368 ps).

Two changes closed the tree. Delay buffers whose registers all arrive more than 15 ps after the mean, and would still
arrive no more than 40 ps before it without the buffer, are removed in up to four rounds (12 removed). Each SRAM now
gets a BUFx12 beside its clock pin, fed from the ungated tree net within 80 um whose arrival plus about 48 ps (the
measured stage of that buffer and its wire) comes nearest the mean register arrival. Clock gates are moved to the
middle of their registers before the tree is built.

Two other changes were tried and made the insertion delay worse, so neither is in the flow. A BUFx24 beside the
``pix_clk`` pin removed the port's 40 to 58 ps, but the tree builder still put its root at the middle of the sinks and
the long wire moved to the new buffer (385 ps, skew 87 ps). Splitting every gate of more than 40 registers into copies
that share its enable made the gates' H-tree five levels deep (379 ps).

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion delay (ps)
     - Skew (ps)
     - SRAM arrivals (ps)
   * - First tree, SRAMs on the nearest leaf's feed
     - 368.0
     - 72.6
     - 354 to 368
   * - Root buffer at the pin
     - 385.2
     - 86.6
     - not kept
   * - Gates split into groups of 40
     - 379.1
     - 69.4
     - 366 to 379
   * - Delay buffers trimmed, SRAM feed chosen by arrival
     - 350.9
     - 50.6
     - 316 to 327
   * - After setup and hold repair (6_cts)
     - 349.2
     - 51.6
     - see the check's log

The figures above are with wires estimated from placement. The margin to the 350 ps limit is under 1 ps, so the
routed figure decides, and it is given in the table of runs.

Repair
------

After the tree, the constraints were read again with ``::clock_tree_built`` set, so that the port budgets count from
the mean register arrival. Setup went from -59.7 ps (425 endpoints, 10 ps margin) to +6.6 ps. Hold repair at a 15 ps
margin over both corners inserted 6,965 buffers (3.9% of the area), almost all on scan inputs, where ``QN`` drives the
next ``SI`` directly and clock skew across a chain's strips exceeds the fast corner's clock-to-output.

Global routing found no overflow. The most used layer is M2 at 36%::

    M2              556474        201417           36.20%             0 /  0 /  0
    M3              739114        221861           30.02%             0 /  0 /  0
    Total          3338410        579460           17.36%             0 /  0 /  0

With global-route parasitics, setup fell to -71.9 ps (581 endpoints) and was repaired to +1.2 ps, with 232 more hold
buffers. After the incremental reroute of the moved cells it read -32.1 ps (TNS -229.5 ps) and hold +5.5 ps, which is
where detailed routing started.

Detailed routing then ended with no violation. The ECO stage of that run started the router again on every net and
met about 707,000 violations in its first iteration, and was stopped. Run R2 (first-full-pass.rst) traces the cause.

Not checked
-----------

Slew on clock pins was not measured on the routed layout. The hold margin was not tuned, so the number of hold
buffers may be larger than needed.
