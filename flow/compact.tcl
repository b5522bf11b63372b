# compact derivative icc-compact, read after flow/settings.tcl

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
# The uniform density with the flow's padding is 0.85 here, and a lower target is raised to it. At 0.92 the routed
# estimate had 7 ps more setup slack and 2% less wire than at 0.86, with no overflow at either (runs K1 and K2).
set place_density 0.92
