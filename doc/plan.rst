Input color corrector
=====================

The input color corrector (ICC) is a hard macro in ASAP7 that corrects the color of one UHD video stream at one pixel per clock. The pixel clock is the 4K120 raster rate, 4400 x 2250 x 120 = 1.188 GHz (841.75 ps). A video die carries 24 copies in two columns of twelve. Video enters each copy on its west edge and leaves on its east edge toward the crosspoint. A configuration ring on its own 100 MHz clock runs north to south through each column, and copies stacked in a column chain their ring and scan pins by abutment. The macro is one flat level, ``icc``.

The ports, the ring, the register map and everything else that is seen at the boundary are specified in the interface document (``interface.rst``). This document specifies the function of each unit bit for bit, the pipeline, the clocks and the physical plan. The Python model in ``model/`` implements the same definitions and is the reference for every test.

Pipeline
--------

Each pixel is three 12-bit codes, R, G and B. The units follow each other in the order below, each one module. The pipeline never stalls. Gaps in the input pass down the pipeline as empty slots.

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 8 50

   * - Unit
     - Module
     - SRAMs
     - Clocks
     - Stages
   * - Input
     - ``icc_input``
     -
     - 1
     - input register, which is the linearize SRAM address register
   * - Linearize
     - ``icc_linearize``
     - 3
     - 7
     - SRAM, read register, decode and product, alignment, sum, normalization, rounding
   * - Exposure and balance
     - ``icc_gain``
     -
     - 3
     - partial products, product, rounding
   * - Matrix
     - ``icc_matrix``
     -
     - 10
     - products (2), first sum (3), second sum (3), rounding to binary16 (2)
   * - Log encode
     - ``icc_log``
     - 3
     - 4
     - SRAM, read register, interpolation (2)
   * - Grade
     - ``icc_grade``
     -
     - 6
     - slope and offset (2), luma (2), saturation about luma (2)
   * - Qualify
     - ``icc_qualify``
     -
     - 10
     - order (1), hue divider (4), keys (2), offsets (3)
   * - Re-encode
     - ``icc_reencode``
     - 3
     - 5
     - SRAM, read register, interpolation (2), output register (with the clamp from release 1.1)

The latency is 46 clocks from the edge that accepts a pixel to the edge at which the receiver samples it, against the limit of 56. The plan's budget was 42. Linearize took two more clocks, grade one and gain one, because their fixed-point sum, saturation tree and product missed the period at synthesis or placement (runs/synthesis-timing.rst). 10 clocks of margin remain. A table stage's SRAM takes two of its clocks: the SRAM's own input register and the read register. The address register belongs to the unit before it, and a 2:1 multiplexer between that register and the SRAM pins lets the configuration bus reach the port in clocks with no valid pixel.

Each stage's data registers load only when a valid pixel enters them, and share one clock gate per stage. Valid, start-of-frame, end-of-line and swap bits run on the free clock and are reset.

Number formats
--------------

Binary16 has a sign, 5 exponent bits with bias 15 and 10 fraction bits. Its largest finite value is 65504 and its smallest subnormal 2^-24. FP32 has a sign, 8 exponent bits with bias 127 and 23 fraction bits. Codes are unsigned integers of the stated width.

The rules below hold in every unit.

* Every rounding is round to nearest, ties to even (RNE).
* Subnormal binary16 values are produced and read as such. No FP32 subnormal can arise (see Matrix).
* A result beyond the largest finite value saturates to it, with its sign: 65504 in binary16, 65535 for a 16-bit code, 4095 for a 12-bit code. A code result below 0 saturates to 0.
* No unit produces an infinity or a NaN. A binary16 operand from a table or a coefficient register whose exponent field is all ones is read as the largest finite value of its sign (0x7bff or 0xfbff), whatever its fraction.
* A result that is exactly zero, or that rounds to zero, is +0 (0x0000). A -0 operand is read as zero.

Rounding a real value v to binary16 follows "Low-precision conversions in C", 15.7, with saturation in place of overflow to infinity. A zero v gives +0. Otherwise, with e = floor(log2 abs(v)), limited below to -14, the quantum is 2^(e-10). The magnitude abs(v) is divided by the quantum and rounded to an integer n by RNE, and the result takes the sign of v. A carry that makes n equal to 2^11 moves into the exponent, so n becomes 2^10 and e grows by 1. A rounded magnitude above 65504 becomes 65504 with the sign of v. A zero n gives +0.

For an integer a and a shift k of at least 1, ``rne(a, k)`` is a / 2^k rounded to the nearest integer, ties to even. In two's complement it is q = a >> k (arithmetic, toward minus infinity) and r = a - q * 2^k, with q incremented when r > 2^(k-1), or when r = 2^(k-1) and q is odd. Every fixed-point unit below rounds with ``rne``.

