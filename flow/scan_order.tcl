source flow/open.tcl
open_design 6_1_clock_tree.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($chain_strip_height * $dbu)}]

proc leaf_of {flop} {
  return [[$flop findITerm CLK] getNet]
}

proc shared_links {flops} {
  set shared 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[leaf_of [lindex $flops $index]] eq [leaf_of [lindex $flops $index-1]]} {
      incr shared
    }
  }
  return $shared
}

# chains as stitched
set chains {}
set channel [open $build_dir/scan_chains.txt]
while {[gets $channel line] >= 0} {
  if {![regexp {^chain (\d+) (\d+) (.*)$} $line -> chain count names]} {
    error "unparsed line in scan_chains.txt: [string range $line 0 60]"
  }
  set flops {}
  foreach name [split $names " "] {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "chain $chain names $name, which the database lacks"
    }
    lappend flops $flop
  }
  if {[llength $flops] != $count} {
    error "chain $chain lists [llength $flops] flip-flops, not $count"
  }
  lappend chains $chain $flops
}
close $channel

# Within each strip the stitcher orders flip-flops by x alone, so the chain crosses from leaf to leaf and each such
# link needs hold cells. Each strip's flip-flops are put in groups by clock leaf, the groups in the order of their
# mean x along the strip's direction. A synchronizer's two stages stay together, and the first and last flip-flop of
# each chain keep their places, so the scan input buffer and the lockup latch keep their nets.
set report [open $build_dir/reports/scan_order.txt w]
set listing [open $build_dir/scan_chains.txt.partial w]
puts $report [format "%-6s %10s %14s %14s" chain flip-flops "shared before" "shared after"]
set total_before 0
set total_after 0
foreach {chain flops} $chains {
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    if {[string match *_sync.first_stage* [$flop getName]]} {
      lappend units [list $flop [lindex $flops [incr index]]]
    } else {
      lappend units [list $flop]
    }
  }

  set segments {}
  set segment {}
  set current ""
  foreach unit [lrange $units 1 end-1] {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {-($y / $strip)}]
    if {$row ne $current && [llength $segment]} {
      lappend segments $current $segment
      set segment {}
    }
    set current $row
    lappend segment $unit
  }
  if {[llength $segment]} {
    lappend segments $current $segment
  }

  set ordered [list [lindex $units 0]]
  foreach {row segment} $segments {
    set groups [dict create]
    foreach unit $segment {
      set across [lindex [[lindex $unit 0] getLocation] 0]
      if {$row % 2 != 0} {
        set across [expr {-$across}]
      }
      dict lappend groups [leaf_of [lindex $unit 0]] [list $across $unit]
    }
    set keyed {}
    dict for {leaf members} $groups {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 0]}]
      }
      lappend keyed [list [expr {$sum / [llength $members]}] [lsort -integer -index 0 $members]]
    }
    foreach group [lsort -real -index 0 $keyed] {
      foreach member [lindex $group 1] {
        lappend ordered [lindex $member 1]
      }
    }
  }
  lappend ordered [lindex $units end]

  set new_flops [concat {*}$ordered]
  if {[lsort $new_flops] ne [lsort $flops]} {
    error "chain $chain lost or gained flip-flops in the new order"
  }

  # stitching again
  for {set index 1} {$index < [llength $new_flops]} {incr index} {
    set flop [lindex $new_flops $index]
    set previous [[[lindex $new_flops $index-1] findITerm QN] getNet]
    set input [$flop findITerm SI]
    if {[$input getNet] ne $previous} {
      $input disconnect
      $input connect $previous
    }
  }

  set before [shared_links $flops]
  set after [shared_links $new_flops]
  incr total_before $before
  incr total_after $after
  puts $report [format "%-6d %10d %14d %14d" $chain [llength $new_flops] $before $after]
  puts $listing "chain $chain [llength $new_flops] [join [lmap flop $new_flops {$flop getName}] { }]"
}
puts $report [format "%-6s %10s %14d %14d" all "" $total_before $total_after]
close $report
close $listing
file rename -force $build_dir/scan_chains.txt.partial $build_dir/scan_chains.txt
puts "scan links within one clock leaf: $total_before before, $total_after after"

save_design 6_1_clock_tree.odb
