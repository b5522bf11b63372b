Integration
===========

The input color corrector (``icc``) is handed to chip integration as an ASAP7 hard macro. The video die places 24 copies in two columns of twelve. Video enters each copy on its west edge and leaves on its east edge toward the crosspoint. The configuration ring, its clock and the scan chains pass north to south through a column, from copy to copy by abutment. The function and the ports are specified in the plan and the interface specification. This document describes the views, the pins, and what the die must provide around the macro.

Views
-----

``make views`` writes the views into build/views from the final database, build/flow/final.odb. ``VIEWS_DB`` and ``VIEWS_DIR`` on make's command line choose another database or folder.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content and origin
   * - ``icc.gds``
     - Layout, a copy of the GDS that ``make final`` streams with KLayout from the final DEF and the kit's cell layouts. The kit has no layout for ``fakeram7_256x32``, so each of the nine SRAMs is an empty cell that needs the memory's own layout before tape-out.
   * - ``icc.lef``
     - Abstract written by OpenROAD's ``write_abstract_lef``, with its obstructions replaced as described under Pins.
   * - ``icc_ss.lib``, ``icc_tt.lib``, ``icc_ff.lib``
     - Timing models written by OpenSTA's ``write_timing_model`` at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C) and completed as described under Timing models. Each corner is written by a separate OpenROAD process that loads only that corner's libraries, because with several corners loaded every model took the slow corner's clock-to-output delay.
   * - ``icc.v``
     - Netlist without fill and tap cells.
   * - ``icc_ss.spef``, ``icc_tt.spef``, ``icc_ff.spef``
     - Parasitics from one OpenRCX extraction of the routed database. The kit has a single set of extraction rules, so the three files are the same.
   * - ``icc_func.sdc``, ``icc_shift.sdc``
     - Port constraints of the functional and the scan shift mode, in plain SDC.
   * - ``icc_latency.txt``
     - The commit and database checksum that the views come from, the latency, and the clock insertion delays at each corner.
   * - ``icc_pins.txt``
     - The center of every signal pin and the supply straps, from the database.
   * - ``icc_scan_chains.txt``
     - Each scan chain's flip-flops in shift order from ``scan_in`` to the lockup latch, one chain a line, as the flow stitched them. Every flip-flop is an SDFH, whose ``QN`` feeds the next ``SI``, so a chain inverts once for each flip-flop.

Pins
----

Signal pins are rectangles 0.024 um wide and 0.3 um deep at the edge, on M4 at the west and east edges and on M5 at the north and south edges. They stand on routing tracks, and neighboring pins of a group are one step of six tracks (0.288 um) apart. The table gives each group's place by rule, and ``icc_pins.txt`` lists every pin's center.

.. list-table::
   :header-rows: 1
   :widths: 36 7 7 8 42

   * - Pins
     - Dir
     - Edge
     - Layer
     - Position
   * - ``pix_clk``
     - in
     - west
     - M4
     - middle of the edge, on the nearest track
   * - ``pix_rst_n``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tdata[18]`` to ``s_axis_tdata[35]``
     - in
     - west
     - M4
     - above ``pix_clk`` in this order, one per step
   * - ``ring_rst_n``, ``s_axis_tlast``, ``s_axis_tdata[17]`` down to ``s_axis_tdata[0]``
     - in
     - west
     - M4
     - below ``pix_clk`` in this order, one per step
   * - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tdata[35:0]``
     - out
     - east
     - M4
     - at the height of the ``s_axis`` pin with the same suffix
   * - ``ring_clk``
     - in
     - north
     - M5
     - middle of the edge, on the nearest track
   * - ``scan_en``, ``test_mode``, ``scan_in[7]``
     - in
     - north
     - M5
     - west of ``ring_clk`` in this order, one per step
   * - ``ring_in_valid``, ``ring_in_data[0]`` to ``ring_in_data[7]``
     - in
     - north
     - M5
     - east of ``ring_clk`` in this order, one per step
   * - ``scan_in[0]`` to ``scan_in[6]``
     - in
     - north
     - M5
     - ``scan_in[c]`` over the middle of seventh c of the width, counted from the west, or 11 steps east of ``ring_clk`` where that middle falls among the ring pins
   * - ``ring_clk_out``, ``ring_out_valid``, ``ring_out_data[7:0]``, ``scan_en_out``, ``test_mode_out``, ``scan_out[7:0]``
     - out
     - south
     - M5
     - at the x of the northern pin that it follows
   * - ``VDD``, ``VSS``
     - inout
     -
     - M8, M9
     - straps, see Supplies