Unit functions
--------------

Input
~~~~~

The input register takes ``s_axis_tdata``, ``tuser`` and ``tlast`` when ``s_axis_tvalid`` is high. It marks the pixel as the carrier of the swap when it has ``tuser`` set and a commit is armed.

Linearize
~~~~~~~~~

For each component with 12-bit code x, the SRAM address is x[11:4] and the interpolation weight is f = x[3:0]. The table word holds the binary16 base b in bits 15:0 and the binary16 slope s in bits 31:16. The result is

    y = round16(b + s * f / 16)

where the sum is exact and round16 rounds once to binary16. The exact sum is a multiple of 2^-28 and below 2^17 in magnitude, so it fits a signed fixed-point word with 28 fraction bits and 17 integer bits, and the unit adds in that word before it rounds.

Exposure and balance
~~~~~~~~~~~~~~~~~~~~

For each component, y = round16(x * g[c]), with x from linearize and g[c] the binary16 gain of the component. The product is exact before the one rounding.

Matrix
~~~~~~

For each output component r, with inputs x0, x1 and x2 (R, G and B) and coefficients m[r][k]:

    p0 = m[r][0] * x0,  p1 = m[r][1] * x1,  p2 = m[r][2] * x2
    s1 = fp32(p0 + p1)
    s  = fp32(s1 + p2)
    y[r] = round16(s)

A product of two binary16 values has at most 22 significant bits and lies between 2^-48 and 2^32 in magnitude, so every product is an exact FP32 value. Every product is a multiple of 2^-48, and so is every sum: a sum that needs rounding to 24 bits is at least 2^-24, and its quantum is at least 2^-47. No sum can therefore be an FP32 subnormal, and no sum can overflow FP32. fp32() rounds the exact sum to FP32 by RNE. An exact zero sum is +0. The summation order is fixed: p0 and p1 first, then p2. round16(s) is the rounding to binary16 defined above, applied to the FP32 value s.

Log encode
~~~~~~~~~~

The binary16 input x = {sign, exponent[4:0], fraction[9:0]} gives the SRAM address {sign, exponent, fraction[9:8]} and the weight t = fraction[7:0]. The table word holds an unsigned 16-bit base b in bits 15:0 and a signed 16-bit slope s in bits 31:16. The result is the 16-bit code

    y = clamp(b + rne(s * t, 8), 0, 65535)

Grade
~~~~~

The inputs are the 16-bit codes v[c]. The slopes k[c] and the saturation a are unsigned 12-bit values with 10 fraction bits, and the offsets o[c] are signed 12-bit values in units of 16 codes:

    u[c] = clamp(rne(v[c] * k[c], 10) + 16 * o[c], 0, 65535)
    Y    = rne(1076 * u[0] + 2777 * u[1] + 243 * u[2], 12)
    w[c] = clamp(Y + rne(a * (u[c] - Y), 10), 0, 65535)

The luma weights are the Rec.2020 coefficients 0.2627, 0.6780 and 0.0593 in units of 2^-12, chosen to sum to exactly 4096, so Y never exceeds 65535.

Qualify
~~~~~~~

Hue is hexagonal, in 1536 steps per turn (six sectors of 256), taken from the graded codes r, g and b (w[0], w[1], w[2]). The sector is fixed by the comparisons r >= g, g >= b and r >= b, which also resolve ties:

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 12 12 34

   * - Order
     - Sector
     - Max
     - Mid
     - Min
     - Hue H
   * - r >= g >= b
     - 0
     - r
     - g
     - b
     - q
   * - g > r >= b
     - 1
     - g
     - r
     - b
     - 511 - q
   * - g >= b > r
     - 2
     - g
     - b
     - r
     - 512 + q
   * - b > g > r
     - 3
     - b
     - g
     - r
     - 1023 - q
   * - b > r >= g
     - 4
     - b
     - r
     - g
     - 1024 + q
   * - r >= b > g
     - 5
     - r
     - b
     - g
     - 1535 - q

Here q = min(255, floor(256 * (mid - min) / (max - min))), the 8 quotient bits of a restoring divider. A grey pixel (max = min) has no hue, and every key is 0.

For vector i with center C[i] (11 bits), width W[i] (8 bits), softness S[i] (8 bits) and signed 8-bit offsets O[i][c]::

    d0     = abs(H - C[i])
    dist   = min(d0, abs(1536 - d0))
    key[i] = 0                                   if dist >= W[i] or the pixel is grey
             255 - min(255, (dist * S[i]) >> 2)  otherwise
    acc[c] = sum over i of key[i] * O[i][c]
    z[c]   = clamp(w[c] + rne(acc[c], 2), 0, 65535)

A center from 1536 to 2047 acts as the center 1536 below it.

Re-encode
~~~~~~~~~

