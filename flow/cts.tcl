# Clock tree synthesis, SRAM clock taps and timing repair after the tree

set build $::env(FLOW_BUILD)
set sdc $::env(FLOW_SDC)
source flow/settings.tcl
source flow/constraints.tcl

read_db $build/3_place.odb
source flow/corners.tcl
# corners.tcl pins the placement stages' count, and these stages run on fewer cores
set_thread_count $::env(FLOW_THREADS)
read_constraints $sdc
set_routing_layers -signal $routing_layer_bottom-$signal_layer_top -clock Metal4-Metal5
set_dont_use $place_dont_use
estimate_parasitics -placement

# SRAM clock gates
# The placer puts a gate where its enable logic is, up to 770 um from its SRAM, and the gate's one drive
# strength then misses the clock slew limit at the macro pin. Each gate moves beside its SRAM clock pin and
# the tree is built to it there.
set block [ord::get_db_block]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$sram findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        set box [$iterm getBBox]
        $gate setLocation [$box xMin] [$box yMin]
      }
    }
  }
}
detailed_placement

# Register gates
# Each register gate drives one group of neighbouring registers (the placement's gate clones), so it takes
# the place of a leaf buffer. The builder would still give each gated net a root and a leaf buffer of its
# own, two stages deeper than the ungated registers (0.24 ns in the clean build of 6d154a4); those nets
# are left out, and the gates are the sinks of the tree above them.
set gated_nets 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set macro_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set macro_load 1 }
  }
  if {!$macro_load} {
    cts::set_skip_clock_nets $net
    incr gated_nets
  }
}
puts "register gate nets left without a tree: $gated_nets"

# Clock tree
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters stop at 8 sinks. Wire delay is small
# next to a stage's delay here (a buffer takes 0.1 to 0.2 ns at the slow corner), so trunk buffers stand
# 500 um apart: at 200 um the core tree was 10 to 11 buffers deep, and trial trees of 6d154a4 came about
# 0.4 ns earlier at 500. The tree is built without the builder's own rule, because repair_timing stops with
# ODB-0445 on nets that carry it, and the trunk rule is assigned after repair.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 500 -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Fanout limit
# The builder can still give a small tree's root more loads than the limit (16 on cfg_clock's), so those
# loads are split by position among new buffers, 8 at most to each
set max_fanout 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      lappend loads [list [$inst getName]/[[$iterm getMTerm] getName] {*}[$inst getLocation]]
    }
  }
  if {[llength $loads] <= $max_fanout} continue
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
    set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
    # Without a buffer name insert_buffer crashes, so each is named as the builder names its own
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
      -buffer_name clkbuf_split_${first}_[$net getName] -net_name clknet_split_${first}_[$net getName]
  }
  puts "[$net getName]: [llength $loads] loads split among [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}] buffers"
}

source flow/cts_trunk_registers.tcl

# Constraints with the tree
# The port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
report_clock_skew

# cfg_clk insertion
# In shift every domain runs on scan_clk, and the register port's tree, a quarter as deep as the others,
# put its port registers 1.26 ns before the mean of scan_clk's port registers against sign-off's 1.2 ns.
# Buffers at the tree's root bring it to the others' mean arrival. cfg_clk's own budgets count from its
# mean arrival and its crossings ignore latency, so the delay costs the functional mode nothing.
proc mean_arrival {clocks} {
  set total 0.0
  set count 0
  foreach clock $clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
# With test_mode free, a register's clock pin also carries test_mode's data arrival through the clock mux,
# which read twice the tree's delay, so the functional clocks are selected while the arrivals are read
set_case_analysis 0 [get_ports test_mode]
set balance_target [mean_arrival {core_clk link_clk port_clk}]
set cfg_root [[$block findITerm u_cfg_clock_mux.u_cell/X] getNet]
for {set stage 0} {$stage < 24} {incr stage} {
  set cfg_arrival [mean_arrival cfg_clk]
  if {$cfg_arrival >= $balance_target - 0.1} break
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$cfg_root getName] \
    -buffer_name clkbuf_cfg_balance_$stage -net_name clknet_cfg_balance_$stage
  estimate_parasitics -placement
}
puts [format "cfg_clk balance: %d buffers, mean arrival %.3f ns against %.3f ns for the other domains" \
  $stage [mean_arrival cfg_clk] $balance_target]
unset_case_analysis [get_ports test_mode]

# SRAM clock taps, then the register skew trim
# Both steps walk the tree from a clock pin to the buffer above it
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

source flow/cts_sram_taps.tcl
estimate_parasitics -placement
source flow/cts_skew_trim.tcl

# Insertion and skew on the estimate, against the limits less the stage's margin
set_case_analysis 0 [get_ports test_mode]
foreach {domain insertion_target} {core_clk 2.6 link_clk 2.6 port_clk 3.4} {
  set arrivals [lmap pin [all_registers -clock [get_clocks $domain] -edge_triggered -clock_pins] \
    {get_property $pin arrival_max_rise}]
  set arrivals [lsort -real $arrivals]
  set latest [lindex $arrivals end]
  set skew [expr {$latest - [lindex $arrivals 0]}]
  puts [format "tree estimate %s: latest %.3f ns (target %.1f), skew %.3f ns (target 0.5) %s" $domain $latest \
    $insertion_target $skew [expr {$latest <= $insertion_target && $skew <= 0.5 ? "within" : "MISS"}]]
}
unset_case_analysis [get_ports test_mode]

# Legalize the tree
detailed_placement
estimate_parasitics -placement
puts "after the tree:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Timing repair
# Setup is repaired first, because hold buffers on a path that later needs setup repair are wasted. The flow
# SDC leaves test_mode and scan_en free, so the shift paths are repaired in the same pass as functional ones.
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $place_max_utilization -verbose
# Setup repair here strung 31 buffers, each driving only the next, on a side branch of the worst
# path of the first clean run (u_chan_switch.order_read_pointer to tx_addr, 3.5 ns of the path and
# -0.70 ns of slack), as it does at placement. They are removed and the path repaired again.
set chain_setup_margin $cts_setup_margin
source flow/buffer_chains.tcl
repair_timing -hold -hold_margin $hold_margin -max_utilization $place_max_utilization -verbose
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement
check_placement -verbose
puts "after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Trunk rule
# Twice the default spacing on the long nets between tree buffers. With the rule on every net above the
# leaves, global routing did not converge, so leaf nets and short trunk nets keep the default rule. With
# twice the width as well, 70 clock nets came out of detailed routing open, each one that the checks
# named a trunk net, and 67 trunk nets had minimum-area errors on Metal4 and Metal5, so the width stays
# the default.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set spacings {}
foreach layer_name {Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -spacing $spacings
set trunk_nets 0
set trunk_min_span 400.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]])} {
      set leaf 1
    }
  }
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $dbu}]
  if {!$leaf && $span >= $trunk_min_span} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk rule on $trunk_nets nets"

# Every gate clone on its gate's clock, enable and test enable, through the tree and repair buffers
source flow/check_clones.tcl
check_clones [ord::get_db_block]

write_db $build/4_cts.odb