The abstract obstructs M1 to M7 over the whole outline except for a slot at each signal pin. The slot is one spacing wider than the pin on both sides and one track longer at its inner end, so that the die reaches the pin along its track from outside the edge and a wire that ends on the pin keeps the end-of-line spacing. ``make views`` stops if a slot holds any shape of another net. Above M7 the abstract holds only the supply pins.

Columns
-------

The copies of a column stand in the same orientation (R0), each with its south edge on the north edge of the copy below. A mirrored copy would have its pins on the wrong edges. Each southern pin lies on the northern pin that it follows in the copy below (``ring_out_data[3]`` on ``ring_in_data[3]``, ``scan_out[5]`` on ``scan_in[5]``, ``ring_clk_out`` on ``ring_clk``), on the same layer and at the same x, so the column needs no routing between copies. The die drives the northern pins of the first copy and receives the southern pins of the last. The macro's height is a whole number of supply strap pitches, so the M8 straps keep one pitch through the column.

``make check-pins`` reads the abstract and the netlist and checks the rules of this section and the last. Every port has one pin on its layer and edge, each ``m_axis`` pin lies within one M4 track of the height of its ``s_axis`` pin, each southern pin lies at the x of its northern pin, and ``pix_clk`` lies within one track of the middle of the west edge. Two abstracts are stacked, and every southern pin of the upper copy must meet its northern pin in the lower copy over its full width, an output on an input, with no other pins touching. The check also needs the supply straps on one pitch, the whole column height on that pitch, and no obstruction within one spacing of a signal pin.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Clock
     - Period
     - Relation
   * - ``pix_clk``
     - 841.75 ps (functional), 10 ns (scan shift)
     - clocks the video path, chains 0 to 6 and the pixel side of the configuration
   * - ``ring_clk``
     - 10 ns
     - asynchronous to ``pix_clk``, clocks the ring node and chain 7
   * - ``ring_clk_out``
     - that of ``ring_clk``
     - ``ring_clk`` after its path through the copy, drives the next copy's ``ring_clk``

The die's ``pix_clk`` tree reaches the 24 macro pins. Inside a copy the clock reaches the registers and SRAMs after the insertion delay that ``icc_latency.txt`` gives at each corner as a mean, an earliest and a latest arrival, from an ideal edge at the pin and without derates. The models carry a slightly wider range, from the earliest arrival of the early analysis to the latest of the late analysis, as the pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The die balances each copy as one sink whose latency is the mean insertion delay, so that the copies' registers are clocked together with the die's receivers and the crosspoint.

A copy's ring outputs and ``ring_clk_out`` are launched by the same clock, so the link to the next copy is source-synchronous and does not depend on the length of the column. The ring clock of the last copy lags that of the first by the sum of the forwarding delays, which the die allows for where it takes the ring back. The models give ``ring_clk_out`` a positive-unate arc from ``ring_clk``, so in a column of models the clock passes from copy to copy as through a buffer.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 52

   * - Reset
     - Domain
     - Minimum
     - Effect
   * - ``pix_rst_n``
     - ``pix_clk``
     - 40 ns
     - resets the pixel pipeline's control, the coefficients and the pixel side of the ring handshake, and keeps the tables
   * - ``ring_rst_n``
     - ``ring_clk``
     - 40 ns
     - resets the ring node only

Both resets are active low and asynchronous at the pin. Each is synchronized by two flip-flops in its own domain and then resets the registers synchronously, so its clock must run while it is asserted. The minimum lengths and the behavior at each edge of a reset are specified in the interface specification (Resets). No order is required between the two. At power-up the die asserts both for at least their minimum length with both clocks running, and releases them in either order. Each copy has its own reset pins, which the die may drive from shared nets.

Chaining
--------

