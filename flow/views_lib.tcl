source flow/open.tcl
set corner $::env(VIEWS_CORNER)
set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}

# Only this corner's Liberty is loaded. With several corners in one process every model got the slow corner's
# clock-to-output.
open_design $::env(VIEWS_DB) [list $corner [string toupper $corner]]
read_spef $views_dir/icc_$corner.spef
read_sdc constraints/icc_views.sdc
set_propagated_clock [all_clocks]

# The forwarded clock is left out of the model. Defined on its own output port it gave ring_clk_out arcs from
# itself, and without it the port takes its arcs from ring_clk, where the top defines the clock again.
delete_generated_clock [get_clocks ring_clk_out]

set start [clock milliseconds]
set file $views_dir/icc_$corner.lib
write_timing_model -library_name icc_$corner -cell_name icc $file
puts [format "timing model %s in %.1f s" $file [expr {([clock milliseconds] - $start) / 1000.0}]]

set channel [open $file]
set text [read $channel]
close $channel

# SRAM estimate note
set note "Timing through the fakeram7_256x32 SRAMs rests on their typical-only model and is an estimate."
if {![regsub {\n  comment\s*: "";} $text "\n  comment : \"$note\";" text]} {
  error "$file has no empty library comment to fill"
}

# liberty text
proc pin_span {text name} {
  if {![regexp -indices "\n    pin\\(\"[string map {[ \\[ ] \\]} $name]\"\\) \\{\n.*?\n    \\}\n" $text span]} {
    error "the model has no pin $name"
  }
  return $span
}

proc timing_groups {block} {
  return [regexp -all -inline {\n      timing\(\) \{\n.*?\n      \}} $block]
}

proc group_attribute {group name} {
  if {![regexp "\n\\s*$name : \"?(\[^\";\]+)\"?;" $group -> value]} {
    return ""
  }
  return $value
}

proc table_span {group table} {
  set pattern [format {%s\(\w+\) \{[^\}]*values\("([^"]*)"\)} $table]
  if {![regexp -indices $pattern $group -> span]} {
    error "timing group has no $table table"
  }
  return $span
}

proc set_table {group table values} {
  set span [table_span $group $table]
  if {[llength [split [string range $group {*}$span] ,]] != [llength $values]} {
    error "the $table table has another size than its template"
  }
  return [string replace $group {*}$span [join $values ,]]
}

proc shift_table {group table delta} {
  set values [split [string range $group {*}[table_span $group $table]] ,]
  return [set_table $group $table [lmap value $values {format %.5f [expr {$value + $delta}]}]]
}

# The model writer gives the forwarded clock one arc from each edge of ring_clk, each with a table for the other
# transition that belongs to no clock path. Only the clock's own transitions are kept, as one positive-unate arc, so
# that the top can trace ring_clk_out back to ring_clk.
set span [pin_span $text ring_clk_out]
set groups {}
foreach group [timing_groups [string range $text {*}$span]] {
  if {[group_attribute $group related_pin] eq "ring_clk"} {
    dict set groups [group_attribute $group timing_type] $group
  }
}
set tables {}
foreach {edge table} {rising_edge cell_rise rising_edge rise_transition falling_edge cell_fall falling_edge fall_transition} {
  if {![dict exists $groups $edge] || ![regexp "$table\\(\\w+\\) \\{\[^\}\]*\\}" [dict get $groups $edge] found]} {
    error "$file has no $table on the $edge arc of ring_clk_out"
  }
  append tables "        $found\n"
}
set capacitance [group_attribute [string range $text {*}$span] capacitance]
set arc "    pin(\"ring_clk_out\") {\n      direction : output;\n      capacitance : $capacitance;\n      timing() {\n"
append arc "        related_pin : \"ring_clk\";\n        timing_sense : positive_unate;\n        timing_type : combinational;\n"
append arc "$tables      }\n    }\n"
set text [string replace $text {*}$span "\n$arc"]

# input checks with the sign-off derates
# The model writer sets the derates aside, so its setup and hold values are those of an analysis without on-chip
# variation. A die's derates cannot restore them: -cell_delay leaves check arcs alone, and the check value is negative
# where the insertion exceeds the data path. Each input check is therefore moved by the port's slack without derates
# less its slack with the derates of the constraints (late data and early clock for setup, early data and late clock
# for hold), measured on the netlist for each launching transition and capturing clock. Here the derates are still
# set; the slacks without them are taken further down.
# the inputs that carry checks: every input but the clocks and the inputs held by case analysis in the functional
# mode that the models are written in
proc checked_inputs {} {
  global clock_ports
  return [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {[dict exists $clock_ports $name] || $name in {scan_en test_mode} ? [continue] : $port}
  }]
}

