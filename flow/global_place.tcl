source flow/open.tcl
open_design 3_scan_swap.odb
read_flow_constraints

buffer_ports
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

save_design 4_global_place.odb
