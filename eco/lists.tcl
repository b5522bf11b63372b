proc read_list {file} {
  set channel [open $file]
  set items [lsearch -all -inline -not -exact [split [string trim [read $channel]] \n] {}]
  close $channel
  return $items
}

proc write_list {file items} {
  set channel [open $file w]
  if {[llength $items]} {
    puts $channel [join [lsort $items] \n]
  }
  close $channel
}

proc connections {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

# A wire's shapes, each with the layers that it takes
proc wire_shapes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend boxes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc is_clock {net} {
  return [expr {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"}]
}

# Boxes of the clock nets' wires and vias on the layers of the cells' pins and obstructions (M1, V1 and M2), which
# stay fixed through every ECO stage: no cell that is placed or moved may go under them.
proc clock_keep_out {} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ![is_clock $net] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape layers x1 y1 x2 y2
      if {"M1" in $layers || "M2" in $layers} {
        lappend boxes [list $x1 $y1 $x2 $y2]
      }
    }
  }
  return [lsort -unique $boxes]
}

# Legalizes the placed cells for which the rule, a command prefix given the cell, answers 1, with every other placed
# cell locked. The boxes of keep_out are placement blockages while it runs, so the legalizer cannot choose a site
# over them. Every movable cell is checked against them afterwards; the cells that moved are returned.
proc legalize {rule {keep_out {}}} {
  set block [ord::get_db_block]
  set locked {}
  set movable {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[{*}$rule $inst]} {
      dict set movable $inst [$inst getLocation]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages [lmap box $keep_out {odb::dbBlockage_create $block {*}$box}]
  set failed [catch {detailed_placement} message]
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "eco: legalization of [dict size $movable] cells failed: $message"
  }
  check_placement -verbose
  set moved {}
  dict for {inst location} $movable {
    if {[$inst getLocation] ne $location} {
      lappend moved $inst
    }
  }
  set over [cells_over [dict keys $movable] $keep_out]
  if {[llength $over]} {
    error "eco: the legalizer put [llength $over] cells over a kept-out box: [join $over]"
  }
  puts "eco: [dict size $movable] cells legalized, [llength $moved] moved, [llength $locked] locked,\
    [llength $keep_out] boxes kept out"
  return $moved
}

# names of the cells whose outline overlaps one of the boxes
proc cells_over {cells boxes} {
  set bin 5000
  set grid {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
      for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
        dict lappend grid $x,$y $box
      }
    }
  }
  set over {}
  foreach inst $cells {
    set outline [$inst getBBox]
    set a [$outline xMin]
    set b [$outline yMin]
    set c [$outline xMax]
    set d [$outline yMax]
    set hit 0
    for {set x [expr {$a / $bin}]} {$x <= $c / $bin && !$hit} {incr x} {
      for {set y [expr {$b / $bin}]} {$y <= $d / $bin && !$hit} {incr y} {
        if {![dict exists $grid $x,$y]} {
          continue
        }
        foreach box [dict get $grid $x,$y] {
          lassign $box x1 y1 x2 y2
          if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend over [$inst getName]
    }
  }
  return $over
}
