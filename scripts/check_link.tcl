source flow/open.tcl

set database $build_dir/5_detail_place.odb
if {[info exists ::env(LINK_DB)]} {
  set database $::env(LINK_DB)
}
set mode func
if {[info exists ::env(LINK_MODE)]} {
  set mode $::env(LINK_MODE)
}
set setup_uncertainty 300.0
set hold_uncertainty 10.0

proc fail {message} {
  puts "FAIL abutted link: $message"
  exit 1
}

if {![file exists $database]} {
  fail "$database not found"
}
if {$mode ni {func shift}} {
  fail "mode '$mode' is neither func nor shift"
}

# Each corner gets its own session, because with both loaded the forwarded clock took the other corner's delay.
set corner slow
if {[info exists ::env(LINK_CORNER)]} {
  set corner $::env(LINK_CORNER)
}
if {![dict exists {slow SS fast FF} $corner]} {
  fail "corner '$corner' is neither slow nor fast"
}
set process [dict get {slow SS fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
    if {![llength $files]} {
      fail "no $process Liberty for $group $vt"
    }
    foreach file $files {
      read_liberty $file
    }
  }
}
# The SRAM has only a typical view, which serves both corners.
read_liberty $sram_lib

read_db $database
source $platform_dir/setRC.tcl
read_constraints $mode

# OpenSTA passes no clock through an ICG whose SE is held at 1, which would leave the gated flip-flops of every chain
# untimed in shift mode. The gates are open in shift mode either way.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
if {[info exists ::env(LINK_SPEF)]} {
  read_spef $::env(LINK_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# A lower period can be passed to see how much of the link is left.
if {[info exists ::env(LINK_PERIOD)]} {
  set period $::env(LINK_PERIOD)
  set clocks [expr {$mode eq "shift" ? {ring_clk pix_clk} : {ring_clk}}]
  foreach clock $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  create_generated_clock -name ring_clk_out -source [get_ports ring_clk] -divide_by 1 [get_ports ring_clk_out]
  set_propagated_clock [all_clocks]
}

# One side of each link is measured against its own clock at the pin, with no port delay and no uncertainty, so the
# two halves add up to the path through two abutted copies.
set_clock_uncertainty 0.0 [all_clocks]
if {$mode eq "func"} {
  set links {
    ring {ring_out_valid ring_out_data[*]} ring_clk_out {ring_in_valid ring_in_data[*]} ring_clk
  }
} else {
  set links {
    scan_pixel {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} pix_clk
      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} pix_clk
    scan_ring {scan_out[7]} ring_clk_out {scan_in[7]} ring_clk
  }
}
foreach {link outputs output_clock inputs input_clock} $links {
  set outputs [get_ports $outputs]
  set inputs [get_ports $inputs]
  unset_output_delay $outputs
  unset_input_delay $inputs
  set_output_delay 0.0 -clock $output_clock $outputs
  set_input_delay 0.0 -clock $input_clock $inputs
}

proc worst_slack {direction ports delay} {
  set paths [find_timing_paths $direction $ports -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "no [expr {$delay eq {max} ? {setup} : {hold}}] path $direction [get_full_name [lindex $ports 0]]"
  }
  set worst ""
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path pin]] [expr {[$path target_clk_delay] * 1e12}]]
    }
  }
  return $worst
}

# halves and sums
set failures 0
puts [format "%-11s %-5s %9s %9s %9s %9s %9s   %9s %9s %9s" link corner output input sum budget slack \
  "out min" "in need" "hold"]
foreach {link outputs output_clock inputs input_clock} $links {
  set outputs [get_ports $outputs]
  set inputs [get_ports $inputs]
  set period [expr {[get_property [get_clocks $input_clock] period]}]
  lassign [worst_slack -to $outputs max] output_slack output_pin forwarded
  lassign [worst_slack -from $inputs max] input_slack input_pin
  lassign [worst_slack -to $outputs min] output_early early_pin
  lassign [worst_slack -from $inputs min] input_hold hold_pin
  set output_half [expr {$period - $output_slack}]
  set input_half [expr {$period - $input_slack}]
  set budget [expr {$period - $setup_uncertainty}]
  set setup_slack [expr {$budget - $output_half - $input_half}]
  set hold_slack [expr {$output_early + $input_hold - $hold_uncertainty}]
  puts [format "%-11s %-5s %9.1f %9.1f %9.1f %9.1f %9.1f   %9.1f %9.1f %9.1f" $link $corner $output_half $input_half \
    [expr {$output_half + $input_half}] $budget $setup_slack $output_early [expr {-$input_hold}] $hold_slack]
  puts [format "  worst output %s (%s at %.1f), input %s, earliest output %s, hold %s" $output_pin $output_clock \
    $forwarded $input_pin $early_pin $hold_pin]
  if {$setup_slack < 0} {
    puts [format "FAIL %s at %s: the two halves take %.1f ps of the %.1f ps budget" $link $corner \
      [expr {$output_half + $input_half}] $budget]
    incr failures
  }
  if {$hold_slack < 0} {
    puts [format "FAIL %s at %s: hold misses by %.1f ps" $link $corner [expr {-$hold_slack}]]
    incr failures
  }
}

if {$failures} {
  puts "FAIL abutted link in $mode: $failures checks failed"
  exit 1
}
puts "PASS abutted link in $mode, times in ps"
