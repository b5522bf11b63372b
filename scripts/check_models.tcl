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
set figures {arrival_max arrival_min required_max required_min}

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

# One corner and one side in a session of its own, because the model and the netlist share the name icc.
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
    read_spef $views_dir/icc.spef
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

  # The models are written without derates, which a check arc could not carry, so both sides are timed without them.
  unset_timing_derate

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

  set channel [open $views_dir/check/$corner.$side.txt w]
  foreach port $ports {
    set name [lindex $port 0]
    set found [get_ports -quiet $name]
    if {$found eq ""} {
      puts $channel "$name missing"
      continue
    }
    set pin [sta::get_port_pin $found]
    set values {}
    foreach figure $figures {
      dict set values $figure none
    }
    foreach edge {rise fall} {
      foreach {side_name pick} {max max min min} {
        set arrival [get_property $pin arrival_${side_name}_$edge]
        set slack [get_property $pin slack_${side_name}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
          continue
        }
        set old [dict get $values arrival_$side_name]
        dict set values arrival_$side_name [expr {$old eq "none" ? $arrival : [tcl::mathfunc::$pick $old $arrival]}]
        if {$name in $clock_sources || ![string is double -strict $slack] || abs($slack) > 1e20} {
          continue
        }
        # setup: required = arrival + slack, hold: required = arrival - slack
        if {$side_name eq "max"} {
          set required [expr {$arrival + $slack}]
          set old [dict get $values required_max]
          dict set values required_max [expr {$old eq "none" ? $required : min($old, $required)}]
        } else {
          set required [expr {$arrival - $slack}]
          set old [dict get $values required_min]
          dict set values required_min [expr {$old eq "none" ? $required : max($old, $required)}]
        }
      }
    }
    puts $channel "$name [dict values $values]"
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

# abstract pins, edges and layers
set channel [open $views_dir/icc.lef]
set lef [read $channel]
close $channel
if {![regexp {MACRO icc\s.*?SIZE ([\d.]+) BY ([\d.]+) ;} $lef -> width height]} {
  fail "$views_dir/icc.lef has no macro icc with a size"
  set width 0
  set height 0
}
set channel [open $platform_dir/lef/asap7_tech_1x_201209.lef]
regexp {LAYER M4\s.*?PITCH ([\d.]+) ;} [read $channel] -> track
close $channel
set bodies {}
set name ""
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    dict set bodies $name ""
  } elseif {$name ne "" && $line eq "  END $name"} {
    set name ""
  } elseif {$name ne ""} {
    dict append bodies $name "$line\n"
  }
}
set pins {}
dict for {name body} $bodies {
  if {[regexp {USE (POWER|GROUND)} $body]} {
    continue
  }
  set shapes [regexp -all -inline {LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $body]
  if {[llength $shapes] != 6} {
    fail "pin $name has [expr {[llength $shapes] / 6}] shapes in the abstract, not one"
    continue
  }
  lassign $shapes -> layer x1 y1 x2 y2
  set edges {}
  foreach {edge touches} [list west [expr {$x1 == 0}] east [expr {$x2 == $width}] south [expr {$y1 == 0}] north [expr {$y2 == $height}]] {
    if {$touches} {
      lappend edges $edge
    }
  }
  dict set pins $name [list $layer [join $edges /] [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}
set missing [lmap name $port_names {if {[dict exists $pins $name]} continue; set name}]
set extra [lmap name [dict keys $pins] {if {$name in $port_names} continue; set name}]
if {[llength $missing] || [llength $extra]} {
  fail "abstract pins differ from the netlist: missing {$missing}, extra {$extra}"
}

set placement {
  {s_axis_* pix_clk pix_rst_n ring_rst_n} M4 west
  {m_axis_*} M4 east
  {ring_clk ring_in_* scan_in* scan_en test_mode} M5 north
  {ring_clk_out ring_out_* scan_out* scan_en_out test_mode_out} M5 south
}
dict for {name pin} $pins {
  lassign $pin layer edge
  set expected ""
  foreach {patterns want_layer want_edge} $placement {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected [list $want_layer $want_edge]
        break
      }
    }
    if {$expected ne ""} {
      break
    }
  }
  if {$expected eq ""} {
    fail "pin $name has no place in the floorplan"
  } elseif {[list $layer $edge] ne $expected} {
    fail "pin $name is on $layer at the $edge edge, not on [lindex $expected 0] at the [lindex $expected 1] edge"
  }
}

# Each video output must sit within one M4 track of the height of its input, and each southern pin exactly at the
# x of its northern pin, so that copies chain by abutment.
set pairs {}
dict for {name pin} $pins {
  if {[regsub {^m_axis_} $name s_axis_ input]} {
    lappend pairs $input $name 1 $track
  } elseif {[regsub {^ring_out_} $name ring_in_ input] || [regsub {^scan_out} $name scan_in input] || \
            [regsub {_out$} $name {} input]} {
    lappend pairs $input $name 0 0.0005
  }
}
set aligned 0
foreach {input output axis tolerance} $pairs {
  if {![dict exists $pins $input]} {
    fail "pin $output has no matching input $input"
    continue
  }
  set index [expr {2 + $axis}]
  set offset [expr {abs([lindex [dict get $pins $input] $index] - [lindex [dict get $pins $output] $index])}]
  if {$offset > $tolerance} {
    fail [format "pin %s is %.3f um off %s" $output $offset $input]
  } else {
    incr aligned
  }
}
puts [format "abstract       %d pins on %.2f by %.2f um, %d outputs aligned with their inputs" [dict size $pins] $width $height $aligned]
if {![dict exists $pins pix_clk]} {
  fail "abstract has no pin pix_clk"
} else {
  set clock_offset [expr {abs([lindex [dict get $pins pix_clk] 3] - $height / 2.0)}]
  if {$clock_offset > 6 * $track} {
    fail [format "pix_clk is %.3f um off the middle of the west edge" $clock_offset]
  }
}

# outline and supplies
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail [format "outline %.3f by %.3f um is not %.3f by %.3f" $width $height $die_width $die_height]
}
foreach supply {VDD VSS} {
  if {![dict exists $bodies $supply]} {
    fail "abstract has no supply pin $supply"
    continue
  }
  set layers [lsort -unique [regexp -all -inline {LAYER \S+} [dict get $bodies $supply]]]
  if {![llength $layers] || [llength [lmap layer $layers {if {$layer in {"LAYER M8" "LAYER M9"}} continue; set layer}]]} {
    fail "supply pin $supply is on {$layers}, not on M8 and M9 only"
  }
}

