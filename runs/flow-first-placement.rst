First placement of the full RTL
===============================

The flow was run from synthesis through detailed placement on the full RTL with ``HUE_VECTORS`` at 6, at the slow
corner in func mode with scan flip-flops, clock gates, 5% derates and 25 ps of setup uncertainty. Clocks are still
ideal, so the figures carry no insertion delay or skew. The RTL changed between runs, so the figures below belong to
two snapshots of it taken about half an hour apart.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - First snapshot
     - Second snapshot
   * - Cells at synthesis, buffers and ties out
     - 69,360
     - 67,384
   * - Flip-flops
     - 7,506
     - 7,791
   * - Clock gates
     - 105
     - 106
   * - SLVT share at synthesis
     - 12.0%
     - 11.6%
   * - Die
     - 253.8 x 101.52 um
     - 248.4 x 99.36 um
   * - Utilization at start
     - 52.2%
     - 53.7%
   * - Cells placed, with buffers
     - 74,749
     - 72,331
   * - Worst setup slack, func
     - -52.7 ps
     - -107.1 ps
   * - Total negative slack, func
     - -5,414 ps
     - -11,360 ps
   * - Worst hold slack, func (ideal clocks)
     - 7.3 ps
     - 6.7 ps

The cell count is about a third over the planned 50,000 at six hue vectors, before the clock tree and repair.

Worst paths
-----------

Every one of the twenty worst endpoints of the second snapshot ends in the gain unit's product register or in a
matrix multiplier's exponent register::

    u_gain.component[1].u_scale.product_q[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  788.46  895.54 -107.08 (VIOLATED)
    u_gain.component[2].u_scale.product_q[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  793.75  897.26 -103.51 (VIOLATED)
    u_matrix.row[1].column[2].u_multiply.exponent_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  787.36  852.25  -64.89 (VIOLATED)

In the first snapshot the worst were the same gain registers and the linearize SRAM's ``we_in`` and ``ce_in``::

    u_gain.component[1].u_scale.product_q[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  788.80  841.49  -52.69 (VIOLATED)
    u_linearize.u_port.g_sram[1].u_sram.u_macro/we_in (fakeram7_256x32)  766.75  814.07  -47.32 (VIOLATED)

Both are for the RTL to shorten. The crossings are bounded as intended, with about 285 ps to spare on the request bus
into ``u_config``. Shift mode has 605.7 ps of setup slack and 36.4 ps of hold slack.

Not checked
-----------

Slew above the 320 ps library limit remains on the D pins of ``u_qualify.partial`` after ``repair_design`` (up to
763 ps), and its cause was not traced. The grid's via stacks and cut pitches have not been through DRC. The
fakeram pins are not yet on a clock tree, so nothing here says anything about hold at the SRAMs.
