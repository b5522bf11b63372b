source flow/open.tcl
set stage $::env(ECO_STAGE)
open_design $::env(ECO_DB)
set block [ord::get_db_block]

# Only nets whose connections changed lose their wires.
set channel [open $build_dir/$::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set unrouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $unrouted of [llength $names] changed nets lost their wires"
write_def $build_dir/${stage}_open.def
