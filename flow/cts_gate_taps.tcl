# Register clock gate taps
# A gated register is one gate deeper than its ungated neighbours. Each register gate climbs the tree, one
# buffer level at a time, until the mean clock arrival of its registers is no later than its domain's mean,
# so that the gated branches keep the domain's insertion and skew.

set block [ord::get_db_block]
set gate_domains {core_clk link_clk port_clk cfg_clk}
set gate_max_fanout 8
set gate_max_climb 6
# Over the mean by less than this, a gate stays where it is
set gate_tap_tolerance 0.05

set_case_analysis 0 [get_ports test_mode]

# Clock pins of the registers behind a gate, through any buffers of its subtree
proc gated_register_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc mean_pin_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# Mean register arrival by domain, SRAM pins left out
set gate_mean [dict create]
foreach domain $gate_domains {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $domain] -edge_triggered -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
  }
  dict set gate_mean $domain [mean_pin_arrival $pins]
}

set gates_tapped 0
set gates_kept 0
puts [format "%-64s %-9s %6s %9s %9s %9s %7s" gate domain flops before_ns after_ns mean_ns levels]
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set pins [gated_register_pins $gate]
  # SRAM gates have no registers behind them and are tapped by their own step
  if {![llength $pins]} continue
  set domain ""
  foreach clock [get_property [lindex $pins 0] clocks] {
    if {[lsearch -exact $gate_domains [get_name $clock]] >= 0} { set domain [get_name $clock] }
  }
  if {$domain eq ""} {
    error "clock gate [$gate getName] has no functional clock at its registers"
  }
  set mean [dict get $gate_mean $domain]
  set before [mean_pin_arrival $pins]
  set clock_input [$gate findITerm CLK]
  set levels 0
  while {[mean_pin_arrival $pins] > $mean + $gate_tap_tolerance && $levels < $gate_max_climb} {
    set buffer [driver_of [$clock_input getNet]]
    if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
    set parent [[$buffer findITerm A] getNet]
    if {[input_loads $parent] >= $gate_max_fanout} break
    $clock_input disconnect
    $clock_input connect $parent
    estimate_parasitics -placement
    incr levels
  }
  if {$levels} { incr gates_tapped } else { incr gates_kept }
  puts [format "%-64s %-9s %6d %9.3f %9.3f %9.3f %7d" [$gate getName] $domain [llength $pins] $before \
    [mean_pin_arrival $pins] $mean $levels]
}
puts "register clock gates: $gates_tapped tapped higher, $gates_kept left where the tree put them"

unset_case_analysis [get_ports test_mode]
