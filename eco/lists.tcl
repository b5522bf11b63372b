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
