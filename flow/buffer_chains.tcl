# Buffer chains from repair_timing: runs of buffers in which each one drives only the next

set block [ord::get_db_block]
set min_chain 4
if {![info exists chain_estimate]} { set chain_estimate -placement }
# The repair after a removal aims at the margin of the stage that sources this: placement's unless set
if {![info exists chain_setup_margin]} { set chain_setup_margin $place_setup_margin }

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# The one buffer that a buffer drives, if it drives nothing else
proc next_buffer {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} { return [lindex $loads 0] }
  return ""
}

# Chains start at a repair buffer that no lone-driving buffer feeds
set followed [dict create]
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} continue
  set next [next_buffer $inst]
  if {$next ne ""} { dict set followed [$next getName] 1 }
}
set chains {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]] || [dict exists $followed [$inst getName]]} continue
  set chain [list $inst]
  set next [next_buffer $inst]
  while {$next ne "" && [llength $chain] < 1000} {
    lappend chain $next
    set next [next_buffer $next]
  }
  if {[llength $chain] >= $min_chain} { lappend chains $chain }
}

set chain_names {}
set longest 0
foreach chain $chains {
  set longest [expr {max($longest, [llength $chain])}]
  foreach inst $chain { lappend chain_names [$inst getName] }
}
puts [format "buffer chains of %d or more: %d, %d buffers, longest %d" $min_chain [llength $chains] \
  [llength $chain_names] $longest]

# Removal
# remove_buffers with no names strips every buffer in the design, clock tree included, so it is only called
# with a list that is known to be non-empty
if {[llength $chain_names]} {
  remove_buffers {*}$chain_names
  estimate_parasitics $chain_estimate
  repair_design
  puts "after removing the chains:"
  report_worst_slack -max
  report_tns
  # The chains were there to isolate loads from a critical net, so that net is repaired again without them,
  # by sizing and cloning only. With buffering allowed, this second pass strung 35 buffers in series on
  # the worst core_clk path at placement (u_chan_switch.allocated to the thread states, -0.80 ns).
  repair_timing -setup -setup_margin $chain_setup_margin -max_utilization $place_max_utilization -skip_buffering \
    -verbose
  puts "after repairing again:"
  report_worst_slack -max
  report_tns
}

# Supply connections
# Every cell that repair added since the last global_connect has its supply pins open until this runs
global_connect
