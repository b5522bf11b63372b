# Routes the changed nets of an ECO database in the database itself. Every other routed net keeps its wires, marked
# FIXED: the detailed router then routes only the nets without wires, never rips up a fixed net, and checks every
# rule, corner and end-of-line spacing and non-default rules included, against the fixed wires. Afterwards the
# fixed nets are marked ROUTED again, with their encoding unchanged.
#
# ECO_DB      database to route, in BUILD_DIR
# ECO_STAGE   name of this round; writes ${stage}_route.odb, ${stage}_rerouted.txt, reports/${stage}_route_drc.rpt
# ECO_NETS    nets whose wires go, one a line (changed connections, and neighbours released by an earlier round)
# ECO_CELLS   new cells: a net with M1, V1 or M2 shapes over one of them loses its wires too, unless it is a clock net
# ECO_NEIGHBOURS  1 when ECO_NETS are the nets of violations of an earlier round, of which clock nets stay fixed
# ECO_BOXES   those violations' boxes in um, one a line
# ECO_MOVABLE the ECO's new cells, which may move off a clock wire at a violation
source flow/open.tcl
source eco/lists.tcl
set stage $::env(ECO_STAGE)
open_design $::env(ECO_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_layers {M1 V1 M2}
set bin 2000
set end_iteration 20

# A wire's encoding, with the wire type left out of path opcodes, for comparing two encodings.
proc signature {wire} {
  set items {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    set op [$wire getOpcode $i]
    if {($op & 0x1f) in {0 1 2 13}} {
      set op [expr {$op & 0x1f}]
    }
    lappend items $op [$wire getData $i]
  }
  return $items
}

proc geometry {wire} {
  return [lsort -unique [wire_shapes $wire]]
}

# A wire as a list of decoder operations. The decoder's patch rectangles are not reachable from Tcl, so they are
# read from the encoding (a RECT opcode, 14, followed by three operands), in the same order.
proc decode {wire} {
  set rects {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
      incr i 3
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {
        set rule NULL
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend ops [list path [$decoder getLayer] $rule]
      }
      1 - 2 - 3 {
        set rule NULL
        set junction [$decoder getJunctionValue]
        set layer [$decoder getLayer]
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend ops [list [lindex {- junction short vwire} $op] $layer $rule $junction]
      }
      4 {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      5 {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]
      }
      7 {
        lappend ops [list techvia [$decoder getJunctionId] [$decoder getTechVia]]
      }
      8 {
        if {![llength $rects]} {
          error "eco: [[$wire getNet] getName]: more patches decoded than encoded"
        }
        lappend ops [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 {
        lappend ops [list iterm [$decoder getITerm]]
      }
      10 {
        lappend ops [list bterm [$decoder getBTerm]]
      }
      default {
        error "eco: [[$wire getNet] getName]: unexpected wire operation $op"
      }
    }
    if {[$decoder getColor] ne "NULL"} {
      error "eco: [[$wire getNet] getName]: coloured wires are not encoded here"
    }
  }
  return $ops
}

# Writes decoded operations back into a net's wire, every path with the given wire type.
proc encode {net ops type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set junctions {}
  foreach op $ops {
    set args [lassign $op kind]
    switch $kind {
      path {
        lassign $args layer rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      junction - short - vwire {
        lassign $args layer rule junction
        set junction [dict get $junctions $junction]
        if {$kind eq "short"} {
          $encoder newPathShort $junction $layer $type
        } elseif {$kind eq "vwire"} {
          $encoder newPathVirtualWire $junction $layer $type
        } elseif {$rule eq "NULL"} {
          $encoder newPath $junction $type
        } else {
          $encoder newPath $junction $type $rule
        }
      }
      point {
        set source [lindex $args 0]
        dict set junctions $source [$encoder addPoint {*}[lrange $args 1 end]]
      }
      via {
        dict set junctions [lindex $args 0] [$encoder addVia [lindex $args 1]]
      }
      techvia {
        dict set junctions [lindex $args 0] [$encoder addTechVia [lindex $args 1]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        $encoder addITerm [lindex $args 0]
      }
      bterm {
        $encoder addBTerm [lindex $args 0]
      }
    }
  }
  $encoder end
}

# sites of the new cells, in bins of 2 um
set sites {}
foreach name [read_list $build_dir/$::env(ECO_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend sites $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc over_site {box} {
  global sites bin
  lassign $box x1 y1 x2 y2
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {![dict exists $sites $x,$y]} {
        continue
      }
      foreach site [dict get $sites $x,$y] {
        lassign $site a b c d
        if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
          return 1
        }
      }
    }
  }
  return 0
}

proc blocks_new_cell {net} {
  global pin_layers
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layers x1 y1 x2 y2
    foreach layer $layers {
      if {$layer in $pin_layers && [over_site [list $x1 $y1 $x2 $y2]]} {
        return 1
      }
    }
  }
  return 0
}

# changed nets lose their wires; a released net over a new cell's pins is released, unless it is a clock net
set changed {}
set clocks_kept {}
set neighbours [expr {[info exists ::env(ECO_NEIGHBOURS)] && $::env(ECO_NEIGHBOURS)}]
foreach name [read_list $build_dir/$::env(ECO_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {$neighbours && [is_clock $net]} {
    puts "eco: clock net $name beside a violation kept fixed"
    lappend clocks_kept $name
    continue
  }
  dict set changed $name 1
}
# Beside a violation that an earlier round left, every fixed net within reach of it is released too, clock nets
# aside, so that the router has room to route the violating nets again.
set reach 1000
set crowded {}
if {[info exists ::env(ECO_BOXES)]} {
  set scale [$block getDbUnitsPerMicron]
  set markers [lmap line [read_list $build_dir/$::env(ECO_BOXES)] {
    lmap value [lrange $line 0 3] {expr {round($value * $scale)}}
  }]
  set boxes [lmap marker $markers {
    lassign $marker x1 y1 x2 y2
    list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]
  }]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [is_clock $net] || [dict exists $changed [$net getName]]} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape - x1 y1 x2 y2
      set near 0
      foreach box $boxes {
        lassign $box a b c d
        if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend crowded [$net getName]
        dict set changed [$net getName] 1
        break
      }
    }
  }
  puts "eco: [llength $crowded] nets released beside [llength $boxes] violations"

  # A new cell with a pin at a violation whose other net is a fixed clock net cannot be reached while that clock
  # wire stays, so it is legalized again with every other cell locked, its own site and the fixed clock wires kept
  # out, and its nets are routed again.
  set moved_cells {}
  set movable [expr {[llength $clocks_kept] ? [read_list $build_dir/$::env(ECO_MOVABLE)] : {}}]
  foreach name $movable {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pin [$iterm getBBox]
      foreach marker $markers {
        lassign $marker a b c d
        if {[$pin xMin] < $c && [$pin xMax] > $a && [$pin yMin] < $d && [$pin yMax] > $b} {
          lappend moved_cells $inst
        }
      }
    }
  }
  set moved_cells [lsort -unique $moved_cells]
  if {[llength $moved_cells]} {
    # The cells' own sites are kept out with the clock wires, so that the legalizer cannot leave them there.
    set own_sites [lmap inst $moved_cells {
      set box [$inst getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set leaving [dict create {*}[concat {*}[lmap inst $moved_cells {list $inst 1}]]]
    legalize [list dict exists $leaving] [concat [clock_keep_out] $own_sites]
    foreach inst $moved_cells {
      puts "eco: [$inst getName] moved to [$inst getLocation] off a clock wire"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![is_clock $net]} {
          dict set changed [$net getName] 1
        }
      }
    }
    write_list $build_dir/${stage}_moved_cells.txt [lmap inst $moved_cells {$inst getName}]
  }
}

