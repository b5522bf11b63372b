source eco/kit.tcl
read_def $build_dir/${stage}_open.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bin 2000
set pin_layers {M1 V1 M2}

proc read_list {file} {
  set channel [open $file]
  set items [lsearch -all -inline -not -exact [split [string trim [read $channel]] \n] {}]
  close $channel
  return $items
}

# sites of the cells that are new or moved, in bins of 2 um
set sites {}
foreach name [read_list $build_dir/$::env(ECO_CELLS)] {
  set box [[$block findInst $name] getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend sites $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc over_site {x1 y1 x2 y2} {
  global sites bin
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

# The router takes any routed net as its own to rework, so in this scratch session every routed net becomes a
# special net with its shapes as special wires, which the router keeps as they are. A net whose M1, V1 or M2 shapes
# cross a new cell would block that cell's pins, so it loses its wires and is routed again with the changed nets.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set released {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set boxes {}
  set blocking 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend boxes [list via $via [$point x] [$point y]]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        lappend boxes [list layer [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $pin_layers && [over_site [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set blocking 1
        }
      }
    }
  }
  odb::dbWire_destroy $wire
  if {$blocking} {
    lappend released [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $special {*}[lrange $box 1 end] NONE
  }
  $net setSpecial
  incr held
}
puts "eco: $held routed nets held as special nets, [llength $released] released over new cells"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/${stage}_congestion.rpt -verbose
detailed_route -output_drc $build_dir/reports/${stage}_route_drc.rpt -verbose 1
set violations [llength [regexp -all -inline {violation type} [read [set channel [open $build_dir/reports/${stage}_route_drc.rpt]]]]]
close $channel
if {$violations} {
  error "eco: $violations routing violations remain, see $build_dir/reports/${stage}_route_drc.rpt"
}

set rerouted [concat $released [read_list $build_dir/$::env(ECO_NETS)]]
set channel [open $build_dir/${stage}_rerouted.txt w]
puts $channel [join [lsort -unique $rerouted] \n]
close $channel
write_def $build_dir/${stage}_routed.def