Every copy forwards each ring word to the next. The copy at position k of a column, counted from 0 at the north, executes frames sent with hop count k, since each copy before it lowers the count by one, and hop count 255 reaches every copy. The die sends frames into the first copy and reads them back at the last, where a frame whose hop count is still below 254 reached no copy. The frame format and the commands are given in the interface specification (Configuration ring).

Chain c of each copy continues into chain c of the copy below, so a column has eight scan chains of twelve segments each. Chains 0 to 6 shift on ``pix_clk`` and chain 7 on ``ring_clk``, both at 100 MHz in the shift mode. Each chain ends in a lockup latch that is transparent while its clock is low, which gives the next copy half a shift period of hold margin. ``scan_en`` and ``test_mode`` pass through each copy buffered (``scan_en_out``, ``test_mode_out``), so the die drives them only at the first copy. The shift mode's constraints split the 10 ns of a link between the two copies, and ``make check-link`` times that link through two abutted copies.

Supplies
--------

``VDD`` and ``VSS`` are pins on straps 1.6 um wide, horizontal on M8 and vertical on M9, over the core. A VSS strap and a VDD strap 0.4 um apart form a pair, and the pairs repeat at a pitch of 10.8 um on both layers. The first VSS strap is centered 4.16 um and the first VDD strap 6.16 um from the macro's origin, in x on M9 and in y on M8. The die's M8 and M9 grid must use that pitch with its straps over the macro's, so that the die's straps land on the pins of every copy.

The static drop may be at most 3% of the supply on each rail, from the die's bumps to the macro's cells, with 2.0 mW taken for each SRAM. The drops of the die's grid and the macro add, so the die's grid gets what the macro leaves. Sign-off measures the macro's own drop with the supply fed over its M9 straps, at the power of the testbench's workload. In run R5 that was 0.88% on each rail at 23.6 mW (TT), which leaves 2.12% for the die's grid and bumps. The SRAM power, and the macro's power with it, is an estimate, and the models carry no power.

Latency
-------

A pixel accepted on ``s_axis`` leaves on ``m_axis`` a fixed number of ``pix_clk`` cycles later, the same for every format, gap pattern, coefficient and table, as the interface specification (Video) defines. ``icc_latency.txt`` states the number as the netlist gives it, which is the fewest registers on a path from each ``s_axis`` port to its ``m_axis`` port, with an SRAM counted as one. ``make views`` stops unless every video path has the same count.

The 24 inputs stay aligned at the crosspoint when every input reaches its copy on the same ``pix_clk`` edge, when the die's tree clocks every copy with its insertion delay allowed for, and when every ``m_axis`` route to the crosspoint meets the output budget. Every copy then delivers its pixel on the same edge.

Timing models
-------------

The models are written with the functional mode's constraints and without a driving cell on the inputs, since the writer would count the driving cell into every arc. The delay arcs (insertion, clock-to-output and ``ring_clk_out``) are written without derates, and the die's own derates scale them. The input setup and hold values are check values, which a die's ``-cell_delay`` derates do not touch, so they carry the macro's derates of the sign-off constraints (5% on cells and nets, 10% on the SRAM): setup with late data and early clock, hold with early data and late clock. A model holds the following for each kind of port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Content
   * - ``pix_clk``, ``ring_clk``
     - capacitance, and the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
   * - data inputs
     - ``setup_rising`` and ``hold_rising`` checks against the clock pin, scalar values for an ideal edge at the input, with the macro's derates
   * - ``pix_rst_n``, ``ring_rst_n``
     - a setup check only, with the macro's derates, since each enters a synchronizer and the constraints bound it with ``set_max_delay -ignore_clock_latency`` and no hold
   * - clocked outputs
     - a late and an early arc from the clock pin (``rising_edge``, or ``falling_edge`` for the lockup latches at ``scan_out``), with delay and transition tables against the total load on the pin
   * - ``ring_clk_out``
     - a late and an early ``combinational`` positive-unate arc from ``ring_clk``
   * - ``scan_en``, ``test_mode``, ``scan_en_out``, ``test_mode_out``
     - capacitance only, since they are held constant in the functional mode

