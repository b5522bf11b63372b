source flow/open.tcl
source eco/lists.tcl
package require json

# the released database, named from the project's root
set released $::env(ECO_RELEASED)
if {[file pathtype $released] ne "relative"} {
  error "eco: ECO_RELEASED must be relative to the project's root"
}
open_design [file join {*}[lrepeat [llength [file split $build_dir]] ..] $released]
set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $build_dir/cones.json]
set cones [json::json2dict [read $channel]]
close $channel
set max_leaf_sinks 8
set tie_masters {0 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L}

# The database escapes the brackets of flattened names, and registers end in the type that Yosys gave them.
proc base_name {name} {
  set name [string map {\\ {}} $name]
  set cut [string first {$_} $name]
  return [expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}]
}

proc db_name {name} {
  return [string map {\\ {} [ \\[ ] \\]} $name]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# released state
set released_nets {}
foreach net [$block getNets] {
  dict set released_nets [$net getName] [connections $net]
}
set released_cells {}
set registers {}
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] 1
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] eq "BLOCK"} {
    dict set registers [base_name [$inst getName]] $inst
  }
}

# fill comes back in the final stage wherever no new cell sits
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set channel [open $build_dir/released_fill.txt w]
puts $channel [join $fill \n]
close $channel
puts "eco: [llength $fill] fill cells set aside"

# cut the changed registers' inputs
set swept {}
dict for {base change} [dict get $cones changed] {
  if {![dict exists $registers $base]} {
    error "eco: changed register $base is not in the released database"
  }
  set inst [dict get $registers $base]
  foreach pin [dict get $change pins] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
      lappend swept $net
    }
  }
}

# remove the logic left without loads
set removed {}
while {[llength $swept]} {
  set net [lindex $swept end]
  set swept [lrange $swept 0 end-1]
  if {[loads $net] > 0} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend swept $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells removed"

# nets of the synthesized change
set boundary [dict get $cones boundary]
set created {}

proc eco_net {name} {
  global block boundary registers
  if {[dict exists $boundary $name]} {
    set edge [dict get $boundary $name]
    switch [dict get $edge kind] {
      seq {
        set base [dict get $edge base]
        if {![dict exists $registers $base]} {
          error "eco: no register $base for net $name"
        }
        set net [[[dict get $registers $base] findITerm [dict get $edge pin]] getNet]
        if {$net eq "NULL"} {
          error "eco: $base/[dict get $edge pin] drives no net"
        }
        return $net
      }
      port {
        set port [$block findBTerm [dict get $edge name]]
        if {$port eq "NULL"} {
          error "eco: no port [dict get $edge name]"
        }
        # Logic reads an input behind its whole chain of hold and port buffers, each the only load of the net before
        # it. The driver's pin is no load: in run R7, counting it stopped the walk at the first hold buffer, whose
        # weak output then drove a new cell's wire too.
        set net [$port getNet]
        while {[llength [$net getBTerms]] == ($net eq [$port getNet])} {
          set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
          if {[llength $sinks] != 1 || ![regexp {^(BUF|HB)} [[[lindex $sinks 0] getMaster] getName]]} {
            break
          }
          set net [[[lindex $sinks 0] findITerm Y] getNet]
        }
        return $net
      }
      const {
        return [list const [dict get $edge value]]
      }
    }
    error "eco: unknown edge of net $name"
  }
  set eco_name [db_name eco_net_$name]
  set net [$block findNet $eco_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $eco_name]
    $net setSigType SIGNAL
  }
  return $net
}

proc connect {inst pin net} {
  global block db tie_masters created
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[lindex $net 0] eq "const"} {
    set value [lindex $net 1]
    set tie [odb::dbInst_create $block [$db findMaster [dict get $tie_masters $value]] eco_tie_[$inst getName]_$pin]
    lappend created $tie
    set net [odb::dbNet_create $block eco_tie_net_[$inst getName]_$pin]
    $net setSigType SIGNAL
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  }
  $iterm connect $net
}

