source flow/open.tcl
open_design 5_detail_place.odb $timing_corners
read_flow_constraints
set block [ord::get_db_block]

# clock gates beside their registers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}
detailed_placement

# The tree builder puts macros on a tree of their own and clocks them well before the registers. The SRAMs' clock
# pins are therefore taken off before the tree is built and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# port buffer
# The root buffer sits at the middle of the sinks, so the port's driver would otherwise drive the whole wire from the
# west edge. A buffer beside the pin drives it instead.
set port [$block findBTerm pix_clk]
set port_net [$port getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_port_buffer]
set trunk [odb::dbNet_create $block pix_clk_trunk]
$trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $trunk
set pin_box [$port getBBox]
$port_buffer setLocation [expr {[$pin_box xMax] + [$block getDbUnitsPerMicron]}] [$pin_box yMin]
$port_buffer setPlacementStatus PLACED
detailed_placement

# delay buffers
# The tree builder pads short gated branches with delay buffers from its own estimates and overshoots on some, which
# then set the insertion delay. A branch below a delay buffer whose registers all arrive late enough to spare the
# buffer's delay is moved to the buffer's input, and a delay buffer left without loads is removed.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival_at {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc arrivals_below {iterm} {
  global below_insts
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  dict set below_insts $inst 1
  if {[string match SDF* $master] || [string match DLL* $master]} {
    return [list [arrival_at $iterm]]
  }
  set found {}
  if {[string match BUF* $master] || [string match ICG* $master]} {
    set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    if {[$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend found {*}[arrivals_below $load]
        }
      }
    }
  }
  return $found
}

proc mean_arrival {} {
  set values [lmap pin [get_pins [all_registers -clock pix_clk -clock_pins]] {get_property $pin arrival_max_rise}]
  set values [lmap value $values {expr {[string is double -strict $value] ? $value : [continue]}}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

for {set round 0} {$round < 10} {incr round} {
  set target [mean_arrival]
  set moved 0
  set removed 0
  set touched {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] || [dict exists $touched $inst]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set upstream [$input getNet]
    set downstream [$output getNet]
    if {$downstream eq "NULL"} {
      continue
    }
    set delay [expr {[arrival_at $output] - [arrival_at $input]}]
    # Registers stay on their buffer's net, since one moved alone lengthens the net above it and slows its edges.
    foreach load [$downstream getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {![$load isInputSignal] || !([string match BUF* $master] || [string match ICG* $master])} {
        continue
      }
      set below_insts {}
      set below [arrivals_below $load]
      if {![llength $below]} {
        continue
      }
      set latest [tcl::mathfunc::max {*}$below]
      set earliest [tcl::mathfunc::min {*}$below]
      if {$latest > $target + $trim_above && $earliest - $delay >= $target - $trim_below} {
        set touched [dict merge $touched $below_insts]
        $load disconnect
        $load connect $upstream
        incr moved
      }
    }
    if {![llength [lmap load [$downstream getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $downstream
      incr removed
    }
  }
  puts [format "round %d: mean register arrival %.1f ps, %d branches moved, %d delay buffers removed" \
    $round $target $moved $removed]
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# slow clock edges
# A few nets inside the gated subtrees drive up to 22 registers spread wide enough that their routed edges missed
# the clock slew limit. Such a net is split by location into two halves, the second driven by a copy of its buffer.
# The tree builder's dummy loads (inverters that drive nothing) stay where they are.
set slew_split 35.0
for {set round 0} {$round < 3} {incr round} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match *INV* [$master getName]]} {
        continue
      }
      if {![string match SDF* [$master getName]]} {
        set loads {}
        break
      }
      lappend loads $iterm
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
    if {$driver eq "" || [llength $loads] < 4 || $worst <= $slew_split || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -command [list apply {{axis a b} {
      expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $loads]
    set half [lrange $loads [expr {[llength $loads] / 2}] end]
    set name [string map {\\ "" . _ \[ _ \] _} [$net getName]]
    set copy [odb::dbInst_create $block [$driver getMaster] clock_split_${round}_$name]
    set copy_net [odb::dbNet_create $block clock_split_net_${round}_$name]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set x 0
    set y 0
    foreach iterm $half {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$x / [llength $half]}] [expr {$y / [llength $half]}]
    $copy setPlacementStatus PLACED
    puts [format "%s split, %d of %d registers moved, slew %.1f ps" [$net getName] [llength $half] [llength $loads] $worst]
    incr split
  }
  if {!$split} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pin. Its feed is the ungated tree net, within reach of the pin,
# whose arrival plus the buffer's stage comes nearest to the mean arrival at the registers.
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [string match clock_buffer_* [$inst getName]]} {
        continue
      }

      # dummy loads from latency balancing drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend found $output
      lappend queue $output
    }
  }
  return $found
}

estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [get_pins [all_registers -clock pix_clk -clock_pins]] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set target [expr {$total / $count}]
puts [format "mean register arrival %.1f ps" $target]

set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
foreach {sram root} $sram_clocks {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$distance > $sram_reach} {
        continue
      }
      set arrival [arrival_at $iterm]
      set error [expr {abs($arrival + $sram_stage_delay + $sram_wire_delay * $distance - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_arrival $arrival
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no net of [$root getName] within $sram_reach um of [$sram getName]"
  }
  set name [string map {\\ "" . _ \[ _ \] _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clock_buffer_$name]
  set net [odb::dbNet_create $block clock_net_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set middle [expr {[lindex [$sram getLocation] 0] + [[$sram getMaster] getWidth] / 2}]
  set side [expr {$pin_x < $middle ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s fed from %s, arrival %.1f ps, %.1f um away" [$sram getName] [$best getName] $best_arrival $best_distance]
}
global_connect
detailed_placement

save_design 6_1_clock_tree.odb