The model writer gives each output only its late clock-to-output delay, which a die would also use for hold. Every clocked arc therefore has a copy whose delays are lower by the difference between the early and the late arrival (up to 19.7 ps at SS, 13.6 ps at TT and 10.3 ps at FF in run R5). The copy differs from the late arc only by ``sdf_cond : "early"``, because OpenSTA merges two arcs of the same pins, type and conditions into the first one's tables. OpenSTA keeps both arcs and takes the early one for hold and the late one for setup. A timer that ignores an arc with an ``sdf_cond`` and no ``when``, or merges it with the other arc, reads hold at the die's receivers optimistic by up to that difference, so the die team must confirm how its timer treats such a pair.

The writer also takes each output's slew from its driving cell at a lumped load, which misses the resistance of the port's wire and came out up to 11 ps low on the longest video nets of run R3. The transition tables are measured again on the netlist at every load of the table. The writer subtracts the capturing register's clock latency from the resets' setup values, although their bound ignores clock latency, so these values are written again from the netlist. The writer also sets the derates aside, so every input check is then moved by the port's slack without derates less its slack with them, measured on the netlist for each edge of the input and each capturing clock. On 1.0's database that moved setup by up to 30.2 ps and hold by up to 28.5 ps at SS (22.4 and 21.2 ps at TT, 18.2 and 17.3 ps at FF), the most at ``s_axis_tvalid`` for setup and ``s_axis_tlast`` for hold.

The setup and hold values do not depend on the input slew, and the insertion and clock-to-output delays assume an ideal edge at the clock pin. A slow edge from the die adds delay inside the macro that the models do not show. The SRAM has only a typical model, which serves every corner, so any timing through it inside the macro is an estimate. Each model's library comment says so. No port arc passes through an SRAM.

``make check-models`` compares every port of each model with timing of the full netlist on the extracted parasitics at the model's corner. Input setup and hold, output early and late arrival, and output slew at the largest and the smallest value are compared for the rising and the falling edge of every port, with both sides constrained alike by the functional constraints, derates included, as sign-off times the netlist. On the model side the derates scale the delay arcs and leave the check arcs. Every difference must stay within 10 ps, and a figure that one side has and the other lacks fails. The check also requires the early and late arcs, the setup and hold checks, the clock pins' capacitance and insertion arcs, and the estimate note.

Port constraints
----------------

``icc_func.sdc`` and ``icc_shift.sdc`` are the sign-off constraints with every variable, expression and procedure call of the source replaced by its value, so that they read without the project's scripts. Where the source measures a port delay from the mean clock arrival at the registers, the written file names the clock pin of the register nearest that mean at every corner with ``-reference_pin``. Its header names that register and gives the mean arrival at each corner, which turns a budget into a delay from the macro's clock pin. ``make views`` reads each written file back on the netlist in a plain OpenSTA and stops unless it gives the same constraints as the source. ``set_units`` fixes picoseconds and femtofarads.

Release 1.1
-----------