proc place_cell {master name} {
  global block db created
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is in the released database"
  }
  set inst [odb::dbInst_create $block $cell $name]
  lappend created $inst
  return $inst
}

# new registers keep their names and become scan twins as in 1.0, cone cells get an eco_ prefix
proc scan_twin {master} {
  global scan_twins
  if {![regexp {^(DFF[[:alnum:]]+)_ASAP7_75t_([[:alpha:]]+)$} $master -> flop flavor] ||
      ![dict exists $scan_twins $flop]} {
    error "eco: new register type $master has no scan twin"
  }
  return [dict get $scan_twins $flop]_ASAP7_75t_$flavor
}

set clocked {}
dict for {base register} [dict get $cones new] {
  set inst [place_cell [scan_twin [dict get $register master]] [db_name [dict get $register instance]]]
  dict set registers $base $inst
}
dict for {base register} [dict get $cones new] {
  set inst [dict get $registers $base]
  dict for {pin net} [dict get $register connections] {
    set iterm [$inst findITerm $pin]
    if {[$iterm isClocked]} {
      if {$net ne "pix_clk"} {
        error "eco: new register $base is clocked by $net, not pix_clk"
      }
      lappend clocked $inst
    } elseif {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set output [odb::dbNet_create $block [db_name eco_net_$net]]
      $output setSigType SIGNAL
      $iterm connect $output
    }
  }
}
foreach cell [dict get $cones cells] {
  set inst [place_cell [dict get $cell master] [db_name eco_[dict get $cell name]]]
  dict for {pin net} [dict get $cell connections] {
    connect $inst $pin [eco_net $net]
  }
}
dict for {base register} [dict get $cones new] {
  set inst [dict get $registers $base]
  dict for {pin net} [dict get $register connections] {
    set iterm [$inst findITerm $pin]
    if {![$iterm isClocked] && [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      connect $inst $pin [eco_net $net]
    }
  }
}
dict for {base pins} [dict get $cones sinks] {
  if {[dict exists [dict get $cones changed] $base]} {
    set inst [dict get $registers $base]
    dict for {pin net} $pins {
      connect $inst $pin [eco_net $net]
    }
  } else {
    error "eco: changed output port $base is not handled"
  }
}
puts "eco: [llength $created] cells added"

# first places: the mean of the placed cells each new cell connects to, repeated so that chains settle
set core [$block getCoreArea]
set places {}
foreach inst $created {
  dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $created {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isClocked] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places [$neighbour getName]]} {
          lassign [dict get $places [$neighbour getName]] x y
        } else {
          lassign [center $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $created {
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

# ungated leaves of pix_clk, found from the port through the tree's buffers
set leaves {}
set front [list [[$block findBTerm pix_clk] getNet]]
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set registers_driven 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
      incr registers_driven
    } elseif {[string match BUF* [$master getName]] && [dict exists $released_cells [$inst getName]]} {
      lappend front [[$inst findITerm Y] getNet]
    }
  }
  if {$registers_driven > 0 && [$net getName] ne "pix_clk"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [$net getName] [list $net [center [$iterm getInst]] 0]
      }
    }
  }
}
puts "eco: [dict size $leaves] ungated leaves of pix_clk"

# each new register on the nearest leaf with room
set leaf_report {}
foreach inst $clocked {
  lassign [dict get $places [$inst getName]] x y
  set best {}
  set best_distance {}
  dict for {name leaf} $leaves {
    lassign $leaf net place added
    if {$added >= $max_leaf_sinks} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no leaf of pix_clk has room for [$inst getName]"
  }
  lassign [dict get $leaves $best] net place added
  [$inst findITerm CLK] connect $net
  dict set leaves $best [list $net $place [incr added]]
  lappend leaf_report [list [$inst getName] $best [format %.1f [expr {$best_distance / 1000.0}]]]
}

# legal sites for the new cells, with every released cell fixed and none under a released clock wire
proc is_new {inst} {
  global released_cells
  return [expr {![dict exists $released_cells [$inst getName]]}]
}
legalize is_new [clock_keep_out]

