source flow/open.tcl
open_design 2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

# sram groups in pipeline order
# Each group stands south, north, south (or the reverse), so no two macros share an x range. The first macro faces
# east and the others west, so every pin edge looks into the channel between the first two.
set group_index 0
foreach {unit fraction} $macro_groups {
  set group {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$unit.*" [$inst getName]]} {
      lappend group [$inst getName]
    }
  }
  set group [lsort -dictionary $group]
  if {[llength $group] != 3} {
    error "expected 3 macros in $unit, found [llength $group]"
  }

  set master [[$block findInst [lindex $group 0]] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set span [expr {3 * $width + $macro_channel}]
  set left [expr {$core_left + $fraction * $core_width - $span / 2}]
  set left [expr {max($left, $core_left + $edge_clearance)}]
  set left [expr {min($left, $core_right - $edge_clearance - $span)}]
  set left [expr {$core_left + round(($left - $core_left) / $site_width) * $site_width}]

  set south_first [expr {$group_index % 2 == 0}]
  set slots [list \
    [list 0.0 $south_first MY] \
    [list [expr {$width + $macro_channel}] [expr {!$south_first}] R0] \
    [list [expr {2 * $width + $macro_channel}] $south_first R0]]
  foreach name $group slot $slots {
    lassign $slot offset south orientation
    set x [expr {$left + $offset}]
    set y [expr {$south ? $core_bottom : $core_top - $height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  incr group_index
}

# rows and taps
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_design 2_2_macros.odb
