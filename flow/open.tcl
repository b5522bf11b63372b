source [file join [file dirname [info script]] settings.tcl]

set build_dir build/flow
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

# Corners are given as name and process pairs. With one pair the session has a single unnamed corner, as before the
# clock tree. The SRAM has only its typical view, which serves every corner.
proc read_libraries {{corners {slow SS}}} {
  global platform_dir vt_flavors sram_lib
  source $platform_dir/liberty_suppressions.tcl
  set several [expr {[llength $corners] > 2}]
  if {$several} {
    define_corners {*}[dict keys $corners]
  }
  dict for {corner process} $corners {
    set target [expr {$several ? [list -corner $corner] : {}}]
    foreach vt $vt_flavors {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*] {
          read_liberty {*}$target $lib
        }
      }
    }
    read_liberty {*}$target $sram_lib
  }
}

proc open_design {name {corners {slow SS}}} {
  global build_dir platform_dir dont_use_cells
  read_libraries $corners
  read_db $build_dir/$name
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_constraints {mode} {
  read_sdc constraints/icc_$mode.sdc
}

# The flow repairs with scan_en and test_mode free, so their fanout is buffered and shift paths get hold repair.
proc read_flow_constraints {} {
  read_constraints func
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# The delay cells sit in the platform's dont-use list with every other weak cell.
proc repair_hold {margin} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $hold_cells
}

proc save_design {name} {
  global build_dir
  write_db $build_dir/$name
}
