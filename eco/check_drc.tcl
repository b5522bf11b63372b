source eco/lists.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set strip $::env(ECO_STRIP)
set strips $::env(ECO_STRIPS)

# the clock nets, which no ECO stage releases, for telling the markers that no routing round can mend
if {$strip == 0} {
  write_list $::env(ECO_REPORT).clock_nets [lmap net [$block getNets] {
    expr {[is_clock $net] ? [$net getName] : [continue]}
  }]
}

# The router's checker takes over 40 GB on the whole die, so it runs on one of several strips, which overlap by 1 um.
set die [$block getDieArea]
set overlap [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {([$die xMax] - [$die xMin]) / $strips}]
set left [expr {max([$die xMin], [$die xMin] + $strip * $width - $overlap)}]
set right [expr {min([$die xMax], [$die xMin] + ($strip + 1) * $width + $overlap)}]
foreach net [$block getNets] {
  $net clearGuides
}
drt::check_drc -output_file $::env(ECO_REPORT) -box [list $left [$die yMin] $right [$die yMax]]
