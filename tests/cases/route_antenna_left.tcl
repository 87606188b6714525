# Bad input for the antenna check of flow/route_incremental.tcl (antenna_check), which ends each ECO round:
# on a routed database, the antenna diodes are removed, so that their nets break the rule as rerouted nets
# can. The check must stop with its message.
#
# CASE_SOURCE is a routed database; the check writes CASE_BUILD/case_failed.odb when it stops.

set build $::env(CASE_BUILD)
source flow/route_incremental.tcl
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
  odb::dbInst_destroy $inst
  incr removed
}
puts "bad input: $removed antenna diodes removed"
set nets [antenna_count $build/case_antenna.rpt]
antenna_check case "antenna check of the bad input" $nets $build/case_antenna.rpt
puts "bad input: the antenna check passed"
