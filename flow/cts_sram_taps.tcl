# SRAM clock taps: each SRAM clock gate climbs the tree until its SRAM is clocked no later than the mean of
# its domain's registers, which gains on the read path and on hold at the SRAM inputs

set block [ord::get_db_block]
set domains {core_clk link_clk port_clk cfg_clk}
set max_fanout 8
set max_climb 8
# The local-memory read path binds the core clock, and every SRAM input has several nanoseconds of setup to
# spare, so the taps aim well ahead of the mean
set tap_margin 0.4
# An SRAM clock pin counts in its domain's skew, so no tap goes further ahead of the latest register than this.
# The routed tree spreads more than the estimate: in the closing run of 708752c the taps, held to 0.55 ns
# here, ended 0.79 ns ahead of the latest core_clk register, so the cap leaves 0.3 ns for that growth.
set skew_cap 0.3

# Functional clocks only
# The flow SDC lets scan_clk reach every register as well, and its longer path would hide the functional
# arrival, so test_mode is held low until the taps are done
set_case_analysis 0 [get_ports test_mode]

# Mean register arrival by domain
# The two-port SRAMs' views make them registers too, so macro pins are left out
set mean_arrival [dict create]
set latest_arrival [dict create]
foreach domain $domains {
  set total 0.0
  set latest 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $domain] -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
  dict set mean_arrival $domain [expr {$total / $count}]
  dict set latest_arrival $domain $latest
  puts [format "%s: %d registers, mean clock arrival %.3f ns, latest %.3f ns" $domain $count \
    [dict get $mean_arrival $domain] $latest]
}

# The clock gate in front of an SRAM clock pin, through any tree buffers between them
proc gate_of {iterm} {
  set inst [driver_of [$iterm getNet]]
  while {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst ne "" && [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { return $inst }
  return ""
}

# Climb
# The gate moves from its net to the input net of that net's buffer, one level at a time, while the parent
# net has room under the fanout limit
puts [format "%-44s %-9s %9s %9s %9s %7s" pin domain before_ns after_ns mean_ns levels]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/$pin_name]
    set domain ""
    foreach clock [get_property $pin clocks] {
      if {[lsearch -exact $domains [get_name $clock]] >= 0} { set domain [get_name $clock] }
    }
    set gate [gate_of $iterm]
    if {$domain eq "" || $gate eq ""} {
      error "SRAM clock pin [get_full_name $pin] has no functional clock or no clock gate in front of it"
    }
    set mean [dict get $mean_arrival $domain]
    set before [get_property $pin arrival_max_rise]
    set clock_input [$gate findITerm CLK]
    set levels 0
    while {[get_property $pin arrival_max_rise] > $mean - $tap_margin && $levels < $max_climb} {
      set buffer [driver_of [$clock_input getNet]]
      if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
      set parent [[$buffer findITerm A] getNet]
      if {[input_loads $parent] >= $max_fanout} break
      set child [$clock_input getNet]
      $clock_input disconnect
      $clock_input connect $parent
      estimate_parasitics -placement
      if {[get_property $pin arrival_max_rise] < [dict get $latest_arrival $domain] - $skew_cap} {
        $clock_input disconnect
        $clock_input connect $child
        estimate_parasitics -placement
        break
      }
      incr levels
    }
    puts [format "%-44s %-9s %9.3f %9.3f %9.3f %7d" [get_full_name $pin] $domain $before \
      [get_property $pin arrival_max_rise] $mean $levels]
  }
}

# Port registers against their tree's mean
# The lrx and ltx registers sit at opposite edges of the die and are held to the link tree's mean arrival
foreach {ports domain} {lrx_* link_clk ltx_* link_clk pio_* port_clk cfg_* cfg_clk} {
  set mean [dict get $mean_arrival $domain]
  set pins {}
  set inputs [get_ports -quiet $ports -filter "direction==input"]
  set outputs [get_ports -quiet $ports -filter "direction==output"]
  if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects [$end pin]]]/CLK]
    }
  }
  if {[llength $outputs]} {
    # A path's pins run back from the port through the register and on through the clock tree, so the first
    # clock pin on the way is the launching register's
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      foreach path_pin [[$end path] pins] {
        if {[string match */CLK [get_full_name $path_pin]]} {
          lappend pins $path_pin
          break
        }
      }
    }
  }
  set offsets [lsort -real [lmap pin [lsort -unique $pins] {expr {[get_property $pin arrival_max_rise] - $mean}}]]
  if {![llength $offsets]} continue
  puts [format "port registers of %s on %s: %d, offset from mean %.3f to %.3f ns" $ports $domain \
    [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
}

unset_case_analysis [get_ports test_mode]