# scan: each new register goes into the pixel chain whose flip-flop lies nearest, just ahead of that flip-flop,
# so that chain ends, lockup latches and clocks stay as released
set channel [open [file join [file dirname $released] scan_chains.txt]]
set chains {}
foreach line [split [string trim [read $channel]] \n] {
  set words [regexp -all -inline {\S+} $line]
  lassign $words - chain count
  set names [lrange $words 3 end]
  if {[llength $names] != $count} {
    error "eco: released chain $chain lists [llength $names] flip-flops, not $count"
  }
  dict set chains $chain $names
}
close $channel
set candidates {}
dict for {chain names} $chains {
  if {$chain == $ring_chain} {
    continue
  }
  # A chain's head and a synchronizer's stages take no new register ahead of them, so that heads and the
  # synchronizer pairs stay as released.
  foreach name [lrange $names 1 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: chain $chain flip-flop $name is not in the database"
    }
    if {[string match *_sync.* $name]} {
      continue
    }
    lappend candidates [list $inst $chain {*}[center $inst]]
  }
}
set ahead {}
foreach inst $clocked {
  lassign [center $inst] x y
  set best {}
  foreach candidate $candidates {
    lassign $candidate flop chain a b
    set distance [expr {abs($a - $x) + abs($b - $y)}]
    if {$best eq {} || $distance < [lindex $best 2]} {
      set best [list $flop $chain $distance]
    }
  }
  lassign $best flop chain distance
  dict lappend ahead [$flop getName] [list $inst $chain $distance]
}
set scan_report {}
dict for {name joining} $ahead {
  set flop [$block findInst $name]
  set chain [lindex $joining 0 1]
  set feed [[$flop findITerm SI] getNet]
  set enable [[$flop findITerm SE] getNet]
  [$flop findITerm SI] disconnect
  set order {}
  foreach entry [lsort -real -decreasing -index 2 $joining] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $feed
    [$inst findITerm SE] connect $enable
    set feed [[$inst findITerm QN] getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block [$inst getName]_scan_out]
      $feed setSigType SIGNAL
      [$inst findITerm QN] connect $feed
    }
    lappend order [$inst getName]
    lappend scan_report [list [$inst getName] $chain $name [format %.1f [expr {[lindex $entry 2] / 1000.0}]]]
  }
  [$flop findITerm SI] connect $feed
  set names [dict get $chains $chain]
  set position [lsearch -exact $names $name]
  dict set chains $chain [linsert $names $position {*}$order]
}
set lengths [lmap chain [lsort -integer [dict keys $chains]] {
  if {$chain == $ring_chain} continue
  llength [dict get $chains $chain]
}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > $chain_balance * $longest} {
  error "eco: pixel chains run from $shortest to $longest flip-flops"
}
set channel [open $build_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set names [dict get $chains $chain]
  puts $channel "chain $chain [llength $names] [join $names { }]"
}
close $channel
puts "eco: [llength $scan_report] new registers stitched, pixel chains of $shortest to $longest flip-flops"
global_connect

# signal nets whose connections changed, the supplies aside
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $released_nets $name] || [dict get $released_nets $name] ne [connections $net]} {
    lappend touched $name
  }
}

set channel [open $build_dir/reports/netlist.txt w]
puts $channel "removed [llength $removed]"
puts $channel "added [llength $created]"
puts $channel "touched_nets [llength $touched]"
foreach name [lsort $removed] {
  puts $channel "removed $name"
}
foreach line [lsort [lmap inst $created {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]}]] {
  puts $channel "added [join $line]"
}
foreach line $leaf_report {
  puts $channel "leaf {*}$line"
}
foreach line [lsort $scan_report] {
  puts $channel "scan {*}$line"
}
dict for {chain names} $chains {
  puts $channel "chain $chain [llength $names]"
}
close $channel
set channel [open $build_dir/1_touched.txt w]
puts $channel [join [lsort $touched] \n]
close $channel
set channel [open $build_dir/1_added.txt w]
puts $channel [join [lsort [lmap inst $created {$inst getName}]] \n]
close $channel

save_design 1_netlist.odb
