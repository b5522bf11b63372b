source flow/open.tcl
open_design 2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set video_track 0.048
set video_step [expr {$video_pin_pitch * $video_track}]
set column_track 0.048
set column_step [expr {$column_pin_pitch * $column_track}]

# video pins
# pix_clk sits at the middle of the west edge with a reset on either side. Each m_axis bit takes the height of its
# s_axis bit exactly.
set middle [on_track [expr {$die_height / 2}] 0.012 $video_track]
set above [concat pix_rst_n s_axis_tvalid s_axis_tuser [lreverse [bus s_axis_tdata 35 18]]]
set below [concat ring_rst_n s_axis_tlast [bus s_axis_tdata 17 0]]
set heights [dict create pix_clk $middle]
set step 0
foreach name $above {
  incr step
  dict set heights $name [expr {$middle + $step * $video_step}]
}
set step 0
foreach name $below {
  incr step
  dict set heights $name [expr {$middle - $step * $video_step}]
}
dict for {name y} $heights {
  place_pin -pin_name $name -layer $video_layer -location [list 0 $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
  if {[string match s_axis_* $name]} {
    set output [string map {s_axis_ m_axis_} $name]
    place_pin -pin_name $output -layer $video_layer -location [list $die_width $y] \
      -pin_size [list $pin_length 0.024] -force_to_die_boundary
  }
}

# column pins
# The ring and the column's scan controls sit at the middle of the north edge, over the ring node. Each pixel chain's
# scan_in stands over the seventh of the width whose flip-flops it stitches.
set centre [on_track [expr {$die_width / 2}] 0.012 $column_track]
set left_side [list scan_en test_mode {scan_in[7]}]
set right_side [concat ring_in_valid [lreverse [bus ring_in_data 7 0]]]
set places [dict create ring_clk $centre]
set step 0
foreach name $left_side {
  incr step
  dict set places $name [expr {$centre - $step * $column_step}]
}
set step 0
foreach name $right_side {
  incr step
  dict set places $name [expr {$centre + $step * $column_step}]
}
set cluster_left [expr {$centre - ([llength $left_side] + 2) * $column_step}]
set cluster_right [expr {$centre + ([llength $right_side] + 2) * $column_step}]
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
  set x [on_track [expr {$die_width * (2 * $chain + 1) / (2.0 * $pixel_chains)}] 0.012 $column_track]
  if {$x > $cluster_left && $x < $cluster_right} {
    set x $cluster_right
  }
  dict set places "scan_in\[$chain\]" $x
}

set outputs {ring_clk ring_clk_out ring_in_valid ring_out_valid scan_en scan_en_out test_mode test_mode_out}
dict for {name x} $places {
  if {[dict exists $outputs $name]} {
    set output [dict get $outputs $name]
  } else {
    set output [string map {ring_in_ ring_out_ scan_in scan_out} $name]
  }
  place_pin -pin_name $name -layer $column_layer -location [list $x $die_height] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  place_pin -pin_name $output -layer $column_layer -location [list $x 0] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}

save_design 2_3_pins.odb
