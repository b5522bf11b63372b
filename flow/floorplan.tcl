source flow/open.tcl
open_design 1_synth.odb

# synthesis buffers
remove_buffers

# area to place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx[[:digit:]])(_ASAP7_75t_[[:alpha:]]+)$} [$master getName] -> flop suffix]} {
    set twin [$db findMaster [dict get $scan_twins $flop]$suffix]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    incr flops
  }
}
set placed_area [expr {$cell_area + $scan_area + $macro_area}]

# outline
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "flip-flops to swap       %d" $flops]
puts $report [format "cell area                %.1f um2" $cell_area]
puts $report [format "scan twin extra area     %.1f um2" $scan_area]
puts $report [format "macro area               %.1f um2" $macro_area]
puts $report [format "core area at %.0f%%        %.1f um2" [expr {100 * $target_utilization}] [expr {$placed_area / $target_utilization}]]
puts $report [format "die                      %.3f x %.3f um" $die_width $die_height]
puts $report [format "core                     %.3f x %.3f um" $core_width $core_height]
puts $report [format "utilization at start     %.1f%%" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
close $report

save_design 2_1_floorplan.odb
