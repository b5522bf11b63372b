source flow/open.tcl
open_design 8_detail_route.odb $timing_corners
set tie_low_master TIELOx1_ASAP7_75t_L
set ::clock_tree_built 1
set block [ord::get_db_block]

# extracted parasitics at each corner
# Extraction rewrites the wires it reads, and the router then found 710,000 violations in them, so the SPEF is
# written in a session of its own.
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/8_detail_route.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc connections {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

# Synthesis left one tie cell for all the constant inputs, and its net crosses the block with a slew far over the
# library's limit.
set tie_loads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_low_master} {
    set tie_loads [expr {max($tie_loads, [llength [[[$inst findITerm L] getNet] getITerms]] - 1)}]
  }
}

if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || $tie_loads > 1} {
  # Only the cells that the repair adds or resizes may move, and only nets whose pins changed lose their wires.
  # Every other wire stays as routed.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets_before {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [connections $net]
  }

  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -start_incremental
  repair_tie_fanout -separation 1.0 $tie_low_master/L
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_hold $eco_hold_margin

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [connections $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getName]
        if {![dict exists $before $cell]
            || [dict get $before $cell] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  puts "eco: $changed routed nets lost their wires"
  global_route -end_incremental

  # The router can stop on a pin of an untouched net that it finds without an access point among the old wires
  # (DRT-1231). That net loses its wires too, and the routing is run again.
  for {set attempt 1} {1} {incr attempt} {
    set route_log $build_dir/logs/9_eco_route_$attempt.log
    set command [list detailed_route -output_drc $build_dir/reports/9_eco_drc.rpt -verbose 1]
    if {![catch {tee -file $route_log $command} message]} {
      break
    }
    set channel [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt > 3 || ![llength $pins]} {
      error $message
    }
    foreach {-> pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "eco: [$net getName] loses its wires for $pin"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  check_antennas
}

save_design 9_eco.odb
