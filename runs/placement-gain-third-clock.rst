Placement with a third gain clock and four hue vectors
======================================================

Run P3 placed the RTL of commit 57da332 through detailed placement: gain in three clocks, linearize in seven, grade in six, ``HUE_VECTORS`` at 4. Run P2, on the RTL before the gain change, had left all twenty worst endpoints in the gain unit's product register and the matrix multipliers' exponent registers::

    u_gain.component[1].u_scale.product_q[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  788.46  895.54 -107.08 (VIOLATED)
    u_matrix.row[1].column[2].u_multiply.exponent_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  787.36  852.25  -64.89 (VIOLATED)

The gain's product tree and its carry-propagate add were in one clock. Its carry-save rows are now registered before the add, and the rounding has a clock of its own. The matrix exponent paths no longer fail in P3. Their RTL did not change between the two runs, and why they closed was not traced.

After the change the worst endpoint is the gain's rounded result, 20 ps short, and only 18 endpoints fail::

    worst slack max -20.4
    tns max -61.5
    worst slack min 6.2
    u_gain.component[0].u_scale.result[13]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  780.33  800.77  -20.44 (VIOLATED)
    u_matrix.row[2].u_second_sum.small_q[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  794.09  798.54   -4.46 (VIOLATED)
    u_reencode.u_port.g_sram[1].u_sram.u_macro/we_in (fakeram7_256x32)  766.75  767.08   -0.33 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Cells placed (taps included)
     - 72,331
     - 66,848
   * - Flip-flops
     - 7,791
     - 7,588
   * - Worst setup slack
     - -107.1 ps
     - -20.4 ps
   * - Total negative slack
     - -11,360 ps
     - -61.5 ps
   * - Worst hold slack (ideal clocks)
     - 6.7 ps
     - 6.2 ps
   * - Die
     - 248.4 x 99.36 um
     - 248.4 x 99.36 um
   * - Utilization at start
     - 53.7%
     - 52.0%

The worst slack is within 5% of the period (42 ps), which is the aim before the clock tree. The latency is 46 clocks.

Not checked: clocks are ideal, so insertion delay and skew are not in these figures. Slew above the 320 ps library limit remains on the D pins of some linearize alignment registers (up to 699 ps), which the repair after the clock tree must clear. The SRAMs' clock pins are not yet on the register tree.
