source flow/open.tcl
open_design 4_swap.odb
set block [ord::get_db_block]
set db [ord::get_db]

# sites that new cells took, row by row
set taken {}
set channel [open $build_dir/3_added.txt]
set added [split [string trim [read $channel]] \n]
close $channel
file copy -force $build_dir/3_added.txt $build_dir/added_cells.txt
foreach name $added {
  set box [[$block findInst $name] getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# released fill wherever no new cell took its sites, then new fill in the gaps
set kept 0
set dropped 0
set channel [open $build_dir/released_fill.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name master x y orient
  set cell [$db findMaster $master]
  set right [expr {$x + [$cell getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  } else {
    incr dropped
  }
}
close $channel
puts "eco: $kept released fill cells kept, $dropped replaced"
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement -verbose

save_design final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_L] $build_dir/final.v

# parasitics for the own checks
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