proc input_slacks {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach port [checked_inputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000 \
          -endpoint_path_count 1] {
          if {[$end target_clk] eq "NULL" || [$end target_clk] eq ""} {
            continue
          }
          set key [list $name [get_name [$end target_clk]] $rf $side]
          set slack [sta::time_sta_ui [$end slack]]
          dict set found $key [expr {[dict exists $found $key] ? min([dict get $found $key], $slack) : $slack}]
        }
      }
    }
  }
  return $found
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}
set derated_slacks [input_slacks]

# The rest is measured as the model writer sees the design, without derates and port loads.
unset_timing_derate
set_load 0 [all_outputs]
report_worst_slack -max

# clock insertion
# Registers and SRAMs count as sinks, clock gates do not. The figures go into the latency file, one line for each
# clock and corner.
set lines {}
foreach clock {pix_clk ring_clk} {
  set arrivals {}
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $cell] && $cell ne $sram_master} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {$clock eq "pix_clk"} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == clk"] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals] || [lsearch -not -regexp $arrivals {^-?[\d.]+$}] >= 0} {
    error "$clock reaches a sink without an arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "insertion     %-8s %s  mean %.1f ps, %.1f to %.1f ps over %d sinks" $clock $corner $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
set latency_file $views_dir/icc_latency.txt
set channel [open $latency_file]
set kept [lsearch -all -inline -not -regexp [split [string trimright [read $channel]] \n] "^insertion +\\S+ +$corner "]
close $channel
set channel [open $latency_file w]
puts $channel [join [concat $kept $lines] \n]
close $channel

# arrivals by launching clock edge
proc clocked_arrivals {port} {
  global clock_ports
  set found {}
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge] || $clock ni [dict values $clock_ports]} {
          continue
        }
        set key [list $clock $edge $rf $side]
        set time [sta::time_sta_ui [$path arrival]]
        dict set found $key [expr {[dict exists $found $key] ? [tcl::mathfunc::$side [dict get $found $key] $time] : $time}]
      }
      $paths finish
    }
  }
  return $found
}

# The model writer takes only the late arrival at each output, so a top would read the early clock-to-output as the
# late one. Each clocked arc gets a copy for min analysis, moved by the early less the late arrival. Since the copy is
# never slower, an STA that merges parallel arcs picks it only for min paths. OpenSTA maps two arcs that match in pins,
# type and conditions onto the first one's tables, so the copy carries an sdf_cond of its own.
set early_arcs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set span [pin_span $text $name]
  set block [string range $text {*}$span]
  set groups [timing_groups $block]
  if {![llength $groups]} {
    continue
  }
  set arrivals [clocked_arrivals $port]
  foreach group $groups {
    set related [group_attribute $group related_pin]
    set type [group_attribute $group timing_type]
    switch $type {
      rising_edge {set edges {^ ^}}
      falling_edge {set edges {v v}}
      combinational {
        if {[group_attribute $group timing_sense] ne "positive_unate"} {
          error "$name has a [group_attribute $group timing_sense] arc from $related"
        }
        set edges {^ v}
      }
      default {error "$name has an arc of type $type"}
    }
    if {![dict exists $clock_ports $related]} {
      error "$name has an arc from $related, which carries no clock"
    }
    set clock [dict get $clock_ports $related]
    set early $group
    foreach rf {rise fall} edge $edges {
      set early_key [list $clock $edge $rf min]
      set late_key [list $clock $edge $rf max]
      if {![dict exists $arrivals $early_key] || ![dict exists $arrivals $late_key]} {
        error "$name has no $rf arrival from the $edge edge of $clock"
      }
      set delta [expr {[dict get $arrivals $early_key] - [dict get $arrivals $late_key]}]
      set early [shift_table $early cell_$rf $delta]
    }
    regsub {(\n\s*timing_type : \w+;)} $early "\\1\n        sdf_cond : \"early\";" early
    set block [string map [list $group "$group$early"] $block]
    incr early_arcs
  }
  set text [string replace $text {*}$span $block]
}
puts "early arcs $early_arcs"

