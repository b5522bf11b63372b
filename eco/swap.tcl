source flow/open.tcl
source eco/lists.tcl
open_design 3_route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set margin 2.0

read_spef $build_dir/3_route.spef
read_constraints func
set_propagated_clock [all_clocks]

# The last setup misses at SS are closed by giving cells on the failing paths the SLVT twin of their flavor, which
# has the same footprint and pins, so no cell moves and no wire changes.
proc twin {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {[string match HB* $name] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return NULL
  }
  return [$db findMaster $faster]
}

set swapped {}
for {set round 0} {$round < 20} {incr round} {
  if {[sta::worst_slack_cmd max] >= $margin} {
    break
  }
  tee -quiet -variable text [list report_checks -path_delay max -slack_max $margin -group_path_count 100 \
    -endpoint_path_count 1 -digits 1]
  set best {}
  set best_delay -1
  foreach line [split $text \n] {
    if {![regexp {^\s+([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\S+)/(\S+)\s+\(\S+\)$} $line -> delay name pin]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst findITerm $pin] isOutputSignal]} {
      continue
    }
    if {[twin $inst] ne "NULL" && $delay > $best_delay} {
      set best $inst
      set best_delay $delay
    }
  }
  if {$best eq {}} {
    break
  }
  $best swapMaster [twin $best]
  lappend swapped [$best getName]
  puts "eco: [$best getName] to [[$best getMaster] getName]"
}
report_worst_slack -max -digits 1
if {[sta::worst_slack_cmd max] < 0} {
  error "eco: setup still misses after [llength $swapped] flavor swaps"
}
write_list $build_dir/4_swapped.txt $swapped

save_design 4_swap.odb