The 16-bit code x gives the SRAM address x[15:8] and the weight t = x[7:0]. The table word holds an unsigned 16-bit base b in bits 15:0 and a signed 16-bit slope s in bits 31:16. The 12-bit output is

    y = clamp(rne(256 * b + s * t, 12), 0, 4095)

From release 1.1 on, with the bounds L = ``CLAMP_LOW`` and H = ``CLAMP_HIGH`` (12 bits each), the output code is

    z = min(max(y, L), H)

which gives H for every y when L > H. As a selection, z is H when y > H or L > H, else L when y < L, else y. At the reset values L = 0 and H = 4095, z = y for every y.

Coefficient swap
----------------

Every unit keeps each coefficient in a shadow register and an active register. The swap bit travels with the start-of-frame pixel that follows a commit. A coefficient that a unit uses in its stage k is copied from shadow to active when the swap bit enters stage k, and in that clock a multiplexer gives the swap pixel the shadow value, so the pixel with the swap bit and every later pixel see the new value in every stage, and every earlier pixel sees the old one.

The clamp bounds (release 1.1) are the one exception. They are used in re-encode's stage 5, the output register, which the swap bit enters four clocks after it leaves qualify. The commit stops being pending when the swap bit leaves qualify (interface document, Commit), so a shadow copy may change again before the swap bit reaches stage 5. Each bound therefore has a third, staged copy: it is loaded from the shadow copy at the edge at which the swap bit enters re-encode's stage 1, which ends the pending window, and the active copy is loaded from the staged copy at the edge at which the swap bit enters stage 4. The active copy then holds the new bounds in the clock in which the swap pixel goes through the clamp into the output register, while the pixel ahead of it has already been loaded with the old ones, so no selection between copies lies in the output path. A write accepted after the pending window reaches only the shadow copy. The staged copy is loaded from re-encode's input swap bit and the active copy from the swap bit of stage 3, so re-encode carries three swap bits. A pixel reset sets all three copies to the reset values and clears the swap bits, so a swap that is in re-encode when the reset comes is lost with its frame.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 26 22 18 18

   * - Clock
     - Source
     - Period
     - Uncertainty, setup
     - Uncertainty, hold
   * - ``pix_clk``
     - port, middle of the west edge
     - 841.75 ps (``func``), 10 ns (``shift``)
     - 25 ps
     - 10 ps
   * - ``ring_clk``
     - port, north edge
     - 10 ns
     - 300 ps
     - 10 ps
   * - ``ring_clk_out``
     - generated from ``ring_clk`` on its port, divide by 1
     - 10 ns
     - 300 ps
     - 10 ps

The two input clocks are asynchronous. Every path between them is a handshake crossing (below) and is bounded in the constraints by one pixel period, with no hold check.

Each domain has an active-low reset pin, synchronized by two flip-flops in its own domain (``icc_sync``). Registers reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset, and only control state is reset. The minimum length of each reset, what it clears and how the other domain sees it are given in the interface document (Resets). The pixel domain's synchronized reset is synchronized again into the ring domain, so that the ring node refuses work while the pixel domain is in reset.

The block has two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, both are 1 and both clocks run at 100 MHz. ``test_mode`` forces every clock gate open.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Scheme
   * - request
     - ring to pixel
     - two-flop synchronizer
   * - request operation, address and data
     - ring to pixel
     - held while the request is high
   * - acknowledge
     - pixel to ring
     - two-flop synchronizer
   * - result and result data
     - pixel to ring
     - held while the acknowledge is high
   * - pixel reset state
     - pixel to ring
     - two-flop synchronizer
   * - ``pix_rst_n``, ``ring_rst_n``
     - pin to own domain
     - two-flop reset synchronizer

The pixel side takes the request fields at least two pixel clocks after the request's first synchronizer stage samples it, and the ring node takes the result at least two ring clocks after the acknowledge is sampled. The fields have settled by then as long as each bus path is shorter than one pixel period, which the constraints bound.

Scan and clock gating
---------------------

The netlist is full scan, with eight chains. Chains 0 to 6 hold the pixel domain's flip-flops, balanced within 10% of each other, and chain 7 the ring domain's, so no chain changes clock inside the block. ASAP7's scan flip-flop (SDFH) has only an inverted output, so a chain inverts once per flip-flop and the flush pattern allows for it. Each chain continues into the same chain of the copy below, whose clock arrives at another time, so every chain ends in a lockup latch (DLLx1, transparent while its clock is low) before its ``scan_out``. That gives the next copy half a shift period of hold margin.

The scan ports stand in the RTL with their outputs tied low. The flow swaps each flip-flop for its scan twin before placement and stitches the chains by location after global placement. ``scan_en_out`` and ``test_mode_out`` are buffered copies of their inputs, so that a column shares them by abutment.

