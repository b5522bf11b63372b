source flow/open.tcl
open_design 3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
# ASAP7's scan flip-flop has only QN, so each DFFHQN keeps its QN net and the chains invert.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF[[:alnum:]]+)_ASAP7_75t_([[:alpha:]]+)$} [$master getName] -> flop flavor]} {
    continue
  }
  if {![dict exists $scan_twins $flop]} {
    error "[$inst getName] is a $flop, which has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twins $flop]_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "swapped $swapped flip-flops for scan twins"

save_design 3_scan_swap.odb
