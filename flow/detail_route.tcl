source flow/open.tcl
open_design 7_global_route.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -verbose 1
check_antennas

save_design 8_detail_route.odb
