# Settings of the compact derivative (release 2.0, sign-off configuration icc-compact), read after
# flow/settings.tcl by flow/variant.tcl. Only what differs from 1.x stands here; doc/plan.rst, "Compact derivative",
# gives the reason for each value.

# floorplan
# 5:2 on the 2.16 um step, 42 steps high: a die of 226.8 x 90.72 um and a core of 222.48 x 86.4 um. The synthesized
# 1.1 netlist, with its scan twins and the nine SRAMs, starts at about 63% of that core.
set die_width 226.8
set die_height 90.72
set target_utilization 0.63

# power grid
# The block's M8 and M9 supply pins repeat at 10.08 um, not 10.8 um: copies stacked in a column stand 90.72 um apart,
# nine pitches of 10.08 um but 8.4 of 10.8 um, so only this pitch keeps the die's M8 straps on the pins of every copy.
set block_pin_pitch 10.08

# placement
# The free area between the SRAMs holds 56% of cell area at the start, against 47% in 1.x, so the placer's target
# density rises in proportion from 0.66.
set place_density 0.80
