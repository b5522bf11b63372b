source flow/open.tcl
set mode $::env(VIEWS_MODE)
set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set corners {ss SS tt TT ff FF}
set written $views_dir/icc_$mode.sdc
set compare_dir $build_dir/tmp/views
file mkdir $compare_dir

# The written file is read back in plain sta on the hand-off netlist, without the project's scripts, and must give
# the same constraints as the source. Plain sta has no suppress_message, which read_libraries needs, so the
# libraries are read here.
if {[info exists ::env(VIEWS_READ_BACK)]} {
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach vt $vt_flavors {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*] {
          read_liberty -corner $corner $lib
        }
      }
    }
    read_liberty -corner $corner $sram_lib
  }
  read_verilog $views_dir/icc.v
  link_design icc
  read_sdc $written
  write_sdc $compare_dir/${mode}_written.sdc
  exit 0
}

open_design $::env(VIEWS_DB) $corners
if {[is_routed]} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $views_dir/icc_$corner.spef
  }
  set ::clock_tree_built 1
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set ::clock_tree_built 0
}

# Each command of the source is run as it stands, and written again with its variables, expressions and procedure
# calls replaced by their values. Object lists keep the query that made them.
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
  set_propagated_clock set_timing_derate set_driving_cell set_input_transition set_load set_case_analysis
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
set query_text {}
set reference_pins {}
set output {}
set group {comments {} commands {}}

# words of a command, each bracketed or braced part kept whole
proc words {text} {
  set found {}
  set word ""
  set depth 0
  foreach char [split $text ""] {
    if {$depth == 0 && [string is space $char]} {
      if {$word ne ""} {
        lappend found $word
        set word ""
      }
      continue
    }
    if {$char in {[ \{}} {
      incr depth
    } elseif {$char in {] \}}} {
      incr depth -1
    }
    append word $char
  }
  if {$word ne ""} {
    lappend found $word
  }
  return $found
}

proc number {value} {
  return [string trimright [string trimright [format %.4f $value] 0] .]
}

proc value_text {value} {
  if {[string is double -strict $value]} {
    return [number $value]
  }
  if {[llength $value] && [sta::is_object [lindex $value 0]]} {
    set types [lsort -unique [lmap object $value {sta::object_type $object}]]
    if {[llength $types] != 1} {
      error "a value mixes objects of types $types"
    }
    set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
      LibertyCell get_lib_cells} [lindex $types 0]]
    set names [lmap object $value {get_full_name $object}]
    return "\[$query [expr {[llength $names] == 1 ? $names : [list $names]}]\]"
  }
  if {[llength $value] == 1 && [regexp {^[-\w.]+$} $value]} {
    return $value
  }
  error "cannot write '$value' as one SDC word"
}

