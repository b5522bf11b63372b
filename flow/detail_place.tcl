source flow/open.tcl
open_design 4_scan_stitch.odb
read_flow_constraints

# tie cells
# Synthesis leaves one tie cell for all constant inputs, whose net would cross the block.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L

# electrical repair before legalizing
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_design 5_detail_place.odb
