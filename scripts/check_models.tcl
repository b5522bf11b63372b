source flow/settings.tcl
set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set corners {ss tt ff}
if {[info exists ::env(CHECK_CORNERS)]} {
  set corners $::env(CHECK_CORNERS)
}
set limit 10.0
set figures {}
foreach figure {arrival_max arrival_min required_max required_min slew_max slew_min} {
  foreach edge {rise fall} {
    lappend figures ${figure}_$edge
  }
}

# The top's ports, bit by bit, as {name direction}, from the declarations of the netlist's icc module.
proc netlist_ports {file} {
  set channel [open $file]
  set text [read $channel 200000]
  close $channel
  if {![regexp {module icc \(([^;]*)\);} $text -> names]} {
    error "$file has no module icc"
  }
  set ports {}
  foreach {-> direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
    if {$msb eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  if {[llength [split [string map {" " "" "\n" ""} $names] ,]] != [llength [lsort -unique [lmap port $ports {regsub {\[\d+\]$} [lindex $port 0] {}}]]]} {
    error "$file declares a direction for only some of the ports of icc"
  }
  return $ports
}

# One corner and one side in a process of its own, because the model and the netlist share the name icc.
if {[info exists ::env(CHECK_SIDE)]} {
  set corner $::env(CHECK_CORNER)
  set side $::env(CHECK_SIDE)
  suppress_msg 1212
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_[string toupper $corner]_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $sram_lib

  set ports [netlist_ports $views_dir/icc.v]
  if {$side eq "netlist"} {
    read_verilog $views_dir/icc.v
    link_design icc
    read_spef $views_dir/icc_$corner.spef
  } else {
    read_liberty $views_dir/icc_$corner.lib
    set wrapper $views_dir/check/icc_wrapper.v
    set channel [open $wrapper w]
    set directions {}
    set bits {}
    foreach port $ports {
      lassign $port name direction
      if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
        dict lappend bits $name $bit
      }
      dict set directions $name $direction
    }
    puts $channel "module icc_wrapper ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
      set range ""
      if {[dict exists $bits $name]} {
        set indices [lsort -integer [dict get $bits $name]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
      }
      puts $channel "  $direction $range$name;"
    }
    puts $channel "  icc u_icc ([join [lmap name [dict keys $directions] {string cat . $name ( $name )}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design icc_wrapper
  }

  read_sdc constraints/icc_views.sdc
  set_propagated_clock [all_clocks]

  # Both sides keep the derates of the constraints, as sign-off times the netlist. On the model side they scale the
  # delay arcs, as a die's derates do, and leave the check arcs, whose values carry the derates already.

  # Asking for a pin's arrival before the first timing update crashes OpenSTA, so the worst slacks come first.
  report_worst_slack -max
  report_worst_slack -min

  # A clock port's slack comes from the clock's own checks inside, which the model does not carry, so only its
  # arrival is compared.
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }

  proc timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
  }

  set channel [open $views_dir/check/$corner.$side.txt w]
  foreach port $ports {
    lassign $port name direction
    set found [get_ports -quiet $name]
    if {$found eq ""} {
      puts $channel "$name missing"
      continue
    }
    set pin [sta::get_port_pin $found]
    set values {}
    foreach edge {rise fall} {
      foreach side_name {max min} {
        set arrival [get_property $pin arrival_${side_name}_$edge]
        set slack [get_property $pin slack_${side_name}_$edge]
        set slew [get_property $pin slew_${side_name}_$edge]
        dict set values arrival_${side_name}_$edge [expr {[timed $arrival] ? $arrival : "none"}]
        # setup: required = arrival + slack, hold: required = arrival - slack
        set required none
        if {[timed $arrival] && [timed $slack] && $name ni $clock_sources} {
          set required [expr {$side_name eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
        dict set values required_${side_name}_$edge $required
        dict set values slew_${side_name}_$edge [expr {[timed $arrival] && $direction eq "output" ? $slew : "none"}]
      }
    }
    puts $channel "$name [lmap figure $figures {dict get $values $figure}]"
  }
  close $channel
  exit 0
}

file mkdir $views_dir/check
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

set ports [netlist_ports $views_dir/icc.v]
set port_names [lsort [lmap port $ports {lindex $port 0}]]
puts "netlist ports  [llength $ports]"

# Liberty pins, each as the text of its group
proc lib_pins {text} {
  set starts [lmap span [regexp -all -indices -inline {\n    pin\("[^"]+"\) \{\n} $text] {lindex $span 0}]
  set end [string first "\n  \}\n" $text [lindex $starts end]]
  if {![llength $starts] || $end < 0} {
    error "no cell with pins"
  }
  set pins {}
  foreach start $starts next [concat [lrange $starts 1 end] $end] {
    set block [string range $text $start $next]
    regexp {pin\("([^"]+)"\)} $block -> name
    dict set pins $name $block
  }
  return $pins
}

proc attribute {text name} {
  if {![regexp "\n\\s*$name : \"?(\[^\";\]+)\"?;" $text -> value]} {
    return ""
  }
  return $value
}

proc arcs {block} {
  set found {}
  foreach group [regexp -all -inline {\n      timing\(\) \{\n.*?\n      \}} $block] {
    lappend found [list [attribute $group related_pin] [attribute $group timing_type] [attribute $group sdf_cond] \
      $group]
  }
  return $found
}

proc table {group name} {
  if {![regexp [format {%s\(\w+\) \{[^\}]*values\("([^"]*)"\)} $name] $group -> values]} {
    return {}
  }
  return [split $values ,]
}

# The resets are bounded by set_max_delay and have no hold check. scan_en, test_mode and their buffered copies are
# held by case analysis in the functional mode that the models are written in.
set hold_free {pix_rst_n ring_rst_n}
set constant {scan_en test_mode scan_en_out test_mode_out}

# model content
foreach corner $corners {
  set file $views_dir/icc_$corner.lib
  if {![file exists $file]} {
    fail "$file is missing"
    continue
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {comment : "[^"]*typical-only[^"]*estimate} $text]} {
    fail "$file does not mark the SRAM timing as an estimate"
  }
  if {[catch {lib_pins $text} pins]} {
    fail "$file: $pins"
    continue
  }
  set lib_ports [lmap name [dict keys $pins] {expr {$name in {VDD VSS} ? [continue] : $name}}]
  set missing [lmap name $port_names {expr {$name in $lib_ports ? [continue] : $name}}]
  set extra [lmap name $lib_ports {expr {$name in $port_names ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra]} {
    fail "$file ports differ from the netlist: missing {$missing}, extra {$extra}"
  }

  set early_lead 0.0
  set early_arcs 0
  foreach port $ports {
    lassign $port name direction
    if {![dict exists $pins $name]} {
      continue
    }
    set block [dict get $pins $name]
    set types [lsort -unique [lmap arc [arcs $block] {lindex $arc 1}]]
    if {[attribute $block clock] eq "true"} {
      set capacitance [attribute $block capacitance]
      if {![string is double -strict $capacitance] || $capacitance <= 0} {
        fail "$corner clock pin $name has no capacitance"
      } else {
        puts [format "%-14s clock pin %s %.2f fF" $corner $name $capacitance]
      }
      if {"min_clock_tree_path" ni $types || "max_clock_tree_path" ni $types} {
        fail "$corner clock pin $name lacks its insertion delay"
      }
    } elseif {$direction eq "input" && $name ni $constant} {
      set wanted [expr {$name in $hold_free ? {setup} : {setup hold}}]
      foreach check $wanted {
        if {![llength [lsearch -all -glob $types ${check}_*]]} {
          fail "$corner input $name has no $check check"
        }
      }
    } elseif {$direction eq "output" && $name ni $constant} {
      set late {}
      set early {}
      foreach arc [arcs $block] {
        lassign $arc related type condition group
        if {$condition eq "early"} {
          dict set early [list $related $type] $group
        } else {
          dict set late [list $related $type] $group
        }
      }
      if {![dict size $late]} {
        fail "$corner output $name has no arc"
      }
      dict for {key group} $late {
        if {![dict exists $early $key]} {
          fail "$corner output $name has no early arc for $key"
          continue
        }
        incr early_arcs
        foreach table {cell_rise cell_fall} {
          foreach slow [table $group $table] fast [table [dict get $early $key] $table] {
            if {$slow eq "" || $fast eq ""} {
              fail "$corner output $name: the early and late $table tables differ in size"
              break
            }
            set early_lead [expr {max($early_lead, $slow - $fast)}]
          }
        }
      }
    }
  }
  puts [format "%-14s %d clocked outputs with early and late arcs, early up to %.1f ps ahead" $corner $early_arcs \
    $early_lead]
}

# port timing, netlist against model
set script [info script]
foreach corner $corners {
  if {![file exists $views_dir/icc_$corner.lib]} {
    continue
  }
  set times {}
  foreach side {netlist model} {
    set ::env(CHECK_SIDE) $side
    set ::env(CHECK_CORNER) $corner
    set log $views_dir/check/$corner.$side.log
    file delete $views_dir/check/$corner.$side.txt
    set start [clock milliseconds]
    if {[catch {exec sta -no_init -no_splash -exit -threads 1 $script > $log 2>@1}]} {
      fail "$corner $side timing did not finish, see $log"
      continue
    }
    puts [format "%-14s %.0f s" "$corner $side" [expr {([clock milliseconds] - $start) / 1000.0}]]
    if {![file exists $views_dir/check/$corner.$side.txt]} {
      fail "$corner $side timing wrote no figures, see $log"
      continue
    }
    set channel [open $views_dir/check/$corner.$side.txt]
    foreach line [split [string trim [read $channel]] \n] {
      dict set times $side [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
  }
  unset ::env(CHECK_SIDE)
  if {[dict size $times] != 2} {
    continue
  }

  set worst {}
  foreach figure $figures {
    dict set worst $figure {0.0 -}
  }
  set compared 0
  set untimed {}
  foreach name $port_names {
    set netlist [expr {[dict exists $times netlist $name] ? [dict get $times netlist $name] : "missing"}]
    set model [expr {[dict exists $times model $name] ? [dict get $times model $name] : "missing"}]
    if {[llength $netlist] != [llength $figures] || [llength $model] != [llength $figures]} {
      fail "$corner $name: netlist {$netlist}, model {$model}"
      continue
    }
    set timed 0
    foreach figure $figures from $netlist to $model {
      if {$from eq "none" && $to eq "none"} {
        continue
      }
      set timed 1
      if {$from eq "none" || $to eq "none"} {
        fail [format "%s %s %s: netlist %s, model %s" $corner $name $figure \
          {*}[lmap value [list $from $to] {expr {$value eq "none" ? $value : [format "%.1f ps" $value]}}]]
        continue
      }
      incr compared
      set difference [expr {abs($to - $from)}]
      if {$difference > [lindex [dict get $worst $figure] 0]} {
        dict set worst $figure [list $difference $name]
      }
      if {$difference > $limit} {
        fail [format "%s %s %s: netlist %.1f ps, model %.1f ps" $corner $name $figure $from $to]
      }
    }
    if {!$timed} {
      lappend untimed $name
    }
  }
  dict for {figure found} $worst {
    puts [format "%-14s %-17s worst difference %5.1f ps at %s" $corner $figure {*}$found]
  }
  puts [format "%-14s %d figures compared, untimed in both: %s" $corner $compared $untimed]
}

if {$failures} {
  puts "FAIL check_models: $failures problems"
  exit 1
}
puts "PASS check_models"
