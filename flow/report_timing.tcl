source flow/open.tcl
set corner slow
if {[info exists ::env(TIMING_CORNER)]} {
  set corner $::env(TIMING_CORNER)
}
open_design $::env(TIMING_DB) [list $corner [dict get $timing_corners $corner]]
set mode $::env(TIMING_MODE)
set block [ord::get_db_block]

# Clocks are propagated from the clock tree on, and the constraints then measure the port budgets from the mean
# arrival at the registers, so the parasitics come first.
set ::clock_tree_built [regexp {^([6-9]_|final)} $::env(TIMING_DB)]
set routed [is_routed]
# Extraction annotates nothing by itself, so its SPEF is read back.
if {$routed} {
  file mkdir $build_dir/tmp
  set spef $build_dir/tmp/[file rootname $::env(TIMING_DB)]_${mode}_$corner.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
}
read_constraints $mode
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
file mkdir $build_dir/reports

set prefix $build_dir/reports/[file rootname $::env(TIMING_DB)]_$mode
if {$corner ne "slow"} {
  append prefix _$corner
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $prefix.worst20.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $prefix.paths.txt
report_checks -path_delay min -group_path_count 5 -format end > $prefix.hold.txt
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $prefix.hold.txt
report_worst_slack -max -digits 1 > $prefix.summary.txt
report_tns -digits 1 >> $prefix.summary.txt
report_worst_slack -min -digits 1 >> $prefix.summary.txt
foreach {side label} {max setup min hold} {
  tee -quiet -variable text [list report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end]
  set summary [open $prefix.summary.txt a]
  puts $summary "failing $label endpoints [regexp -all {VIOLATED} $text]"
  close $summary
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.summary.txt
puts [exec cat $prefix.summary.txt]
