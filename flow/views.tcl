source flow/open.tcl
open_design $::env(VIEWS_DB)
set block [ord::get_db_block]
set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

# Scan stitching can leave an inner net with the name of a port bit that it no longer reaches (scan_out[0] kept the
# net of its tie cell). Written out, that name would join the net to the port, so such nets are renamed here.
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set new [string map {[ _ ] {}} $name]_inner
    puts "net $name does not reach port $name, written as $new"
    $net rename $new
  }
}

# parasitics
set routed [is_routed]
set start [clock milliseconds]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/icc.spef
  set source "extracted by OpenRCX"
} else {
  # Extraction needs routed wires. Before routing the SPEF holds placement estimates, which serve only to develop the
  # views and their check.
  read_sdc constraints/icc_views.sdc
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement -spef_file $views_dir/icc.spef
  set source "estimated from placement"
}
puts [format "parasitics %s in %.1f s" $source [expr {([clock milliseconds] - $start) / 1000.0}]]

# netlist and abstract
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_L] $views_dir/icc.v
write_abstract_lef -bloat_occupied_layers $views_dir/icc.lef

# Each mode's constraints are handed over as one file, with the common part written in place of its source line.
set channel [open constraints/icc_common.sdc]
set common [read $channel]
close $channel
foreach mode {func shift} {
  set channel [open constraints/icc_$mode.sdc]
  set text [read $channel]
  close $channel
  if {[string first "source constraints/icc_common.sdc\n" $text] < 0} {
    error "constraints/icc_$mode.sdc does not source constraints/icc_common.sdc"
  }
  set text [string map [list "source constraints/icc_common.sdc\n" $common] $text]
  set channel [open $views_dir/icc_$mode.sdc w]
  puts -nonewline $channel $text
  close $channel
}
