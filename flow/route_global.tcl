# Global route: SRAM antenna diodes, global route and antenna repair

set build $::env(FLOW_BUILD)
set sdc $::env(FLOW_SDC)
source flow/settings.tcl
source flow/constraints.tcl
source flow/route_incremental.tcl

read_db $build/4_cts.odb
source flow/corners.tcl
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
read_constraints $sdc
set_routing_layers -signal $routing_layer_bottom-$signal_layer_top -clock Metal4-Metal5

# SRAM antenna diodes
source flow/route_sram_diodes.tcl
global_connect
detailed_placement
check_placement -verbose

# Global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $build/reports/5_route_congestion.rpt -verbose
set global_route_log [utl::teeStringEnd]

# Overflow
# The router is allowed to finish with congestion so that the maps can be drawn, and the stage then stops
set final_at [string last "Final congestion report" $global_route_log]
if {$final_at < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
  [string range $global_route_log $final_at end] -> overflow_h overflow_v overflow]} {
  error "global route: no final congestion report in the router's output"
}
if {$overflow > 0} {
  save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/5_route_congestion.png
  foreach {map name} {Routing routing RUDY rudy} {
    gui::dump_heatmap $map $build/reports/5_route_$name.csv
    puts [exec python3 flow/heatmap_picture.py $build/reports/5_route_$name.csv $build/5_route_$name.png]
  }
  write_db $build/5_route_failed.odb
  error "global route: $overflow overflow ($overflow_h horizontal, $overflow_v vertical)"
}

estimate_parasitics -global_routing
puts "after global route:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Electrical repair on the routed estimate
# The tree stage's hold repair and the SRAM diodes load nets after the last electrical repair. On the
# global-route database of the clean run of 632bec4 the flow's own check listed 22 slew misses at SRAM
# inputs (worst u_tx_buffer.u_sram/A_DIN[20], 2.02 ns against 0.60) and a fanout of 97, all of which
# sign-off then failed (runs/signoff_632bec4.rst). Repaired cells are legalized and their nets routed
# again. The repair runs ahead of the antenna repair: after it, repair_design stopped with EST-0104
# (inconsistent parasitics state), so the antenna diodes' own load is not repaired here.
puts "electrical limits at global route, before repair:"
report_check_types -max_slew -max_capacitance -max_fanout
repair_design
global_route -start_incremental -allow_congestion
detailed_placement
end_incremental_route 5_1_global "global route after electrical repair" 1
global_connect
estimate_parasitics -global_routing
puts "after electrical repair:"
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_worst_slack -min
report_tns

# Timing repair on the routed estimate
# The estimate reads long nets as the extraction will, corner by corner (corners.tcl), so the repair
# here aims at what sign-off times
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $place_max_utilization -verbose
set chain_estimate -global_routing
set chain_setup_margin $route_setup_margin
source flow/buffer_chains.tcl
repair_timing -hold -hold_margin $hold_margin -max_utilization $place_max_utilization -verbose
global_route -start_incremental -allow_congestion
detailed_placement
end_incremental_route 5_1_global "global route after timing repair" 1
global_connect
estimate_parasitics -global_routing
puts "after timing repair:"
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_worst_slack -min
report_tns

# Antenna repair
repair_antennas_checked 5_1_global "global route antenna repair" 5
global_connect
check_antennas

report_design_area
write_db $build/5_1_global.odb
