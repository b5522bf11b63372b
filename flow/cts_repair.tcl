source flow/open.tcl
open_design 6_1_clock_tree.odb $timing_corners

# Port budgets count from the mean clock arrival at the registers, which the constraints measure only once the tree
# exists, so the wires are estimated before they are read.
set ::clock_tree_built 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_flow_constraints
set_propagated_clock [all_clocks]
report_clock_skew -setup -digits 1

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_design 6_cts.odb
