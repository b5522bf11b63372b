read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macros
  }
  switch -glob -- $name {
    TAPCELL* {return taps}
    FILLER* - DECAP* {return fill}
    TIE* {return ties}
    ICG* {return "clock gates"}
    DFF* - SDF* {return flip-flops}
    DLL* - DHL* {return latches}
    BUF* - HB* {return buffers}
    INV* {return inverters}
  }
  return logic
}

set kinds {logic inverters buffers flip-flops latches "clock gates" ties taps fill macros}
set counts [dict create]
set areas [dict create]
foreach kind $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
set flavors [dict create L 0 SL 0 R 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $master]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind in {taps fill macros}} {
    continue
  }
  if {[regexp {_ASAP7_75t_([[:alpha:]]+)$} [$master getName] -> flavor] && [dict exists $flavors $flavor]} {
    dict incr flavors $flavor
  } else {
    dict incr flavors other
  }
}

set cells 0
set cell_area 0.0
set report [open $::env(COUNT_REPORT) w]
puts $report [format "%-12s %8s %10s" kind cells "area um2"]
foreach kind $kinds {
  puts $report [format "%-12s %8d %10.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ni {taps fill macros}} {
    incr cells [dict get $counts $kind]
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
}
puts $report [format "%-12s %8d %10.1f" "cells" $cells $cell_area]
puts $report [format "%-12s %8d %10.1f" "buffers out" [expr {$cells - [dict get $counts buffers] - [dict get $counts ties]}] \
  [expr {$cell_area - [dict get $areas buffers] - [dict get $areas ties]}]]
puts $report ""
dict for {flavor count} $flavors {
  puts $report [format "vt %-8s %8d %9.1f%%" $flavor $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
close $report
puts [exec cat $::env(COUNT_REPORT)]
