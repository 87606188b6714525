# Timing ECO on the routed database: setup and hold repair with extracted parasitics, then incremental routing

set build $::env(FLOW_BUILD)
set sdc $::env(FLOW_SDC)
set from $::env(FLOW_ECO_FROM)
set to $::env(FLOW_ECO_TO)
source flow/settings.tcl
source flow/constraints.tcl
source flow/route_incremental.tcl
source flow/eco_legalize.tcl

read_db $build/$from.odb
source flow/corners.tcl
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
read_constraints $sdc
set_routing_layers -signal $routing_layer_bottom-$signal_layer_top -clock Metal4-Metal5
set_dont_use $place_dont_use

# Parasitics
# The routed database is extracted in the timing report's own session, because extraction here would drop
# the router's patches from the database that this stage writes
read_spef -corner slow $build/reports/${from}_func_slow.spef
read_spef -corner fast $build/reports/${from}_func_fast.spef

puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
# The timer gives slack in seconds
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# sta::max_fanout_violation_count crashes here once slack has been reported, so the violators are counted
# from the report
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical_report [sta::redirect_string_end]
set electrical_before [regexp -all {\(VIOLATED\)} $electrical_report]
puts "electrical violations before the ECO: $electrical_before"

# Nothing to mend
if {$setup_before >= 0.0 && $hold_before >= 0.0 && $electrical_before == 0} {
  puts "ECO: no violation, the routed database is kept as it is"
  write_db $build/$to.odb
  exit 0
}

# Connections before the edits
# A net whose pins change or move loses its wires, so the router rebuilds it whole
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
}

# Repair
# Electrical limits first, then setup, then hold, each on the extraction as sign-off scales it by corner
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
# Nets that repair adds or changes have no extraction, and without an estimate the resizer took them for bare
# pins: in the first round of the closing run of 1dcdbe3 it put a sg13g2_buf_1 on a 256 fF net (1.1 ns), and
# setup went from -0.20 to -0.77 ns once extracted. In the clean rebuild of release 1.0 the first round, which
# then ran without an estimate, took setup from -0.05 to -0.50 ns. So in every round each net gets the
# placement estimate, and the extraction is then read again over the nets it covers, so that only new and
# changed nets keep the estimate. The global route's estimate would serve better, but the incremental route
# of a routed database misses pins, and repair_design stopped on such a net (RSZ-0074).
estimate_parasitics -placement
read_spef -corner slow $build/reports/${from}_func_slow.spef
read_spef -corner fast $build/reports/${from}_func_fast.spef
puts "with the estimate on nets without extraction:"
report_worst_slack -max

# Cells before the edits, by name: master and location
set cells_before [eco_cells $block]
# The last round first makes the targeted edits of flow/eco_targets.tcl: buffers in front of SRAM clock pins
# that lead their domain by too much, and in front of SRAM inputs over their slew limit
set final_round [info exists ::env(FLOW_ECO_FINAL)]
if {$final_round} {
  source flow/eco_targets.tcl
  delay_early_sram_clocks
  buffer_sram_input_slew
}
proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}
repair_design
set electrical_repaired [electrical_violations]
# The earlier rounds repair setup to zero slack on estimates for the nets they change, and the extraction
# then read up to 0.03 ns less (the third round of the closing run of a05750a: +0.008 ns, then -0.022 ns
# extracted), so the last round repairs to a margin
set setup_margin [expr {[info exists ::env(FLOW_ECO_SETUP_MARGIN)] ? $::env(FLOW_ECO_SETUP_MARGIN) : 0.0}]
repair_timing -setup -setup_margin $setup_margin -max_utilization $place_max_utilization -verbose
# Setup repair can leave a net over the limits: in the closing run of 708752c the second round's rebuffering
# left a fanout of 9 and a 3.7 ns slew, so the limits are repaired again ahead of hold, but only where setup
# repair added a violation. A second repair with nothing new to mend has stopped with RSZ-0074 (the global
# route of one net reached 1 of its 2 pins) after the first repair or setup repair had resized a cell: in a
# fourth round of a05750a, and in the second round of the build of ab04ab9.
set electrical_after_setup [electrical_violations]
puts "electrical violations after the first repair $electrical_repaired,\
  after setup repair $electrical_after_setup"
if {$electrical_after_setup > $electrical_repaired} {
  repair_design
}
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $place_max_utilization -verbose
global_connect

# Legalization of the edits alone (flow/eco_legalize.tcl)
lassign [eco_lock_unchanged $block $cells_before] locked movable before_legalization
detailed_placement
eco_unlock $locked
check_placement -verbose
eco_legalization_check $block $cells_before $before_legalization $movable $build/${to}_failed.odb

# Wires of changed nets
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO: $changed nets new or changed"

# A round whose repairs changed no cell and no net still routes. The resizer tries edits and takes them
# back, and in the third round of the clean build of e7d483c such a trial left net cfg_link_wdata[11] open
# on the routed database (three pieces, one hold miss of -0.25 ns at sign-off) while the round counted no
# change and skipped the router. The incremental global route reroutes the nets that the trials touched.
end_incremental_route $to "ECO incremental global route"

# Detailed route and antennas
# The rerouted nets can break the antenna rule again, so they get one more round of diodes, as in
# the detailed route stage. The first run without it left 8 nets over the rule.
proc route_eco {} {
  global build to
  utl::teeStringBegin
  detailed_route -output_drc $build/reports/${to}_drc.rpt -verbose 1
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    error "ECO detailed route: no violation count in the router's output"
  }
  return [lindex $counts end]
}
set violations [route_eco]
set antenna_nets [check_antennas]
if {![string is integer -strict $antenna_nets]} {
  error "check_antennas gave no count of violating nets"
}
# The diodes' nets are routed again by the antenna repair's own incremental global route, which starts from
# the guides that the checked route above left; its output is read for the router's congestion warning too.
if {$antenna_nets > 0} {
  repair_antennas_checked $to "ECO antenna repair" 1
  global_connect
  set violations [route_eco]
}
set antenna_nets [antenna_count $build/reports/${to}_antenna.rpt]
puts "ECO: router violations $violations, antenna violations on $antenna_nets nets"
if {$violations > 0} {
  write_db $build/${to}_failed.odb
  error "ECO detailed route did not converge: $violations violations, see $build/reports/${to}_drc.rpt"
}
# Violations left by an earlier round get the next round's antenna repair, so only the last one stops on them
if {[info exists ::env(FLOW_ECO_LAST)]} {
  antenna_check $to "ECO" $antenna_nets $build/reports/${to}_antenna.rpt
}

puts "after the ECO, with the routed stage's extraction on unchanged nets:"
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $build/$to.odb