# model ports against the netlist
foreach corner $corners {
  set file $views_dir/icc_$corner.lib
  if {![file exists $file]} {
    fail "$file is missing"
    continue
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set lib_ports {}
  foreach {-> name} [regexp -all -inline {\n\s*pin\("?([^")]+)"?\)} $text] {
    if {$name ni {VDD VSS}} {
      lappend lib_ports $name
    }
  }
  set missing [lmap name $port_names {if {$name in $lib_ports} continue; set name}]
  set extra [lmap name $lib_ports {if {$name in $port_names} continue; set name}]
  if {[llength $missing] || [llength $extra]} {
    fail "$file ports differ from the netlist: missing {$missing}, extra {$extra}"
  }
  if {![regexp {comment : "[^"]*typical-only[^"]*estimate} $text]} {
    fail "$file does not mark the SRAM timing as an estimate"
  }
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
  set untimed {}
  foreach name $port_names {
    set netlist [expr {[dict exists $times netlist $name] ? [dict get $times netlist $name] : "missing"}]
    set model [expr {[dict exists $times model $name] ? [dict get $times model $name] : "missing"}]
    if {[llength $netlist] != 4 || [llength $model] != 4} {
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
        fail "$corner $name $figure: netlist $from, model $to"
        continue
      }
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
    puts [format "%-14s %-12s worst difference %5.1f ps at %s" $corner $figure {*}$found]
  }
  puts [format "%-14s untimed in both: %s" $corner $untimed]
}

if {$failures} {
  puts "FAIL check_models: $failures problems"
  exit 1
}
puts "PASS check_models"
