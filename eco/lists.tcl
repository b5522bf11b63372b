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