Release 1.1 adds the output clamp (interface specification, Register map and Video) as an ECO on the routed layout
of 1.0. ``make eco-views`` writes its views into build/eco/views from build/eco/flow/final.odb, with the same files
and checks as above. For the die the following changes and stays.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.1 against 1.0
   * - Ports, pins, pin order, outline, supply straps
     - unchanged, held by the ECO's sign-off (frozen ``ports``, ``pins``, ``pin_order`` and ``outline``), so the
       abstract's pins and the column and stacking rules above stand
   * - Placement
     - every released cell keeps its place. 440 cells of the logic in front of the changed registers are removed and
       new cells sit in former fill sites
   * - Netlist, GDS, parasitics
     - changed: the clamp and its registers, the new logic in front of ``m_axis_tdata`` and of ``icc_config``'s
       result, and the nets that were routed again
   * - Timing models
     - written again from the ECO database. ``m_axis_tdata`` keeps its registers and their clock branch, so its
       clock-to-output moves only with the routing of its nets. In run R12, with the scripts of 97fac90, the input
       checks moved by up to 34.6 ps (setup, ``s_axis_tvalid``) and 28.3 ps (hold, ``s_axis_tlast``) at SS for the
       derates, and ``make check-models`` passed at SS, TT and FF with both sides timed with them, the worst
       differences 1.4 ps in arrival, 0.2 ps in required time and 0.5 ps in slew
   * - Latency and throughput
     - 46 clocks and one pixel per clock, as before
   * - Margins inside the macro
     - setup +4.6 ps at SS and hold +0.06 ps at FF (1.0: +9.0 and +3.6 ps), runs R8 and R9. The two thinnest hold
       paths (+0.06 and +0.08 ps) end at released endpoints, an SRAM address pin and a register read-back flip-flop,
       which lost their 1.0 margin to a clock trunk that a rerouted neighbour no longer loads and to new registers on
       a clock leaf (doc/design_review.rst, E5). A flat timing of the die on the
       macro's netlist and parasitics can read hold inside it a few ps worse than the macro alone; the timing models
       carry the port arcs only
   * - Register map
     - ``CLAMP_LOW`` (0x0004) and ``CLAMP_HIGH`` (0x0005) exist. At their reset values the video equals that of 1.0.
       A ``READ`` of 0x0004 answers ``ADDRESS`` in 1.0 and ``OK`` in 1.1, which tells a host the release
   * - Scan
     - the 89 new registers are scan flip-flops on pixel chains 2, 3 and 4, each just ahead of the released
       flip-flop nearest to it. Those chains grow from 1,051 to 1,052, 1,092 and 1,098 flip-flops (runs R8 and R9), so their lengths
       become even and a copy no longer inverts them. Chains 0, 1, 5, 6 and 7, every chain's first flip-flop, lockup
       latch, ``scan_in`` and ``scan_out``, and the stacking rules stay as in 1.0. ``icc_scan_chains.txt`` of the 1.1
       views gives the new order, from which the die's patterns are generated again
   * - Commit
     - unchanged, as for every coefficient since 1.0: a broadcast ``COMMIT`` reaches the last copy of a column about
       22 ring clocks after the first, so copies that share a start of frame can take new coefficients one frame
       apart unless the host commits in vertical blanking

What was run
------------

The views and checks of 1.0 ran on its routed database (243.0 by 97.2 um) as run R12 rebuilt it from a clean clone of
9ce8ede: its GDS equals that of R9, the release run of 1.1, with the dates at zero, and so the layout of R5. They ran
with the scripts of commit 97fac90, whose models carry the sign-off derates in their input checks
(runs/models-derates.rst).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Result
   * - ``make views``
     - All views written in 16 minutes with 4 threads, with other runs beside it. Both constraint files read back equal to their source. Every video path holds 46 registers. The input checks moved by up to 30.2 ps (setup) and 28.5 ps (hold) at SS for the derates.
   * - ``make check-models``
     - PASS at SS, TT and FF, 1,128 figures a corner, both sides timed with the derates. The worst differences were 1.4 ps in arrival, 0.2 ps in required time and 0.5 ps in slew. The same check failed on the models that 9ce8ede wrote from the same database, whose input checks had no derates, with 664 problems, all required times at data inputs, up to 30.2 ps at SS.
   * - ``make check-pins``
     - PASS. The 39 video pairs are at equal heights, the 20 southern pins meet their twins in a stacked copy, ``pix_clk`` is 0.012 um from the middle of the west edge, and the M8 and M9 straps keep a 10.8 um pitch through a column.

Each check was also seen to fail once on a doctored input, made from scratch copies of the views: a model with one delay table raised by 11 ps, an abstract with moved pins and an obstruction over a pin, a constraint writer that rounded its numbers, and an abstract slot widened into the core.

Not run: timing of a column of models at the die, the models in any timer other than OpenSTA, the abstract in a die-level router, a comparison of the GDS with the abstract, and shift-mode timing models, which are not written.

Release 2.0
-----------

