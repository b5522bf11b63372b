source flow/open.tcl
open_design $::env(CHECK_DB)
set block [ord::get_db_block]

foreach {name variable} {CHECK_INSERTION_LIMIT insertion_limit CHECK_SKEW_LIMIT skew_limit} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# A routed database is extracted, any other is estimated from placement.
set routed [is_routed]
set ::clock_tree_built 1
if {$routed} {
  file mkdir $build_dir/tmp
  set spef $build_dir/tmp/[file rootname $::env(CHECK_DB)]_clock.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
read_constraints func
set_propagated_clock [all_clocks]

# sinks: every register clock pin of pix_clk, clock gates aside, and every SRAM clock pin
set sinks {}
foreach pin [get_pins [all_registers -clock pix_clk -clock_pins]] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $cell] && $cell ne $sram_master} {
    lappend sinks $pin
  }
}
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sinks [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    incr srams
  }
}

set arrivals {}
set missing {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    lappend missing [get_full_name $pin]
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]

set failures 0
if {[llength $missing]} {
  puts "FAIL [llength $missing] sinks have no clock arrival, for example [lindex $missing 0]"
  incr failures
}
if {$srams != 9 || [llength $arrivals] < 2} {
  puts "FAIL found $srams SRAM clock pins and [llength $arrivals] timed sinks"
  exit 1
}

lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "sinks          %d (%d SRAM clock pins)" [llength $arrivals] $srams]
puts [format "parasitics     %s" [expr {$routed ? "extracted" : "estimated from placement"}]]
puts [format "earliest       %.1f ps  %s" $earliest $earliest_pin]
puts [format "latest         %.1f ps  %s" $latest $latest_pin]
set registers {}
foreach entry $arrivals {
  lassign $entry arrival pin
  if {[string match *u_macro/clk $pin]} {
    puts [format "sram           %.1f ps  %s" $arrival $pin]
  } else {
    lappend registers $arrival
  }
}
puts [format "registers      %.1f to %.1f ps, mean %.1f ps" [lindex $registers 0] [lindex $registers end] \
  [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]

foreach {figure value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s %-9s %.1f ps, limit %.1f ps" $verdict $figure $value $limit]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
exit [expr {$failures > 0}]
