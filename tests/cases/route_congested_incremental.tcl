# Bad input for the incremental-route check of flow/route_incremental.tcl: on a routed database, 400 cells
# are each moved 100 um to the east inside one incremental global route, so that their nets are rerouted
# over a crowded region. The check must stop with its congestion message rather than hand the guides on.
#
# CASE_SOURCE is a routed database; the check writes CASE_BUILD/case_failed.odb when it stops.

set build $::env(CASE_BUILD)
source flow/settings.tcl
source flow/route_incremental.tcl
read_db $::env(CASE_SOURCE)
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layer_bottom-$signal_layer_top -clock Metal4-Metal5
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 100 * $dbu}] $y
  if {[incr moved] == 400} break
}
puts "case: $moved cells moved 100 um"
end_incremental_route case "incremental route of the bad input"
puts "case: the check passed the congested route"
