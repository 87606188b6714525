# Detailed route, with one more antenna round where the routed wires still break the rule

set build $::env(FLOW_BUILD)
source flow/settings.tcl
source flow/route_incremental.tcl

read_db $build/5_1_global.odb
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layer_bottom-$signal_layer_top -clock Metal4-Metal5

# Detailed route
# Returns the router's last count of violations
proc route_in_detail {} {
  global build
  utl::teeStringBegin
  detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    error "detailed route: no violation count in the router's output"
  }
  return [lindex $counts end]
}
set violations [route_in_detail]
puts "router violations: $violations"

# Antennas after routing
# Diodes that the global router's estimate missed get one more round, which reroutes only what they touch
set antenna_nets [check_antennas]
if {![string is integer -strict $antenna_nets]} {
  error "check_antennas gave no count of violating nets"
}
puts "antenna violations after detailed route: $antenna_nets nets"
if {$antenna_nets > 0} {
  repair_antennas_checked 5_route "detailed route antenna repair" 1
  global_connect
  set violations [route_in_detail]
  puts "router violations after the antenna round: $violations"
}
check_antennas -report_file $build/reports/5_route_antenna.rpt

# A database that the router could not clear is kept under another name, so that make never takes it
# for a finished stage
if {$violations > 0} {
  write_db $build/5_route_failed.odb
  error "detailed route did not converge: $violations violations, see $build/reports/5_route_drc.rpt"
}
report_design_area
write_db $build/5_route.odb