proc word_text {word} {
  global query_text queries
  set expand [string match "{\\*}*" $word]
  if {$expand} {
    set word [string range $word 3 end]
  }
  if {[regexp {^\$(\w+)$} $word -> variable]} {
    if {[dict exists $query_text $variable]} {
      return [dict get $query_text $variable]
    }
    set value [set ::$variable]
  } elseif {[string index $word 0] eq "\[" && [string index $word end] eq "\]"} {
    set inner [words [string range $word 1 end-1]]
    if {[lindex $inner 0] in $queries} {
      return "\[[join [lmap part $inner {word_text $part}]]\]"
    }
    set value [uplevel #0 [string range $word 1 end-1]]
  } elseif {[string index $word 0] eq "\{" || ([string first "\$" $word] < 0 && [string first "\[" $word] < 0)} {
    return $word
  } else {
    error "cannot resolve the word $word"
  }
  if {$expand} {
    if {[llength $value] % 2 == 0 && [dict exists $value -reference_pin] && [dict exists $value -clock]} {
      dict set ::reference_pins [dict get $value -clock] [get_full_name [dict get $value -reference_pin]]
    }
    return [join [lmap part $value {value_text $part}]]
  }
  return [value_text $value]
}

proc propagated {} {
  return [lsort [lmap clock [all_clocks] {expr {[$clock is_propagated] ? [get_name $clock] : [continue]}}]]
}

proc close_group {} {
  global group output
  if {[llength [dict get $group commands]]} {
    if {[llength $output]} {
      lappend output ""
    }
    lappend output {*}[dict get $group comments] {*}[dict get $group commands]
  }
  set group {comments {} commands {}}
}

proc resolve {file} {
  global group query_text sdc_commands queries
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set command ""
  foreach line $lines {
    if {$command eq ""} {
      if {[string trim $line] eq ""} {
        close_group
        continue
      }
      if {[string index [string trim $line] 0] eq "#"} {
        if {[llength [dict get $group commands]]} {
          close_group
        }
        dict lappend group comments $line
        continue
      }
    }
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command ""
    set parts [words $text]
    set name [lindex $parts 0]
    if {$name eq "source"} {
      set sourced [lindex $parts 1]
      if {[string match constraints/* $sourced]} {
        resolve $sourced
      } else {
        uplevel #0 $text
      }
      continue
    }
    set before [propagated]
    uplevel #0 $text
    set after [propagated]
    if {$after ne $before} {
      set new [lmap clock $after {expr {$clock in $before ? [continue] : $clock}}]
      dict lappend group commands "set_propagated_clock \[get_clocks [list $new]\]"
    }
    if {$name eq "set"} {
      set value [lindex $parts 2]
      if {[string index $value 0] eq "\[" && [lindex [words [string range $value 1 end-1]] 0] in $queries} {
        dict set query_text [lindex $parts 1] [word_text $value]
      }
      continue
    }
    if {$name ni $sdc_commands} {
      error "$file: cannot write '$text' as plain SDC"
    }
    dict lappend group commands [join [concat $name [lmap part [lrange $parts 1 end] {word_text $part}]]]
  }
  close_group
}

set start [clock milliseconds]
resolve constraints/icc_$mode.sdc
write_sdc $compare_dir/${mode}_source.sdc

# reference pins
set note {}
dict for {clock pin} $reference_pins {
  set times [lmap corner [dict keys $corners] {format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner}]
  lappend note "# $clock delays count from $pin, the register nearest the mean arrival ([join $times {, }])"
}

set channel [open $written w]
puts $channel "# written by flow/views_sdc.tcl from constraints/icc_$mode.sdc and [file tail $::env(VIEWS_DB)]"
foreach line $note {
  puts $channel $line
}
puts $channel "set_units -time ps -capacitance fF"
puts $channel ""
puts $channel [join $output \n]
close $channel

# plain SDC only
set channel [open $written]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set parts [words $line]
  if {[lindex $parts 0] ni [concat $sdc_commands set_units]} {
    error "$written: '[lindex $parts 0]' is no SDC command"
  }
  foreach part $parts {
    set query [expr {[string index $part 0] eq "\[" ? [lindex [words [string range $part 1 end-1]] 0] : ""}]
    if {[string index $part 0] eq "\$" || ($query ne "" && $query ni $queries)} {
      error "$written: '$part' is not plain SDC"
    }
  }
}
puts [format "%s written in %.1f s" $written [expr {([clock milliseconds] - $start) / 1000.0}]]

set ::env(VIEWS_READ_BACK) 1
exec sta -no_init -no_splash -exit -threads 1 [info script] > $compare_dir/${mode}_read_back.log 2>@1
set texts {}
foreach side {source written} {
  set channel [open $compare_dir/${mode}_$side.sdc]
  dict set texts $side [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#}]
  close $channel
}
if {[dict get $texts source] ne [dict get $texts written]} {
  set count 0
  foreach old [dict get $texts source] new [dict get $texts written] {
    if {$old ne $new && [incr count] <= 5} {
      puts "source:  $old\nwritten: $new"
    }
  }
  error "$written differs from constraints/icc_$mode.sdc in $count lines, see $compare_dir"
}
puts "$written gives the same constraints as constraints/icc_$mode.sdc"