Clock gates are instantiated in the RTL through ``icc_clock_gate``, a wrapper of the kit's ICG cell with its test input on ``test_mode``. Each pipeline stage's data registers share one gate, enabled by the valid bit that enters the stage. Each unit's shadow and active coefficient banks have gates on their write and swap strobes, and each SRAM's chip enable is high only for a read or a write. The clamp bounds of release 1.1 are the exception: they load through enables on the free clock, so that the ECO adds no gated branch to the released tree.

Clock tree
----------

``pix_clk`` enters at the middle of the west edge. The tree is built by OpenROAD's tree builder from SLVT buffers (BUFx4, BUFx8 and BUFx12, with a BUFx24 root) and is routed on M4 to M7. Its wires are estimated as M5 while it is built, because the platform's default clock wire has about 2.7 times M5's resistance. A BUFx24 beside the pin drives the wire to the root at the middle of the sinks, so that the port's driver sees one buffer.

Each clock gate is moved to the middle of its registers before the tree is built, and the builder puts the gates on a tree of their own with a subtree below each. It pads short branches with delay buffers from its own estimates and overshoots on some. After the tree is built, a branch below a delay buffer (a buffer or clock gate with everything it drives) is moved to the buffer's input when all its registers arrive more than 15 ps after the mean register arrival and would still arrive no more than 40 ps before it, and a delay buffer left without loads is removed. Registers that a delay buffer drives directly stay on it, because one moved alone lengthens the net above and slows its edges.

The builder would put the SRAMs on a macro tree clocked well before the registers, so their clock pins are disconnected before the tree is built. Each SRAM then gets a BUFx12 beside its clock pin, fed from the ungated tree net within 80 um whose arrival plus about 48 ps (the stage of that buffer and its wire) comes nearest to the mean register arrival.

At the slow corner, with the 5% derates and the port's driving cell, the insertion delay of ``pix_clk`` must stay at or under 350 ps and its skew at or under 80 ps, over every register and SRAM clock pin. ``make check-clock-tree`` measures both on the extracted layout. The slew at every clock pin must stay at or under 60 ps at the typical corner, which the sign-off command measures.

Repair after the tree and after global routing works to 10 ps of setup margin and 10 ps of hold margin, on top of the uncertainty that the limits set. In run R3, with a 15 ps margin, the worst routed hold slack was 7.1 ps, and no endpoint estimated under 20 ps after the tree lost more than 12 ps by routing. A 10 ps margin can therefore leave a few endpoints a few picoseconds short, which the ECO stage repairs on the routed database. Hold repair alone may use the HB delay cells, which the platform's dont-use list otherwise bars with every weak cell, because one delay cell replaces a chain of two-input buffers.

``ring_clk`` enters on the north edge and clocks only the ring node and chain 7, so it gets a small tree of its own. ``ring_clk_out`` is ``ring_clk`` passed through to the south edge, and the next copy's ring inputs are timed against it.

Floorplan
---------

