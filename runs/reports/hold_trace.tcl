# Hold paths of chosen endpoints at FF, one database, one corner and one mode a session, for a comparison between
# 1.0's routed database and the ECO's. Reads only; writes the report to TRACE_OUT.
#   TRACE_DB    database name under BUILD_DIR (final.odb)
#   TRACE_SPEF  its extracted parasitics
#   TRACE_MODE  func or shift
#   TRACE_PINS  endpoint pins, separated by spaces
#   TRACE_OUT   report file
# Run from the checkout: BUILD_DIR=... TRACE_DB=... openroad -no_init -exit runs/reports/hold_trace.tcl
source flow/open.tcl
open_design $::env(TRACE_DB) [list fast [dict get $timing_corners fast]]
read_spef $::env(TRACE_SPEF)
read_constraints $::env(TRACE_MODE)
set_propagated_clock [all_clocks]

set out [open $::env(TRACE_OUT) w]
puts $out "# written by runs/reports/hold_trace.tcl: $::env(BUILD_DIR)/$::env(TRACE_DB), FF, $::env(TRACE_MODE)"
foreach name $::env(TRACE_PINS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    close $out
    error "hold_trace: no single pin $name"
  }
  puts $out "\n## $name"
  tee -quiet -variable text [list report_checks -path_delay min -to $pin -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    close $out
    error "hold_trace: no hold path to $name"
  }
  puts $out $text
}
close $out
