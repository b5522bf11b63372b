source flow/open.tcl
open_design $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    puts "FAIL $name: [llength $problems] found"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr failures
  } else {
    puts "PASS $name"
  }
}

proc warnings_in {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# constraints that match nothing
set problems {}
if {[catch {tee -quiet -variable sdc_text [list read_constraints $mode]} message]} {
  lappend problems "read_sdc stopped: $message"
} else {
  set problems [warnings_in $sdc_text]
}
verdict "$mode constraints read without warnings" $problems

# unconstrained endpoints
# In shift mode test_mode holds every clock gate open, and OpenSTA then passes no clock through the gate, so its
# registers read as unclocked. Endpoints are therefore judged in func mode only.
if {$mode ne "func"} {
  exit $failures
}
estimate_parasitics -placement
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $clock is_generated] && [get_ports -quiet [get_full_name $source]] ne ""} {
      lappend forwarded [get_full_name $source]
    }
  }
}
puts "forwarded clock ports, timed as generated clocks: $forwarded"
tee -quiet -variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set problems {}
set count_line ""
foreach line [split $setup_text "\n"] {
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[string match Warning* $item]} {
    set count_line $item
    if {![string match "*unconstrained endpoint*" $item]} {
      lappend problems $item
    }
    continue
  }
  if {$item ni $forwarded} {
    lappend problems "$count_line $item"
  }
}
verdict "$mode check_setup" $problems
tee -quiet -variable unconstrained_text {report_checks -unconstrained -path_delay max -format end -group_path_count 1000}
set problems {}
foreach line [split $unconstrained_text "\n"] {
  if {[string match *unconstrained* $line] || [string match *(unclocked)* $line]} {
    lappend problems [string trim $line]
  }
}
verdict "$mode unconstrained paths" $problems

# macros
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid at ($x, $y)"
  }

  # The SRAM's M4 pins meet the M4 tracks only with its y origin on a multiple of the M4 pitch.
  if {$y % $m4_pitch} {
    lappend problems "$name is off the M4 track grid at ($x, $y)"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] != 9} {
  lappend problems "[llength $macros] macros, not 9"
}
verdict "macros legal" $problems

# supplies
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
verdict "supply pins connected" $problems
foreach net {VDD VSS} {
  set problems {}
  # Cells are not yet legal after global placement, so only the grid's own shapes are traced here.
  if {[catch {tee -quiet -variable grid_text [list check_power_grid -net $net -floorplanning]} message]} {
    lappend problems $message
  } else {
    set problems [warnings_in $grid_text]
  }
  verdict "$net grid connected" $problems
}

exit $failures