The outline is fixed at RTL freeze and stands in the flow settings as numbers, so that a netlist change cannot move it. It is derived from the synthesized netlist of the frozen RTL (run R4). The standard cells cover 8,292 um2, the scan twins add 552 um2 and the nine SRAMs (``fakeram7_256x32``, 8.36 by 42.0 um) 3,160 um2, which at 54% needs a core of 22,231 um2. The outline keeps 5:2 and a margin of 2.16 um on every side, and its height moves in steps of 2.16 um, which are whole rows and whole M4 tracks. The step nearest 54% is a die of 243.0 by 97.2 um (23,620 um2) with a core of 238.68 by 92.88 um (22,169 um2), which starts at 54.2%. The steps on either side start at 51.7% (99.36 um) and 56.7% (95.04 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - Linearize SRAMs
     - west group, starting 14 um inside the core so that the west pins keep a free band
   * - Log-encode SRAMs
     - middle group, about 50% of the width
   * - Re-encode SRAMs
     - east group, about 85% of the width
   * - Video inputs and outputs
     - west and east edges on M4, ``pix_clk`` at the middle of the west edge with a reset on each side
   * - Ring and scan inputs
     - north edge on M5
   * - Ring and scan outputs
     - south edge on M5, each at the x of its input

Each group stands south, north, south (or the reverse), so no two macros share an x range and the block stays one macro tall wherever a bus crosses it. The first macro of a group is mirrored (MY) and the other two are not, so the pin edges of the first two face a channel of 13 um, which holds the address, read and write registers and their hold buffers. Macros sit flush with the core edge, because a row shorter than 14 um beside a macro gets no tap. Every placement is made by a script that finds the macros and pins by query and derives coordinates from the core size.

Each ``m_axis`` bit sits at exactly the height of its ``s_axis`` bit, on a pitch of six M4 tracks (0.288 um), so copies placed side by side or in a column keep the bus straight. The macros block M1 to M4, so where the bus crosses one it runs on M6, which carries no power.

Power grid
----------

The grid has followpin rails on M1 and M2, vertical M5 straps 0.12 um wide at a pitch of 5.4 um over the logic and over the SRAMs' M4 supply pins, and the block's supply pins as horizontal M8 and vertical M9 straps, 1.6 um wide at a pitch of 10.8 um from an offset of 2.0 um. The die's M8 and M9 grid must use that pitch and offset, so that a copy's pins land under the die's straps. M5 meets M8 through via stacks where they cross, with cuts spread to the rule's spacing and at most eight rows, so that the stacks' M6 pads stay under the 640 nm width limit of M6. M6 carries no power and stays free for the bus over the macros. The static drop must stay under 3% of the supply on each rail, with 2.0 mW taken for each SRAM.

RTL freeze
----------

The RTL is frozen at commit 82e2ad2, whose last change registered the table stages' blanking comparison for placement timing. The outline is fixed with it at 243.0 by 97.2 um, and the sign-off limits hold the die area to that figure. A later RTL change needs a reason from a report, a review or a failing test.

After the freeze, the tie repair at placement showed 14 registers whose inputs are tied to zero, so they were removed from the RTL with the function unchanged. They were the three low bits of each aligned base in linearize, and in grade two Booth digit select bits that are never set and bit 28 of each carry row of the saturation products, whose sum stays below 2^28.

Release 1.1: output clamp
-------------------------

Release 1.1 adds the output clamp (Re-encode, and the interface document's register map) to the released layout of 1.0. The change is made as a functional ECO on the routed database of 1.0, not as a new implementation, so that every released cell, wire, pin and figure that the change does not need to touch stays as it was handed off.

Logic
~~~~~

The clamp sits in re-encode's last stage, between the stage-4 registers (quotient and tie) and the output register. In 1.0 that stage holds only the tie correction and the saturation to 12 bits. In run R5 its worst data path, from the launch register's clock pin to the output register, takes 215 ps at SS, with 540 ps of setup slack (runs/reports/r5-clamp-stage.txt). The clamp adds, per component, the comparisons y < L and y > H, side by side behind the saturation, and a three-way selection of L, H or y whose select drives 12 bits. L > H is compared on the staged copies and registered with the active copies, so it adds only an OR to the output path. The added depth is one 12-bit comparator, the select decode and the multiplexer, 8 to 11 gates or 250 to 350 ps at SS with the wire from the stage-4 registers to the output registers. That leaves about 200 ps, so the clamp needs no new pipeline stage and the latency stays 46 clocks. The configuration decode into the 24 shadow load enables is a new register-to-register path, timed with the rest at sign-off.

The new registers are the shadow, staged and active copies of both bounds (72 flip-flops), the registered L > H (1), the swap bits through re-encode's first three stages (3), and the clamp's response to the configuration bus, valid and 12 data bits (13), 89 in all. The bounds decode all 16 bits of the configuration bus address directly from ``icc_config``'s bus registers and answer exactly 0x0004 and 0x0005, in the clock after ``cfg_valid``, as the table port does. Their response valid and data are zero in every other clock, because the units' responses are ORed. The registers load through enables, not clock gates, so the change adds no gated branch to the clock tree. Each new flip-flop joins an ungated leaf net of ``pix_clk`` near it, with at most eight new sinks on a leaf, so that the leaf's delay and the released registers on it move by a few picoseconds. The ECO stage reports the leaves it used, and the clock tree check and sign-off's hold check at FF run on the ECO database. The RTL of ``icc_config`` is not changed, because it already refuses every write below 0x1000 while a commit is pending. The clamp's response joins re-encode's, however, and the OR in front of ``icc_config``'s ``result``, ``result_data``, ``state`` and ``acknowledge`` registers gains an input, so those registers are changed registers of the ECO. ``result_data`` keeps its crossing bound to the ring domain.

The new registers join the scan chains, because the block is full scan and the die's patterns are generated again for any functional change. Each new register is the same scan flip-flop as 1.0's scan swap gives its type (SDFHx1 for DFFHQNx1), with its ``SE`` on the scan-enable net of the released flip-flop it joins. It joins the pixel chain (0 to 6) whose flip-flop lies nearest to it after legalization, and goes into that chain just ahead of that flip-flop: the net that fed the flip-flop's ``SI`` now feeds the new register's ``SI``, and the new register's ``QN`` feeds the flip-flop's ``SI``. New registers that pick the same flip-flop follow one another in order of distance, the nearest last. No new register goes to the ring chain (7), ahead of a lockup latch or after the last flip-flop of a chain, so every chain keeps 1.0's ends, its single clock and its lockup latch before ``scan_out``, and 1.0's lockup rule needs no new latch. The links cross leaves as 1.0's links do, with ``test_mode`` holding every clock gate open in ``shift``, and their hold in ``shift`` is repaired at FF with the rest of the ECO's timing. The pixel chains stay within 10% of each other: with 89 new registers on 1,051 each, even all of them on one chain gives 1,140, 8.5% longer. The ECO stage writes the new chain order, which the scan flush uses on the ECO database, alone and as two stacked copies, and the integration notes give 1.1's chain lengths.

Implementation as an ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 RTL, bench, model, constraints and flow stay as they are, and ``make signoff`` still rebuilds 1.0 and its figures. The change lives in ``eco/``: patches of the RTL, the model, the bench and the design description, which ``make`` applies to a copy in the build folder, and the ECO stage, which works on the released routed database.

* The patched RTL is synthesized with the settings of 1.0 but one. The 1.0 mapping script of ABC built each of the clamp's comparisons as a ripple of ten MAJ cells, about 280 ps at SS, because it judges a stage against the whole period without clock insertion or wires, and the placed path then missed by 145 ps. The ECO netlist is mapped with ABC's delay script (the flow's ``ABC_AREA`` setting, whose script maps for delay) at a target of 420 ps, which leaves 21 MAJ cells in the changed cones and brought the placed miss to 56 ps before repair. Only the changed cones are taken from this netlist, so the setting reaches nothing else of the layout.
* Registers keep their names, so each register of the new netlist can be compared with its namesake in the 1.0 netlist. Yosys maps the whole flat design again after any change, so the structure of almost every cone differs, although its function does not (4,910 of 7,773 registers in this change). A register is therefore changed when its input cone reads a new register, or when its cone, back to registers, ports and SRAM outputs, gives another value than the 1.0 cone on any of 5,120 input vectors, drawn with a one at chances from 1/32 to 31/32 so that wide conditions are met. Every new register is changed too. Sign-off's equivalence check then proves the result against the new netlist, register by register.
* On the released database, the changed registers' data inputs are cut, and every cell left with no load is removed. The changed registers' cones of the new netlist are then copied in, connected at their edges to the released nets of the same registers, ports and SRAM pins. An input port's edge is the net behind its whole chain of hold and port buffers, where 1.0's own logic reads it, so that no new load hangs on a weak hold cell. So only the logic behind changed registers is replaced, and all else, including what such a cone shares with unchanged registers, stays in place.
* New cells are put at the mean of the cells they connect to and legalized into free sites with every released cell fixed. Every legalization of the ECO, here and in the later stages, keeps the moving cells out from under the clock nets' M1, V1 and M2 shapes, which stay fixed throughout: those shapes are placement blockages while it runs, and each moving cell is checked against them afterwards. Each new register joins the nearest ungated leaf of ``pix_clk`` that has taken fewer than eight.
* Only nets whose connections changed lose their wires, and with them the released nets whose M1, V1 or M2 shapes cross a new cell, which would block its pins. Every other routed net, clock nets and nets with a non-default rule included, is marked ``FIXED`` in the database itself. The detailed router then treats the design as incremental: it routes only the nets without wires, on global-routing guides given to those nets alone, never rips up a fixed net, and checks every rule, corner and end-of-line spacing among them, against the fixed wires. The fixed nets are compared with their state before routing and marked ``ROUTED`` again. The router's checker flags about 700 markers on the released layout that sign-off accepts, so only markers that the released layout lacks count. Where one remains, the non-clock nets beside it, fixed ones included, lose their wires and are routed again in a further round, and a new cell whose pin sits at a violation against a clock wire is legalized again with its own site kept out. The router never checks one fixed shape against another, so each routing stage ends with its checker on the whole database, in four strips, and a new short or a new marker at a cell stops the flow before extraction.
* Timing is then repaired on extracted parasitics. Only the new cells and the changed nets may change. Where the new sinks on a leaf make a released path miss hold, a delay cell goes in front of that endpoint. The repair may move only the cells that it adds or widens, so that no cell comes to sit under a fixed wire after routing. The nets that the repair changed are routed again the same way, the last setup misses at SS are closed by giving cells on the failing paths their SLVT twin, which has the same footprint and pins, and fill, the GDS and the picture follow. Released fill stays wherever no new cell took its sites.
* Why so: a new implementation would move every cell and wire and repeat 1.0's sign-off from nothing, and the die would have to take a new layout of every copy. The ECO keeps the ports, pins, pin order, outline and, except for the removed cells, the placement of 1.0, and its own sign-off proves that.

The ECO's own sign-off (``signoff/icc_clamp.toml``) holds the ports, pins, pin order, outline and placement of 1.0 frozen, and bounds the size of the change by goals derived from the synthesized change (build/eco/flow/reports/cones.txt). The patched netlist differs from 1.0 in 74 changed and 89 new registers, whose cones hold 1,520 cells, so the ECO adds 1,609 cells before repair. The bound on added cells is 1,770, which leaves 10% for the repair's buffers and delay cells. No released cell may move. The change without scan connects 2,354 nets anew, 743 of them released nets that lose their wires. Releasing the nets that cross the new cells' sites and routing again the nets beside each remaining violation can reroute as many again, so the bound on rerouted nets is three times the changed nets, 7,062, a tenth of the block's 73,041 nets. The scan links and scan-enable loads of the new registers add 67 changed nets (2,421 in all), which the bound still covers. The 440 released cells that the ECO removes are the 1.0 logic in front of the changed registers. Sign-off's frozen placement counts each removal, so they are listed by name in ``signoff/icc_clamp.frozen.toml``, which ``make eco-frozen`` writes from the ECO stage's report.


Compact derivative
------------------

The compact derivative ``icc-compact`` (release 2.0) is the block for the next video die, which carries the same 24 copies. It keeps the function of release 1.1 with its output clamp, its ports, clocks, modes, constraints and latency of 46 clocks, and moves to a smaller outline. It is not an ECO: the synthesized 1.1 netlist is placed and routed anew by the flow of 1.0, with the derivative's own settings file (``flow/compact.tcl``), which holds only what differs, in its own build folder (``build/compact``). Releases 1.0 and 1.1 stay as they are: their settings, scripts and stage keys do not change.

Netlist
~~~~~~~

The derivative's netlist is the synthesis of the patched 1.1 source (``make eco-source``, then ``make eco-synth``): the settings of 1.0, but mapped by ABC's delay script at 420 ps. This is the netlist from which the ECO of release 1.1 took its changed cones. With 1.0's mapping script, each of the clamp's 12-bit comparisons was a ripple of ten MAJ cells that missed the period by 145 ps after placement (Release 1.1, Implementation as an ECO), and the derivative has no other netlist to fall back on. Against 1.0's netlist the delay script and the clamp together cost 201 um2, 2.4% of the standard cells: 69,515 cells and 8,493.2 um2 without the synthesis buffers (72,038 cells with them, ``build/eco/flow/reports/1_synth_cells.txt``), against 63,712 cells and 8,291.9 um2.

Outline
~~~~~~~

The outline keeps 5:2 and the step of 2.16 um of 1.x, which is whole rows and whole M4 tracks, at 42 steps high: a die of 226.8 by 90.72 um (20,575.3 um2, 12.9% under 23,620 um2) and, with the margin of 2.16 um, a core of 222.48 by 86.4 um (19,222.3 um2). The floorplan stage's report (``build/compact/flow/reports/floorplan.txt``) gives the areas to place from the synthesized 1.1 netlist: 8,493.3 um2 of standard cells after the synthesis buffers are removed, 558.9 um2 more for the 7,666 scan twins, and 3,160.1 um2 for the nine SRAMs, 12,212.3 um2 in all, which starts at 63.5% of the core. From 1.0's netlist (8,292, 552 and 3,160 um2) the same core would start at 62.4%: the clamp and the delay mapping add 1.1 points. The next step up, 232.2 by 92.88 um (21,567 um2, core 227.88 by 88.56 um), would start at 60.5%. The utilization at start and after routing is measured by the project's layout check (``scripts/check_floorplan.tcl``, ``make compact-checks``), which holds the outline and a starting utilization within 1.5 points of 63%; run R10 measured 63.5% at the start and 68.4% routed (runs/compact.rst).

The rows left beside the SRAMs' halos, without taps and end caps, cover 14,203 um2, and the 9,052 um2 of standard cells and scan twins fill 63.7% of them (1.x: 51.7%). The placer counts each cell with the flow's padding of one site on either side, which gives a uniform density of 0.85 (1.x: 0.68). A target below that is raised to it with a warning (GPL-0302), as 1.x's setting of 0.66 was. The derivative places at 0.92. Against 0.86 (runs K1 and K2, runs/compact.rst), that put the cells of each cone closer together, with 7 ps more setup slack after global routing (+29.0 against +22.0 ps at SS) and 2% less wire, and neither run had any overflow.

Floorplan
~~~~~~~~~

The floorplan is derived for the 86.4 um core, not scaled from 1.x. Each choice and its reason:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Choice
     - Reason
   * - No two SRAMs share an x range. In each table stage's group of three, the SRAMs stand south, north, south (linearize, re-encode) or north, south, north (log encode), each flush with the core's south or north edge.
     - Two SRAMs of 42.0 um stacked in one column of the 86.4 um core would leave 2.4 um between them, less than two 2.0 um halos: no row of cells and its routing could use it, and every pin between them would be cut off. One SRAM a column leaves 44.4 um of rows above or below it. Each SRAM sits flush with the core edge, so those rows form one block.
   * - The groups lie in pipeline order from west to east (linearize, log encode, re-encode), their centers at 10%, 50% and 85% of the core width, with the linearize group 14 um from the west core edge: group left edges at x = 16.1, 94.3 and 172.2 um, spans of 38.08 um, gaps of 40.1 and 39.8 um between the groups and 14.3 um east of the last.
     - The data flows with the video: video enters on the west, each table stage's SRAMs follow the units that feed them, and the output registers sit by the east edge. In 1.0's placement (run R9, ``5_detail_place.odb``) the cells spread evenly along the width, 3.7 to 5.8% of the cell area in every 10 um outside the groups, so groups at the same fractions of the width leave each region the share of logic it held. The 14 um keep the west pins' band free of SRAMs.
   * - In each group, the first SRAM is mirrored (MY) and faces east, the other two face west; the first two face a channel of 13 um.
     - fakeram7_256x32 has all its pins on its west edge on M4. The channel holds each SRAM's address, write and read registers and their hold buffers, about five buffers an input ('closing: tool traps', asap7).
   * - Video inputs on the west edge, outputs on the east edge, on M4 at a pitch of six M4 tracks (0.288 um), each ``m_axis`` bit at the height of its ``s_axis`` bit; ``pix_clk`` at the middle of the west edge (45.372 um) with a reset on either side.
     - As in 1.x. The 42 west pins take 11.8 um of the 90.72 um edge, from 39.6 to 51.4 um, so the stack fits the new height with 39 um to spare on either side, and copies placed side by side keep the bus straight.
   * - Ring in and ring clock, scan inputs and the column's scan controls on the north edge, ring out, ring clock out and scan outputs on the south edge, all on M5, each output at the x of its input; each pixel chain's ``scan_in`` over the seventh of the width that its chain stitches.
     - Copies stacked in a column chain their ring and scan pins by abutment at the new height of 90.72 um; the x positions follow from the width alone, by the 1.x rule.
   * - The power grid of 1.x with one change: followpin rails on M1 and M2, M5 straps 0.12 um wide at 5.4 um, and the block's supply pins as M8 and M9 straps 1.6 um wide, VSS and VDD 0.4 um apart, whose pairs repeat at 10.08 um (1.x: 10.8 um) from the 2.0 um offset; M5 meets M8 through via stacks of at most eight rows.
     - Copies stacked in a column stand 90.72 um apart. That is nine pitches of 10.08 um but 8.4 pitches of 10.8 um, so at 10.8 um the M8 pins of the second copy in a column would sit 4.32 um off the die's straps, and a die strap would cross a copy's strap of the other supply. At 10.08 um the M8 straps keep one pitch through the column, and M9 takes the same pitch, so that the flow's one pitch setting serves both layers. Counted from the core's corner, the VSS straps stand at 2.0 um plus multiples of 10.08 um and the VDD straps 2.0 um above or east of them: nine M8 pairs and 22 M9 pairs. The die's grid for 2.0 therefore has a pitch of 10.08 um on M8 and M9, with its straps over the copies' straps. M6 stays free of power for the video bus over the SRAMs. The static drop must stay under 3% on each rail with 2.0 mW for each SRAM, which sign-off measures.
   * - Signals on M1 to M7 (clock M4 to M7), supply on M8 and M9, and scan chains stitched in strips of 5.4 um.
     - As in 1.x. Strips are counted from the die's south edge, so the core's 86.4 um of rows fall into 17 strips, 15 of 5.4 um, a southern one of 3.24 um and a northern one of 2.16 um.

Room for the clock tree and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1.0 started at 54.2% and routed at 59.6%. The tree, timing repair and 3,097 hold cells (315 um2) added 1,197 um2, which would be 6.2 points of this core (69.7%). In 1.0's routed database no scan link between two flip-flops on one clock leaf needed a hold cell, while 2,158 of the 4,459 links across leaves took 2,260 hold cells, 73% of all. The stitcher orders each strip by x alone, so a chain crosses from leaf to leaf at more than half of its steps.

The derivative therefore orders each strip's chain again once the tree is built (``flow/scan_order.tcl``, a second script of its tree stage). The flip-flops of a strip are put in groups by clock leaf, the groups follow each other in the order of their mean x along the strip's direction, and each group is in x order. A synchronizer's two stages stay together, and the first and last flip-flop of each chain keep their places. Each chain keeps its flip-flops, strips, ends and lockup latch, so the chain rules of 1.x hold, and the chain listing is written again in the new order. On the same placement, the links within one leaf rose from 3,230 to 5,420 of 7,658, and the hold repair after the tree inserted 2,014 hold cells (205 um2) in place of 2,827 (288 um2). After global routing 2,291 hold cells (234 um2) stood in place of 3,128 (319 um2), with the same setup slack within 0.3 ps (runs K2 and K3), and run R10 routed at 68.4% against the 69.7% above.
