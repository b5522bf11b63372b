source flow/open.tcl
source eco/lists.tcl
open_design 2_route.odb $timing_corners
set ::clock_tree_built 1
set block [ord::get_db_block]

foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/2_route.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation]]
}

set added [read_list $build_dir/1_added.txt]
set reroute {}
set repaired {}
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < $eco_hold_margin} {
  # Only the new cells and the nets whose connections changed may be repaired, and the repair's cells then move into
  # free sites with every other cell fixed.
  set new_cells {}
  foreach name $added {
    dict set new_cells $name 1
  }
  set changed_nets {}
  foreach name [read_list $build_dir/1_touched.txt] {
    dict set changed_nets $name 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $changed_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  set nets_before {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [connections $net]
  }
  # The resizer reports its changes to the global router, which must be started first. Its routes are not used.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100

  # The new registers load the leaves of the released tree a little, so a released path can miss hold. A delay cell
  # goes in front of each such endpoint, and the hold repair then sees only the new paths.
  set delays 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path pin]
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {![$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    incr delays
    insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin -location [lmap value [$inst getLocation] {
      expr {$value / 1000.0}
    }] -buffer_name eco_hold_delay_$delays -net_name eco_hold_net_$delays
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    puts "eco: delay cell before $name"
  }
  # New paths, the scan links into released flip-flops among them, get 1.0's ECO margin, because their delay cells
  # are placed and routed after this estimate.
  repair_hold $eco_hold_margin

  # Every cell that was placed before keeps its site unless the repair widened it, and no cell goes under a fixed
  # clock wire. In run R7 the legalizer moved flavor-swapped new registers under fixed clock wires, which then
  # shorted to them.
  proc may_move {inst} {
    upvar #0 before before
    set name [$inst getName]
    return [expr {![dict exists $before $name] ||
      [[[ord::get_db] findMaster [lindex [dict get $before $name] 0]] getWidth] != [[$inst getMaster] getWidth]}]
  }
  legalize may_move [clock_keep_out]
  global_route -end_incremental

  # cells that the repair added, resized or moved, and the signal nets that reach them or changed connections
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $name
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
      lappend repaired $name
    }
  }
  set moved [dict create {*}[concat {*}[lmap name $repaired {list $name 1}]]]
  foreach net [$block getNets] {
    $net setDoNotTouch 0
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [connections $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend reroute $name
    }
  }
  puts "eco: the repair changed [llength $reroute] nets"
}
# Nets at a marker between a cell and a fixed wire after the first routing stage are routed again, against the cell.
set mend [read_list $build_dir/reports/2_route_mend.txt]
foreach name $mend {
  if {[$block findNet $name] eq "NULL"} {
    error "eco: no net $name to route again"
  }
}
set reroute [lsort -unique [concat $reroute $mend]]
puts "eco: [llength $mend] nets at markers of the first routing stage are routed again"
write_list $build_dir/3_added.txt $added
write_list $build_dir/3_reroute.txt $reroute
write_list $build_dir/3_repaired.txt $repaired

save_design 3_repair.odb