Release 2.0 is the compact derivative ``icc-compact``, for the next video die with the same 24 copies. It has the function, ports, clocks, modes, constraints and latency of release 1.1, and is placed and routed anew on a smaller outline (doc/plan.rst, Compact derivative). ``make compact-views`` writes its views into build/compact/views from build/compact/flow/final.odb, with the same files and checks as above. Each text view starts with the line ``release 2.0, icc-compact, compact derivative of 1.1 on a 226.8 x 90.72 um outline``, as a comment in the file's own syntax, and ``icc_release.txt`` gives the same line with the MD5 of every view. The GDS has no room for such a line, so ``icc_release.txt`` also gives its MD5 with the dates of its records at zero (``scripts/gds_checksum.py``), which equals its plain MD5, since the GDS of 2.0 is written with zero dates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.0 against 1.x
   * - Outline
     - 226.8 by 90.72 um (20,575.3 um2), against 243.0 by 97.2 um (23,620 um2). The core keeps the margin of 2.16 um.
   * - Column pitch
     - Copies of a column stand 90.72 um apart, south edge on north edge, in R0, as in 1.x. A column of twelve is 1,088.64 um tall, against 1,166.4 um.
   * - Pins
     - The same layers, edges, pitch of 0.288 um and rules as in 1.x, at the new size. ``pix_clk`` is at y = 45.372 um (1.x: 48.588 um) with ``pix_rst_n`` above and ``ring_rst_n`` below, and the video pins run from 39.612 um (``s_axis_tdata[0]``, ``m_axis_tdata[0]``) to 51.420 um (``s_axis_tdata[35]``) on both edges. The ring's and the column's controls sit round ``ring_clk`` at x = 113.388 um (1.x: 121.5 um), and ``scan_in[0]`` to ``scan_in[6]`` at 16.188, 48.588, 80.988, 116.556, 145.788, 178.188 and 210.588 um, each southern pin at the x of its northern pin. ``icc_pins.txt`` gives every pin.
   * - Supply grid
     - The M8 and M9 strap pairs repeat at 10.08 um (1.x: 10.8 um), so that a column's height of 90.72 um is nine pitches and the M8 straps keep one pitch through the column. The first VSS strap is centered 4.16 um and the first VDD strap 6.16 um from the macro's origin, as in 1.x: nine pairs on M8 and 22 on M9. The die's M8 and M9 grid for 2.0 must have that pitch with its straps over the copies' straps, and the two columns must stand a whole number of 10.08 um pitches apart in x (226.8 um is 22.5 pitches, so two columns side by side need a gap of 5.04 um, or of that plus whole pitches, between them).
   * - Placement and routing
     - new. The SRAM groups, pins and grid follow the rules of 1.x at the new size, and the scan chains are ordered by clock leaf within each strip after the tree (doc/plan.rst, Compact derivative), so the chain order differs from 1.1's
   * - Netlist, GDS, parasitics, timing models
     - new, from the derivative's routed database. The GDS has zero dates in its library and cell records, so its MD5 is the same from run to run
   * - Latency and throughput
     - 46 clocks and one pixel per clock, as in 1.1
   * - Register map, commit and resets
     - as in 1.1
   * - Margins inside the macro
     - setup +22.6 ps at SS and hold +5.7 ps at FF on the flow's reports of runs R10 and R11 (1.1: +4.6 and +0.06 ps). A flat timing of the die on the macro's netlist and parasitics can read hold inside it a few ps worse than the macro alone
   * - Scan
     - eight chains as in 1.x, chains 0 to 6 of 1,063 or 1,064 flip-flops on ``pix_clk`` and chain 7 of 220 on ``ring_clk``, each ending in its lockup latch. ``icc_scan_chains.txt`` of the 2.0 views gives the order, from which the die's patterns are generated
   * - Static drop
     - the limit of 3% covers the path from the die's bumps to the cells, as in 1.x. Sign-off measured the macro's own drop in runs R10 and R11 at 0.86% (VDD) and 0.85% (VSS) at 23.5 mW (TT), which leaves 2.14% for the die's grid and bumps

The views and checks of 2.0 ran on the routed database of run R11, the release run (runs/compact.rst), with the scripts of commit 97fac90, in run R13 (runs/models-derates.rst). The input checks moved by up to 26.0 ps (setup) and 23.5 ps (hold) at SS for the derates. ``make check-models`` passed at SS, TT and FF, 1,128 figures a corner, both sides timed with the derates, the worst differences 1.7 ps in arrival, 0.2 ps in required time and 0.5 ps in slew. ``make check-pins`` passed: the 39 video pairs at equal heights, the 20 southern pins meeting their twins in a stacked copy, ``pix_clk`` 0.012 um from the middle of the west edge, and the M8 and M9 straps on a 10.08 um pitch through a column. ``make check-link`` passed in both modes at SS and FF, with 98.7 ps of ring hold at FF. The same things as for 1.x were not run: timing of a column of models at the die, the abstract in a die-level router, and shift-mode timing models.
