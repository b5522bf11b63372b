source flow/open.tcl
open_design $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

proc microns {value} {
  global dbu
  return [string trimright [string trimright [format %.4f [expr {double($value) / $dbu}]] 0] .]
}

# Scan stitching can leave an inner net with the name of a port bit that it no longer reaches (scan_out[0] kept the
# net of its tie cell). Written out, that name would join the net to the port, so such nets are renamed here.
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set new [string map {[ _ ] {}} $name]_inner
    puts "net $name does not reach port $name, written as $new"
    $net rename $new
  }
}

# parasitics
# The platform has one set of extraction rules, so one extraction is written under the name of each corner.
set routed [is_routed]
set start [clock milliseconds]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/icc_ss.spef
  set source "extracted by OpenRCX"
} else {
  # Extraction needs routed wires. Before routing the SPEF holds placement estimates, which serve only to develop the
  # views and their check.
  read_sdc constraints/icc_views.sdc
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement -spef_file $views_dir/icc_ss.spef
  set source "estimated from placement"
}
foreach corner {tt ff} {
  file copy -force $views_dir/icc_ss.spef $views_dir/icc_$corner.spef
}
puts [format "parasitics %s in %.1f s" $source [expr {([clock milliseconds] - $start) / 1000.0}]]

# The timing models read the parasitics of the output nets again after each change of load, from a file of their own.
set wanted {}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT"} {
    dict set wanted [[$port getNet] getName] 1
  }
}
file mkdir $build_dir/tmp/views
set input [open $views_dir/icc_ss.spef]
set output [open $build_dir/tmp/views/ports.spef w]
set keep 1
while {[gets $input line] >= 0} {
  if {[string index $line 0] eq "*"} {
    if {[string equal -length 7 $line "*D_NET "]} {
      set keep [dict exists $wanted [lindex [split $line] 1]]
    } elseif {[scan $line {*%d %s%n} number net end] == 3 && $end == [string length $line] && \
              [dict exists $wanted $net]} {
      dict set wanted *$number 1
    }
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output

# netlist
set physical_only [concat $fill_masters TAPCELL_ASAP7_75t_L]
write_verilog -remove_cells $physical_only $views_dir/icc.v
set channel [open $views_dir/icc.v]
set netlist [read $channel]
close $channel
foreach master $physical_only {
  if {[string first "$master " $netlist] >= 0} {
    error "$views_dir/icc.v still holds $master cells"
  }
}
unset netlist

# abstract
# The writer's obstructions cover every layer, pins included. They are replaced by an outline on each signal layer
# below the supply pins, with a slot around each signal pin, so that the top can reach the pin from outside the edge.
# The slot is one spacing wider than the pin on its sides and one pitch longer at its inner end, which keeps a wire
# that ends on the pin clear of the end-of-line rule.
write_abstract_lef -bloat_occupied_layers $views_dir/icc.lef
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set supply_level 99
set slots {}
foreach port [$block getBTerms] {
  set supply [expr {[$port getSigType] in {POWER GROUND}}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        set supply_level [expr {min($supply_level, [$layer getRoutingLevel])}]
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set spacing [$layer getSpacing]
      set slot {}
      foreach index {0 1 2 3} sign {-1 -1 1 1} {
        set opposite [expr {($index + 2) % 4}]
        if {[lindex $rect $index] == [lindex $outline $index]} {
          lappend slot [lindex $rect $index]
        } elseif {[lindex $rect $opposite] == [lindex $outline $opposite]} {
          lappend slot [expr {[lindex $rect $index] + $sign * [$layer getPitch]}]
        } else {
          lappend slot [expr {[lindex $rect $index] + $sign * $spacing}]
        }
      }
      dict lappend slots [$layer getName] [list $slot [$port getName] [[$port getNet] getName]]
    }
  }
}
if {$supply_level == 99 || ![dict size $slots]} {
  error "the database has no supply pins or no signal pins"
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && \
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc subtract {rects cut} {
  set kept {}
  foreach rect $rects {
    if {![overlaps $rect $cut]} {
      lappend kept $rect
      continue
    }
    lassign $rect x1 y1 x2 y2
    lassign $cut cx1 cy1 cx2 cy2
    foreach piece [list [list $x1 $y1 $cx1 $y2] [list $cx2 $y1 $x2 $y2] \
                        [list [expr {max($x1, $cx1)}] $y1 [expr {min($x2, $cx2)}] $cy1] \
                        [list [expr {max($x1, $cx1)}] $cy2 [expr {min($x2, $cx2)}] $y2]] {
      lassign $piece px1 py1 px2 py2
      if {$px2 > $px1 && $py2 > $py1} {
        lappend kept $piece
      }
    }
  }
  return $kept
}

set obstruction "  OBS\n"
set signal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $supply_level} {
    continue
  }
  set name [$layer getName]
  lappend signal_layers $name
  set rects [list $outline]
  if {[dict exists $slots $name]} {
    foreach entry [dict get $slots $name] {
      set rects [subtract $rects [lindex $entry 0]]
    }
  }
  append obstruction "    LAYER $name ;\n"
  foreach rect $rects {
    append obstruction "      RECT [join [lmap value $rect {microns $value}]] ;\n"
  }
}
append obstruction "  END\n"

