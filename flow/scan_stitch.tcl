source flow/open.tcl
open_design 4_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The flip-flop that a flip-flop's QN feeds, directly or through one inverter or buffer, or "".
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [$net getITerms]
  if {[llength $loads] == 2} {
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {$inst eq $flop} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set inner [[$inst findITerm Y] getNet]
        foreach load [$inner getITerms] {
          set stage [$load getInst]
          if {[string match SDFH* [[$stage getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
            return $stage
          }
        }
      }
    }
  }
  return ""
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# flip-flops by clock domain
set domains [dict create pix_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from '$port', which is no scan domain"
  }
  dict lappend domains $port $inst
}

# A synchronizer's first stage is followed at once by its second, so no chain ends on it and it feeds no other flip-flop.
proc units_of {flops} {
  set followers {}
  set firsts {}
  foreach flop $flops {
    if {[string match *_sync.first_stage* [$flop getName]]} {
      set second [next_stage $flop]
      if {$second eq ""} {
        error "no second stage found after [$flop getName]"
      }
      dict set firsts $flop $second
      dict set followers $second 1
    }
  }
  set units {}
  foreach flop $flops {
    if {[dict exists $followers $flop]} {
      continue
    }
    if {[dict exists $firsts $flop]} {
      lappend units [list $flop [dict get $firsts $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

proc location {unit} {
  return [[lindex $unit 0] getLocation]
}

# Orders units from north to south in strips, alternating east and west, so a chain runs from its north scan_in
# towards its south scan_out.
proc serpentine {units} {
  global chain_strip_height dbu
  set strip [expr {round($chain_strip_height * $dbu)}]
  set keyed {}
  foreach unit $units {
    lassign [location $unit] x y
    set row [expr {-($y / $strip)}]
    set across [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $across $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

# pixel chains in bands of equal length across the width
set pixel_units [units_of [dict get $domains pix_clk]]
set pixel_count [llength [dict get $domains pix_clk]]
set keyed {}
foreach unit $pixel_units {
  lappend keyed [list [lindex [location $unit] 0] $unit]
}
set bands [lrepeat $pixel_chains {}]
set taken 0
foreach entry [lsort -integer -index 0 $keyed] {
  set unit [lindex $entry 1]
  set band [expr {min($pixel_chains - 1, $taken * $pixel_chains / $pixel_count)}]
  lset bands $band [concat [lindex $bands $band] [list $unit]]
  incr taken [llength $unit]
}
set chains {}
foreach band $bands {
  lappend chains [serpentine $band]
}
lappend chains [serpentine [units_of [dict get $domains ring_clk]]]

# stitching
set lockup [$db findMaster $lockup_master]
set buffer [$db findMaster $port_buffer_master]
set report [open $build_dir/reports/scan_chains.txt w]
set listing [open $build_dir/scan_chains.txt w]
set chain 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set head [odb::dbInst_create $block $buffer scan_in_buffer_$chain]
  [$head findITerm A] connect [$scan_in getNet]
  set previous [new_net scan_in_buffered_$chain]
  [$head findITerm Y] connect $previous
  lassign [[lindex $flops 0] getLocation] x y
  place_near $head $x [$core yMax]

  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net [$flop getName]_scan_out]
    }
    set previous [$output getNet]
  }

  set last [lindex $flops end]
  lassign [$last getLocation] x y
  set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  set latched [new_net scan_lockup_out_$chain]
  [$latch findITerm Q] connect $latched
  place_near $latch $x $y

  # The RTL ties scan_out low, so its tie cell and any port buffer on it are removed with the old net.
  set old [$scan_out getNet]
  $scan_out disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    set driver [driver_of $old]
    if {$driver eq ""} {
      odb::dbNet_destroy $old
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $upstream
  }

  # A tie net that other loads still share keeps the port's name, and the netlist writer would then give the port
  # a second driver, so it is renamed.
  if {$old ne "NULL" && [$old getName] eq [$scan_out getName]} {
    $old rename scan_out_tie_$chain
  }
  set port_net [new_net scan_out_$chain]
  $scan_out connect $port_net
  set tail [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$tail findITerm A] connect $latched
  [$tail findITerm Y] connect $port_net
  place_near $tail $x [$core yMin]

  puts $report [format "chain %d  %-8s %5d flip-flops" $chain [expr {$chain == $ring_chain ? "ring_clk" : "pix_clk"}] [llength $flops]]
  puts $listing "chain $chain [llength $flops] [join [lmap flop $flops {$flop getName}] { }]"
  incr chain
}
close $report
close $listing
global_connect

save_design 4_scan_stitch.odb
