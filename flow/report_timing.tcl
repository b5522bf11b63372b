source flow/open.tcl
open_design $::env(TIMING_DB)
set mode $::env(TIMING_MODE)
read_constraints $mode
estimate_parasitics -placement
file mkdir $build_dir/reports

set prefix $build_dir/reports/[file rootname $::env(TIMING_DB)]_$mode
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $prefix.worst20.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $prefix.paths.txt
report_checks -path_delay min -group_path_count 5 -format end > $prefix.hold.txt
report_worst_slack -max -digits 1 > $prefix.summary.txt
report_tns -digits 1 >> $prefix.summary.txt
report_worst_slack -min -digits 1 >> $prefix.summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.summary.txt
