Unit timing at synthesis
========================

Each unit was synthesized alone with Yosys (Kogge-Stone adder map, ABC speed script) and timed in OpenSTA at the slow corner with LVT cells, 841.75 ps, 25 ps of uncertainty and 5% derate, before any placement. Wires and fanout add 80 to 150 ps after placement, so a stage that arrives later than about 650 ps here will not close.

Linearize
---------

The unit computed the exact sum ``b + s * f / 16`` in a 45-bit fixed-point word and rounded it in three clocks, as the plan budgeted. Every one of the three stages was long::

    decode, product and alignment    853 ps   (WNS -50.5 ps)
    signed sum and leading one       816 ps
    window shift and rounding        795 ps

The alignment shifts, the 45-bit sum and the leading-one search each take most of a stage at this width, so the arithmetic now takes five clocks: decode and product, alignment, sum, leading one with the window shift and sticky bit, and rounding. The unit's latency went from 5 to 7 clocks. Afterwards the worst path arrives at 747 ps (slack +54.5 ps), in the decode and 11 x 4 product stage. The unit bench passes at 7 clocks and fails with 25,798 errors when its model is set to 6.

Grade and qualify
-----------------

Grade arrived at 763 ps, from a Booth digit register with a fanout of 71 into a 17-row carry-save tree for the saturation. Qualify arrived at 786 ps with six vectors (846 ps with eight), from the hue register with a fanout of 90 through a 12-bit subtract and the distance multiplexer.

Grade gained one clock (5 to 6). The luma is now rounded in a stage of its own, the Booth selects are decoded when the coefficients swap, and the saturation tree is 9 rows instead of 17. Qualify kept its 10 clocks. The hue centers are reduced below 1536 and split into sector and fraction when the coefficients swap, so the distance needs two 8-bit subtracts instead of a 12-bit subtract and constant compares.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clocks
     - Cells
     - Flip-flops
     - Worst arrival
   * - grade, before
     - 5
     - 13,288
     - 892
     - 763 ps
   * - grade, after
     - 6
     - 11,805
     - 971
     - 716 ps
   * - qualify (6 vectors), before
     - 10
     - 15,628
     - 1,846
     - 786 ps
   * - qualify (6 vectors), after
     - 10
     - 15,458
     - 1,846
     - 725 ps

The three extra clocks bring the latency from the planned 42 to 45 clocks, within the limit of 56. ABC's speed script stops improving once every path is near its worst, so these arrivals cluster near 700 ps whatever the structure. Placed timing, not these figures, decides whether more is needed.
