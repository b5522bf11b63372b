source flow/open.tcl
read_db $build_dir/$::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set track 0.048

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr failures
  } else {
    puts "PASS $name"
  }
}

proc expect {condition message} {
  upvar problems problems
  if {![uplevel 1 [list expr $condition]]} {
    lappend problems $message
  }
}

# The outline of each sign-off target (LAYOUT_TARGET, icc when unset): die width and height in um, and the
# utilization at start that the plan derives, in percent.
set outlines {
  icc {243.0 97.2 54}
  icc-compact {226.8 90.72 63}
}
set target icc
if {[info exists ::env(LAYOUT_TARGET)]} {
  set target $::env(LAYOUT_TARGET)
}
if {![dict exists $outlines $target]} {
  error "no outline for LAYOUT_TARGET $target"
}
lassign [dict get $outlines $target] want_width want_height want_start
set outline "$want_width x $want_height um"

# targets held by the settings
set problems {}
expect {$die_width == $want_width && $die_height == $want_height} "outline is $die_width x $die_height um, not $outline"
expect {$target_utilization == $want_start / 100.0} "target_utilization is $target_utilization, not [expr {$want_start / 100.0}]"
expect {$macro_channel >= 12.0} "macro_channel is $macro_channel um, under 12"
expect {$video_layer eq "M4"} "video pins on $video_layer"
expect {$column_layer eq "M5"} "ring and scan pins on $column_layer"
expect {$pixel_chains == 7 && $ring_chain == 7} "chains are $pixel_chains pixel and ring chain $ring_chain"
expect {$chain_balance <= 0.10} "chain balance is $chain_balance"
expect {$lockup_master eq "DLLx1_ASAP7_75t_L"} "lockup latch is $lockup_master"
lassign [split $signal_layers -] lowest highest
expect {$highest eq "M7" && [regexp {^M[1-7]$} $lowest]} "signal layers $signal_layers are not within M1 to M7"
lassign [split $clock_layers -] lowest highest
expect {[regexp {^M[1-7]$} $highest] && [regexp {^M[1-7]$} $lowest]} "clock layers $clock_layers are not within M1 to M7"
verdict "settings hold the targets" $problems