set channel [open $views_dir/icc.lef]
set lef [read $channel]
close $channel
if {[regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstruction" lef] != 1} {
  error "$views_dir/icc.lef has no obstruction section to replace"
}
set channel [open $views_dir/icc.lef w]
puts -nonewline $channel $lef
close $channel

# A slot must hold no shape of another net, since the top sees it as free.
set reach 0
dict for {name entries} $slots {
  foreach entry $entries {
    lassign [lindex $entry 0] x1 y1 x2 y2
    set reach [expr {max($reach, min($x2 - [lindex $outline 0], [lindex $outline 2] - $x1,
                                       $y2 - [lindex $outline 1], [lindex $outline 3] - $y1))}]
  }
}
proc near_edge {rect} {
  global outline reach
  lassign $rect x1 y1 x2 y2
  return [expr {$x1 < [lindex $outline 0] + $reach || $y1 < [lindex $outline 1] + $reach ||
                $x2 > [lindex $outline 2] - $reach || $y2 > [lindex $outline 3] - $reach}]
}
set intruders 0
proc check_slots {layers rect owner} {
  global slots intruders
  if {![near_edge $rect]} {
    return
  }
  foreach layer $layers {
    if {![dict exists $slots $layer]} {
      continue
    }
    foreach entry [dict get $slots $layer] {
      lassign $entry slot port net
      if {$owner ne $net && [overlaps $rect $slot]} {
        puts "$owner has a shape on $layer at [lmap value $rect {microns $value}] in the access slot of pin $port"
        incr intruders
      }
    }
  }
}
proc shape_layers {shape via_getter} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape $via_getter]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set getter [expr {[$shape isVia] && [$shape getTechVia] eq "NULL" ? "getVia" : "getTechVia"}]
        check_slots [shape_layers $shape $getter] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
          [$net getName]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      set getter [expr {[$box isVia] && [$box getTechVia] eq "NULL" ? "getBlockVia" : "getTechVia"}]
      check_slots [shape_layers $box $getter] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$net getName]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  check_slots $signal_layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "instance [$inst getName]"
}
dict for {layer entries} $slots {
  foreach entry $entries {
    foreach other $entries {
      if {$entry ne $other && [overlaps [lindex $entry 0] [lindex $other 0]]} {
        puts "the access slots of pins [lindex $entry 1] and [lindex $other 1] overlap"
        incr intruders
      }
    }
  }
}
if {$intruders} {
  error "$intruders shapes lie in pin access slots of the abstract"
}
puts "abstract obstructs [join $signal_layers {, }] with [llength [concat {*}[dict values $slots]]] pin slots"