set released {}
set clock_blocking {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  if {[blocks_new_cell $net]} {
    if {[is_clock $net]} {
      lappend clock_blocking [$net getName]
    } else {
      lappend released [$net getName]
      dict set changed [$net getName] 1
    }
  }
}
set unrouted 0
dict for {name _} $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $unrouted nets lost their wires, [llength $released] of them released over new cells"
if {[llength $clock_blocking]} {
  puts "eco: clock nets over new cells, kept fixed: [join $clock_blocking]"
}

# every other routed net is fixed, its encoding kept for the comparison afterwards
set fixed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set before [signature $wire]
  set ops [decode $wire]
  set shapes [geometry $wire]
  encode $net $ops FIXED
  if {[signature [$net getWire]] ne $before} {
    error "eco: [$net getName]: its wire changed when it was fixed"
  }
  dict set fixed [$net getName] [list $before $ops $shapes]
}
puts "eco: [dict size $fixed] nets fixed"
set to_route {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend to_route [$net getName]
  }
}
puts "eco: [llength $to_route] nets to route"

# Guides for the nets to route alone: global routing of the whole design, then the fixed nets' guides removed.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/${stage}_congestion.rpt -verbose
dict for {name _} $fixed {
  [$block findNet $name] clearGuides
}

# The router can stop on a pin whose access points all lie just outside a worker's box (DRT-1231), on a fixed net
# too. Such a net is listed, so that the round can run again with that net unrouted as well.
set route_log $build_dir/logs/${stage}_detailed_route.log
set command [list detailed_route -output_drc $build_dir/reports/${stage}_route_drc.rpt -verbose 1 \
  -droute_end_iter $end_iteration]
if {[catch {tee -file $route_log $command} message]} {
  set channel [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set no_access {}
  foreach {-> pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[is_clock $net]} {
      error "eco: clock net [$net getName] has a pin without access point, $pin"
    }
    lappend no_access [$net getName]
  }
  if {[llength $no_access]} {
    write_list $build_dir/${stage}_no_access.txt $no_access
  }
  error $message
}

# The fixed nets must keep their shapes. Each gets its own encoding back, marked ROUTED again.
set moved {}
set rewritten 0
dict for {name state} $fixed {
  set net [$block findNet $name]
  lassign $state before ops shapes
  if {[$net getWire] eq "NULL"} {
    lappend moved $name
    continue
  }
  if {[signature [$net getWire]] ne $before} {
    if {[geometry [$net getWire]] ne $shapes} {
      lappend moved $name
      continue
    }
    incr rewritten
  }
  encode $net $ops ROUTED
  if {[signature [$net getWire]] ne $before} {
    error "eco: $name: its wire did not come back as it went in"
  }
}
puts "eco: $rewritten fixed nets came back from the router in another encoding of the same shapes"
if {[llength $moved]} {
  write_list $build_dir/${stage}_moved.txt $moved
  save_design ${stage}_route_moved.odb
  error "eco: the router changed [llength $moved] fixed nets, listed in ${stage}_moved.txt"
}
write_list $build_dir/${stage}_rerouted.txt [dict keys $changed]
save_design ${stage}_route.odb
