source flow/open.tcl
open_design 6_cts.odb $timing_corners
set ::clock_tree_built 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_flow_constraints
set_propagated_clock [all_clocks]

# routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_report_file $build_dir/reports/7_congestion.rpt -verbose

# repair on routed estimates
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin
detailed_placement
global_route -end_incremental

# Nets that the repair made or moved are estimated until they are routed, and rerouted they read up to 40 ps worse
# on a broadcast valid's buffer tree. The setup repair runs once more on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
check_antennas

save_design 7_global_route.odb