# pin table
set rows {}
set supplies {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$port getSigType] in {POWER GROUND}} {
        set vertical [expr {[[$box getTechLayer] getDirection] eq "VERTICAL"}]
        dict lappend supplies [list [$port getName] $layer] \
          [expr {$vertical ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}] \
          [expr {$vertical ? [$box getDX] : [$box getDY]}]
        continue
      }
      set edges {}
      foreach index {0 1 2 3} side {west south east north} {
        if {[lindex [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $index] == [lindex $outline $index]} {
          lappend edges $side
        }
      }
      lappend rows [list [$port getName] [string tolower [$port getIoType]] [join $edges /] $layer \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
set channel [open $views_dir/icc_pins.txt w]
puts $channel "# written by flow/views.tcl, pin centers in um from the macro's origin"
puts $channel [format "%-20s %-9s %-6s %-6s %9s %9s" pin direction edge layer x y]
foreach row [lsort -index 0 -dictionary $rows] {
  puts $channel [format "%-20s %-9s %-6s %-6s %9.3f %9.3f" {*}$row]
}
puts $channel ""
puts $channel [format "%-20s %-6s %6s %9s %9s %12s" supply layer straps width pitch "first center"]
dict for {key values} $supplies {
  set centers [lsort -integer [lmap {doubled width} $values {set doubled}]]
  set pitch [expr {[llength $centers] > 1 ? ([lindex $centers 1] - [lindex $centers 0]) / 2.0 : 0}]
  puts $channel [format "%-20s %-6s %6d %9s %9s %12s" {*}$key [llength $centers] [microns [lindex $values 1]] \
    [microns $pitch] [microns [expr {[lindex $centers 0] / 2.0}]]]
}
close $channel

# pipeline depth
# The latency is the fewest registers on a path from each s_axis port to its m_axis twin. An SRAM counts as one,
# since its address is registered inside. Scan inputs and clock gates end a path, since neither carries a pixel in
# the functional mode.
proc register_depth {sources} {
  global block
  set depth {}
  set level 0
  set current {}
  foreach name $sources {
    set net [[$block findBTerm $name] getNet]
    dict set depth $net 0
    lappend current $net
  }
  while {[llength $current]} {
    set next {}
    while {[llength $current]} {
      set net [lindex $current end]
      set current [lreplace $current end end]
      foreach term [$net getITerms] {
        set pin [$term getMTerm]
        if {[$term getIoType] ne "INPUT" || [$pin getSigType] eq "CLOCK" || [$pin getName] in {CLK clk SI SE}} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
          continue
        }
        set step [$master isSequential]
        foreach output [$inst getITerms] {
          set out_net [$output getNet]
          if {[$output getIoType] ne "OUTPUT" || $out_net eq "NULL" || [dict exists $depth $out_net]} {
            continue
          }
          if {$step} {
            lappend next $out_net
          } else {
            dict set depth $out_net $level
            lappend current $out_net
          }
        }
      }
    }
    incr level
    set current {}
    foreach net $next {
      if {![dict exists $depth $net]} {
        dict set depth $net $level
        lappend current $net
      }
    }
  }
  return $depth
}

proc port_depth {depth name} {
  global block
  set net [[$block findBTerm $name] getNet]
  return [expr {[dict exists $depth $net] ? [dict get $depth $net] : "none"}]
}

set latency {}
foreach name {tvalid tuser tlast} {
  set count [port_depth [register_depth s_axis_$name] m_axis_$name]
  puts "registers from s_axis_$name to m_axis_$name: $count"
  lappend latency $count
}
set inputs {}
set outputs {}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend inputs "s_axis_tdata\[$bit\]"
  lappend outputs "m_axis_tdata\[$bit\]"
}
set depth [register_depth $inputs]
set counts [lsort -unique [lmap name $outputs {port_depth $depth $name}]]
puts "registers from s_axis_tdata to each m_axis_tdata bit: $counts"
lappend latency {*}$counts
if {[llength [lsort -unique $latency]] != 1 || ![string is integer -strict [lindex $latency 0]]} {
  error "the video ports do not share one register count: $latency"
}

# latency file
# flow/views_lib.tcl adds the clock insertion of each corner.
set database $build_dir/$::env(VIEWS_DB)
set commit [exec git rev-parse HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit " with local changes"
}
set channel [open $views_dir/icc_latency.txt w]
puts $channel "# written by flow/views.tcl and flow/views_lib.tcl"
puts $channel "commit        $commit"
puts $channel "database      $database"
puts $channel "md5           [lindex [exec md5sum $database] 0]"
puts $channel "parasitics    $source"
puts $channel "latency       [lindex $latency 0] pix_clk cycles, s_axis to m_axis (registers on every video path)"
close $channel
