source flow/open.tcl
open_design 4_scan_stitch.odb
read_flow_constraints
estimate_parasitics -placement

# electrical repair before legalizing
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_design 5_detail_place.odb
