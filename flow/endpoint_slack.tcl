# Setup slack of every endpoint at the slow corner in func mode, for comparing one stage with another
#
# FLOW_STAGE names the database; FLOW_PARASITICS is "global_route" (the global route's estimate),
# "placement", or the prefix of a stage's extraction (PREFIX_slow.spef and PREFIX_fast.spef).
# Writes one line per endpoint, "pin slack_ns", to FLOW_SLACK_OUT.

set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set parasitics $::env(FLOW_PARASITICS)
source flow/settings.tcl
source flow/constraints.tcl

read_db $build/$stage.odb
source flow/corners.tcl
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $routing_layer_bottom-$signal_layer_top -clock Metal4-Metal5

switch -- $parasitics {
  global_route {
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    read_spef -corner slow ${parasitics}_slow.spef
    read_spef -corner fast ${parasitics}_fast.spef
  }
}

sta::redirect_string_begin
report_checks -path_delay max -scenes slow -format end -group_path_count 1000000 -endpoint_path_count 1
set text [sta::redirect_string_end]
set out [open $::env(FLOW_SLACK_OUT) w]
set count 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
    puts $out "$pin $slack"
    incr count
  }
}
close $out
if {$count == 0} {
  puts [string range $text 0 2000]
  error "endpoint_slack: no endpoint in the timer's report"
}
puts "endpoint_slack: $count endpoints written to $::env(FLOW_SLACK_OUT)"