# outline and utilization
set problems {}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
expect {abs($die_width - $want_width) < 0.001 && abs($die_height - $want_height) < 0.001} "die is $die_width x $die_height um, not $outline"
# The floorplan stage's report; an ECO database, which keeps the released floorplan, names the released one.
set report_file $build_dir/reports/floorplan.txt
if {[info exists ::env(FLOORPLAN_REPORT)]} {
  set report_file $::env(FLOORPLAN_REPORT)
}
set start ""
if {[file exists $report_file]} {
  regexp {utilization at start\s+([0-9.]+)%} [exec cat $report_file] -> start
}
if {$start eq ""} {
  lappend problems "no starting utilization in $report_file"
} else {
  # adjacent steps of 2.16 um differ by 2.4 points or more
  expect {abs($start - $want_start) <= 1.5} "starting utilization $start% is not on the step nearest $want_start%"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization now %.1f%%, at start %s%%" $placed $start]
expect {$placed < 75.0} [format "utilization %.1f%% leaves too little room for the clock tree and repair" $placed]
verdict "outline $outline near $want_start% starting utilization" $problems

# macros
set problems {}
set groups {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
expect {[llength $macros] == 9} "[llength $macros] macros, not 9"
set previous_right -1
foreach {unit fraction} $macro_groups {
  set members [lmap inst $macros {expr {[string match "*$unit.*" [$inst getName]] ? $inst : [continue]}}]
  expect {[llength $members] == 3} "$unit has [llength $members] macros"
  if {![llength $members]} {
    continue
  }
  set left [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
  set right [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
  set centre [expr {(([um $left] + [um $right]) / 2 - [um [$core xMin]]) / [um [$core dx]]}]
  expect {abs($centre - $fraction) <= 0.08} [format "%s centred at %.0f%% of the width, planned %.0f%%" $unit [expr {100 * $centre}] [expr {100 * $fraction}]]
  expect {$left > $previous_right} "$unit is not east of the group before it"
  set previous_right $right

  # The first two macros stand in opposite halves of the core, so the channel between their pin edges is measured in
  # x alone.
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
  if {[llength $ordered] >= 2} {
    set first [[lindex $ordered 0] getBBox]
    set second [[lindex $ordered 1] getBBox]
    set gap [um [expr {[$second xMin] - [$first xMax]}]]
    puts [format "%s channel between its first two macros %.2f um" $unit $gap]
    expect {$gap >= 12.0} [format "%s has a channel of %.2f um between its first two macros" $unit $gap]
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  expect {$orientation in {R0 MY}} "$name is in $orientation"
  expect {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} "$name is not flush with the north or south core edge"
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax]} {
      expect 0 "$name shares an x range with [$other getName]"
    }
  }

  # pins on the west edge in R0 and on the east edge in MY
  if {$orientation eq "MY"} {
    set edge [$box xMax]
    set reach [$core xMax]
    foreach other $macros {
      set far [$other getBBox]
      if {[$far xMin] >= $edge && [$far yMin] < [$box yMax] && [$box yMin] < [$far yMax]} {
        set reach [expr {min($reach, [$far xMin])}]
      }
    }
    set channel [um [expr {$reach - $edge}]]
  } else {
    set edge [$box xMin]
    set reach [$core xMin]
    foreach other $macros {
      set far [$other getBBox]
      if {[$far xMax] <= $edge && [$far yMin] < [$box yMax] && [$box yMin] < [$far yMax]} {
        set reach [expr {max($reach, [$far xMax])}]
      }
    }
    set channel [um [expr {$edge - $reach}]]
  }
  expect {$channel >= 12.0} [format "%s faces a channel of %.2f um" $name $channel]

  # keep-out
  set halo [expr {round($macro_halo * $dbu)}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
        [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      expect 0 "row [$row getName] enters the keep-out of $name"
    }
  }
}
verdict "macro groups, orientations, channels and keep-outs" $problems

# pins
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return ""
}

proc edge_of {shape} {
  global die
  lassign $shape layer x0 y0 x1 y1
  if {$x0 == [$die xMin]} {return west}
  if {$x1 == [$die xMax]} {return east}
  if {$y1 == [$die yMax]} {return north}
  if {$y0 == [$die yMin]} {return south}
  return inside
}

proc centre_of {shape axis} {
  lassign $shape layer x0 y0 x1 y1
  return [expr {$axis eq "x" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
}

set problems {}
set placement [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [pin_box $name]
  if {$shape eq ""} {
    expect 0 "$name has no pin shape"
    continue
  }
  dict set placement $name $shape
  set edge [edge_of $shape]
  if {[regexp {^(s_axis_|pix_clk|pix_rst_n|ring_rst_n)} $name]} {
    set want [list west $video_layer]
  } elseif {[string match m_axis_* $name]} {
    set want [list east $video_layer]
  } elseif {[regexp {^(ring_clk$|ring_in_|scan_in|scan_en$|test_mode$)} $name]} {
    set want [list north $column_layer]
  } else {
    set want [list south $column_layer]
  }
  expect {[list $edge [lindex $shape 0]] eq $want} "$name is on the $edge edge on [lindex $shape 0], wants [join $want { on }]"
}
set pitch [expr {round($track * $dbu)}]
dict for {name shape} $placement {
  if {[string match m_axis_* $name]} {
    set input [string map {m_axis_ s_axis_} $name]
    set offset [expr {abs([centre_of $shape y] - [centre_of [dict get $placement $input] y])}]
    expect {$offset <= $pitch} [format "%s is %.3f um from the height of %s" $name [um $offset] $input]
  }
}
set outputs {ring_clk_out ring_clk ring_out_valid ring_in_valid scan_en_out scan_en test_mode_out test_mode}
dict for {name shape} $placement {
  if {[dict exists $outputs $name]} {
    set input [dict get $outputs $name]
  } elseif {[regexp {^(ring_out_data|scan_out)} $name]} {
    set input [string map {ring_out_ ring_in_ scan_out scan_in} $name]
  } else {
    continue
  }
  set offset [expr {abs([centre_of $shape x] - [centre_of [dict get $placement $input] x])}]
  expect {$offset <= $pitch} [format "%s is %.3f um from the x of %s" $name [um $offset] $input]
}
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set clock_offset [expr {abs([centre_of [dict get $placement pix_clk] y] - $middle)}]
expect {$clock_offset <= $pitch} [format "pix_clk is %.3f um from the middle of the west edge" [um $clock_offset]]
foreach reset {pix_rst_n ring_rst_n} {
  set gap [expr {abs([centre_of [dict get $placement $reset] y] - [centre_of [dict get $placement pix_clk] y])}]
  expect {$gap <= $video_pin_pitch * $pitch} [format "%s is %.3f um from pix_clk" $reset [um $gap]]
}
verdict "pin edges, layers and matching" $problems

# power grid layers
set problems {}
set layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      # via stacks leave short landing pads on the layers they pass
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 3 * $dbu} {
        dict incr layers [[$wire getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [$net getName] [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M1 M2 M5 M8 M9} {
  expect {[dict exists $layers $layer]} "no supply straps on $layer"
}
dict for {layer count} $layers {
  expect {$layer in {M1 M2 M5 M8 M9}} "$count supply straps on $layer"
}
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    expect {[info exists pin_layers] && [dict exists $pin_layers $net $layer]} "$net has no block pin on $layer"
  }
}
verdict "grid on M1, M2, M5, M8 and M9 with block pins on M8 and M9" $problems

# scan chains
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst] && [reaches_port [[$inst findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}

proc driven_from {iterm port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [is_buffer [$driver getInst]]} {
        set next [[$driver getInst] findITerm A]
      }
    }
    if {$next eq ""} {
      return 0
    }
    set iterm $next
  }
  return 0
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set next [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

set problems {}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set domain [expr {$chain == $ring_chain ? "ring_clk" : "pix_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [$bterm getNet]]
  set length 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      expect 0 "chain $chain branches or stops after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $loads] scan loads)"
      break
    }
    set inst [lindex $loads 0]
    set master [[$inst getMaster] getName]
    if {[string match DLL* $master]} {
      expect {$master eq $lockup_master} "chain $chain ends in $master"
      expect {$last ne "" && ![string match *_sync.first_stage* [$last getName]]} "chain $chain ends on [expr {$last eq {} ? {nothing} : [$last getName]}]"
      set latch_clock [clock_root [$inst findITerm CLK]]
      expect {$last eq "" || ($latch_clock ne "" && $latch_clock eq [clock_root [$last findITerm CLK]])} "chain $chain lockup latch is not on the clock of its last flip-flop"
      expect {[reaches_port [[$inst findITerm Q] getNet] "scan_out\[$chain\]"]} "chain $chain lockup latch does not drive scan_out\[$chain\]"
      break
    }
    if {[dict exists $on_chain $inst]} {
      expect 0 "[$inst getName] is on chains [dict get $on_chain $inst] and $chain"
      break
    }
    dict set on_chain $inst $chain
    set root [clock_root [$inst findITerm CLK]]
    expect {$root eq $domain} "[$inst getName] on chain $chain is clocked from $root"
    incr length
    set last $inst
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  lappend lengths $length
  puts "chain $chain: $length flip-flops"
}
set pixel_lengths [lrange $lengths 0 [expr {$pixel_chains - 1}]]
set longest [tcl::mathfunc::max {*}$pixel_lengths]
set shortest [tcl::mathfunc::min {*}$pixel_lengths]
expect {$longest > 0 && ($longest - $shortest) <= $chain_balance * $longest} "pixel chains run from $shortest to $longest flip-flops"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    expect 0 "[$inst getName] is a $master, not a scan flip-flop"
  } elseif {[string match SDFH* $master]} {
    if {![dict exists $on_chain $inst]} {
      expect 0 "[$inst getName] is on no chain"
    }
    expect {[driven_from [$inst findITerm SE] scan_en]} "[$inst getName] SE is not on scan_en"
  } elseif {[string match ICG* $master]} {
    expect {[driven_from [$inst findITerm SE] test_mode]} "clock gate [$inst getName] SE is not on test_mode"
  }
}
verdict "eight scan chains, balanced, each ending in a lockup latch" $problems

puts "$failures checks failed"
exit [expr {$failures > 0}]