# The model writer subtracts the capturing register's clock latency from every setup margin, also on paths under
# set_max_delay -ignore_clock_latency, whose required time never holds that latency. The reset inputs are such paths,
# so their setup values are written again as the data delay plus the setup time of the register.
foreach port $reset_inputs {
  set name [get_full_name $port]
  set margins {}
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      if {![$end is_path_delay]} {
        error "$name reaches [get_full_name [$end pin]] outside its max delay"
      }
      set clock [get_name [$end target_clk]]
      set margin [sta::time_sta_ui [expr {[$end data_arrival_time] + [$end margin]}]]
      set key [list $clock $rf]
      dict set margins $key [expr {[dict exists $margins $key] ? max([dict get $margins $key], $margin) : $margin}]
    }
  }
  set span [pin_span $text $name]
  set block [string range $text {*}$span]
  set groups [timing_groups $block]
  if {[llength $groups] != 1 || [group_attribute [lindex $groups 0] timing_type] ne "setup_rising"} {
    error "$name has other arcs than one setup check"
  }
  set group [lindex $groups 0]
  set clock [dict get $clock_ports [group_attribute $group related_pin]]
  set fixed $group
  foreach rf {rise fall} {
    if {![dict exists $margins [list $clock $rf]]} {
      error "$name has no $rf path to a register on $clock"
    }
    set margin [dict get $margins [list $clock $rf]]
    regexp [format {%s_constraint\(scalar\) \{\s*values\("([^"]*)"\)} $rf] $fixed -> written
    puts [format "%s %s setup to %s: written %.1f ps, latency ignored %.1f ps" $name $rf $clock $written $margin]
    set fixed [shift_table $fixed ${rf}_constraint [expr {$margin - $written}]]
  }
  set text [string replace $text {*}$span [string map [list $group $fixed] $block]]
}

# Each input check now takes the derates: the value moves by the slack without them less the slack with them.
set underated_slacks [input_slacks]
set moved 0
set largest {setup {0.0 -} hold {0.0 -}}
foreach port [checked_inputs] {
  set name [get_full_name $port]
  set span [pin_span $text $name]
  set block [string range $text {*}$span]
  set groups [timing_groups $block]
  if {![llength $groups]} {
    error "$name has no check in the model"
  }
  foreach group $groups {
    set type [group_attribute $group timing_type]
    if {![regexp {^(setup|hold)_rising$} $type -> check]} {
      error "$name has an arc of type $type"
    }
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set clock [dict get $clock_ports [group_attribute $group related_pin]]
    set fixed $group
    foreach rf {rise fall} {
      set key [list $name $clock $rf $side]
      if {![dict exists $derated_slacks $key] || ![dict exists $underated_slacks $key]} {
        error "$name has no $rf $check path to a register on $clock"
      }
      set delta [expr {[dict get $underated_slacks $key] - [dict get $derated_slacks $key]}]
      if {$delta < 0.0} {
        error [format "%s %s %s on %s: the derates add %.1f ps of slack" $name $rf $check $clock [expr {-$delta}]]
      }
      if {$delta > [lindex [dict get $largest $check] 0]} {
        dict set largest $check [list $delta "$name $rf"]
      }
      set fixed [shift_table $fixed ${rf}_constraint $delta]
    }
    set block [string map [list $group $fixed] $block]
    incr moved
  }
  set text [string replace $text {*}$span $block]
}
puts [format "input checks with derates: %d arcs, setup moved up to %.1f ps (%s), hold up to %.1f ps (%s)" $moved \
  {*}[dict get $largest setup] {*}[dict get $largest hold]]

# output slews
# The model writer takes each output slew from the driving cell's table at a lumped load, which came out 11 ps low on
# the longest video nets. The transition tables are measured again on the netlist at each load of the template, less
# the capacitance of the model's pin, with the late slew for the late arcs and the early slew for the early ones.
# OpenSTA keeps a net's reduced parasitics when its load changes, so the port nets' parasitics are read again after
# each change.
if {![regexp {lu_table_template\(\w+\) \{[^\}]*index_1\("([^"]*)"\)} $text -> loads]} {
  error "$file has no table template"
}
set start [clock milliseconds]
set port_spef $build_dir/tmp/views/ports.spef
set slews {}
foreach load [split $loads ,] {
  foreach port [all_outputs] {
    set capacitance [group_attribute [string range $text {*}[pin_span $text [get_full_name $port]]] capacitance]
    set_load [expr {max(0.0, $load - $capacitance)}] $port
  }
  read_spef $port_spef
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach side {max min} {
      foreach rf {rise fall} {
        dict lappend slews [list [get_full_name $port] $side $rf] [get_property $pin slew_${side}_$rf]
      }
    }
  }
}
set measured 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set span [pin_span $text $name]
  set block [string range $text {*}$span]
  foreach group [timing_groups $block] {
    set side [expr {[group_attribute $group sdf_cond] eq "early" ? "min" : "max"}]
    set fixed $group
    foreach rf {rise fall} {
      set values [dict get $slews [list $name $side $rf]]
      if {[lsearch -not -regexp $values {^[\d.]+$}] >= 0} {
        error "$name has no $side $rf slew at every load"
      }
      set fixed [set_table $fixed ${rf}_transition [lmap value $values {format %.5f $value}]]
    }
    set block [string map [list $group $fixed] $block]
    incr measured
  }
  set text [string replace $text {*}$span $block]
}
puts [format "transition tables measured on %d arcs in %.1f s" $measured \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

set channel [open $file w]
puts -nonewline $channel $text
close $channel
