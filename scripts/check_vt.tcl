set database build/flow/5_detail_place.odb
if {[info exists ::env(VT_DB)]} {
  set database $::env(VT_DB)
}
set slvt_limit 35.0
if {[info exists ::env(VT_SLVT_LIMIT)]} {
  set slvt_limit $::env(VT_SLVT_LIMIT)
}
if {![file exists $database]} {
  puts "FAIL threshold voltage mix: $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# cells by flavour
# Macros, taps, fill and tie cells are counted apart and stay out of the share.
set counts [dict create L 0 SL 0 R 0 macros 0 taps 0 fill 0 ties 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    lappend unknown $name
  }
}

set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
puts [format "%-28s %8s %8s" flavour cells share]
foreach {flavor label} {L "LVT (_L)" SL "SLVT (_SL)" R "RVT (_R)"} {
  set count [dict get $counts $flavor]
  puts [format "%-28s %8d %7.1f%%" $label $count [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}
puts [format "%-28s %8d" "cells" $cells]
foreach kind {macros taps fill ties} {
  puts [format "%-28s %8d" "$kind, not counted" [dict get $counts $kind]]
}

if {[llength $unknown]} {
  puts "FAIL threshold voltage mix: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL threshold voltage mix: no cells in $database"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $slvt_limit} {
  puts [format "FAIL threshold voltage mix: SLVT is %.1f%% of the cells, over the limit of %.1f%%" $share $slvt_limit]
  exit 1
}
puts [format "PASS threshold voltage mix: SLVT is %.1f%% of the cells, limit %.1f%%" $share $slvt_limit]
