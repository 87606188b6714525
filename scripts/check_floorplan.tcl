# Floorplan and scan check of the placed design and the flow settings, run by openroad

set_thread_count 6

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]

# Targets of the floorplan and scan plan
set target_utilization 53.0
set utilization_tolerance 0.5
set target_core_width 2699.52
set target_core_height 1285.20
set target_aspect_ratio 2.1
set aspect_tolerance 0.1
set min_channel 40.0
set chain_count 8
set chain_spread 4
set top_signal_layer Metal5
set supply_layer TopMetal1

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "PASS $message"
}
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flow settings
foreach file [list $settings_file $build/1_synth.odb $build/3_place.odb] {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
source $settings_file
foreach {name target} [list floorplan_utilization [expr {$target_utilization / 100.0}] \
  floorplan_aspect_ratio $target_aspect_ratio floorplan_core_width $target_core_width \
  floorplan_core_height $target_core_height signal_layer_top $top_signal_layer \
  supply_pin_layer $supply_layer scan_chain_count $chain_count] {
  if {![info exists $name]} {
    fail "settings: $name is not set"
  } elseif {[set $name] ne $target && !([string is double [set $name]] && [set $name] == $target)} {
    fail "settings: $name is [set $name], the plan has $target"
  }
}
if {![info exists macro_channel] || $macro_channel < $min_channel} {
  fail "settings: macro_channel must be at least $min_channel um"
}
if {![info exists macro_halo] || $macro_halo <= 0} {
  fail "settings: macro_halo must be positive"
}
if {[info exists routing_layer_bottom] && ![regexp {^Metal[1-5]$} $routing_layer_bottom]} {
  fail "settings: routing_layer_bottom $routing_layer_bottom is outside Metal1 to Metal5"
}

# Cell area before scan, from the synthesized netlist without its buffers
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $build/1_synth.odb
set synth_block [[$synth_db getChip] getBlock]
set synth_dbu [$synth_block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($synth_dbu * $synth_dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

read_db $build/3_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Utilization and outline
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $target_utilization + $utilization_tolerance} {
  fail [format "utilization at the floorplan is %.2f%%, the plan has at most %.1f%%" $utilization $target_utilization]
} elseif {abs($core_width - $target_core_width) > 0.01 || abs($core_height - $target_core_height) > 0.01} {
  fail [format "core is %.2f x %.2f um, the outline fixed at RTL freeze has %.2f x %.2f um" $core_width \
    $core_height $target_core_width $target_core_height]
} else {
  pass [format "utilization at the floorplan %.2f%% (cells %.0f um2, SRAMs %.0f um2, core %.1f x %.1f um)" \
    $utilization $cell_area $macro_area $core_width $core_height]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect_ratio) > $aspect_tolerance} {
  fail [format "core aspect ratio is %.2f, the plan has %.1f" $aspect $target_aspect_ratio]
} else {
  pass [format "core aspect ratio %.2f" $aspect]
}

# SRAMs: orientation, channels, edges and keep-outs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
if {[llength $srams] != 9} {
  fail "[llength $srams] SRAMs in the design, the plan has 9"
}
proc sram_named {srams pattern} {
  foreach sram $srams {
    if {[string match $pattern [$sram getName]]} { return $sram }
  }
  fail "no SRAM instance matches $pattern"
  return ""
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set blockages [$block getBlockages]
set keepouts {}
set inside [dict create]
foreach sram $srams {
  set name [$sram getName]
  set box [$sram getBBox]
  if {[$sram getOrient] ni {R0 MX}} {
    fail "$name is placed [$sram getOrient], only R0 and MX reach the grid"
  }
  if {[$sram getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is not fixed ([$sram getPlacementStatus])"
  }
  foreach {edge gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    set gap [microns $gap]
    if {$gap < 0} {
      fail "$name is outside the core on the $edge side"
    } elseif {$gap > 0.001 && $gap < $row_height} {
      fail [format "%s leaves %.2f um to the %s core edge, neither flush nor a full row" $name $gap $edge]
    }
  }
  set halo [$sram getHalo]
  if {$halo eq "NULL" || [microns [$halo xMin]] < $macro_halo || [microns [$halo yMin]] < $macro_halo ||
      [microns [$halo xMax]] < $macro_halo || [microns [$halo yMax]] < $macro_halo} {
    fail "$name has no halo of $macro_halo um"
  }
  set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  lassign [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]] keep_x0 keep_y0 keep_x1 keep_y1
  set covered 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$area xMin] <= max($keep_x0, [$core xMin]) && [$area yMin] <= max($keep_y0, [$core yMin]) &&
        [$area xMax] >= min($keep_x1, [$core xMax]) && [$area yMax] >= min($keep_y1, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no placement blockage over its halo"
  }
  foreach other $srams {
    if {$other eq $sram} continue
    set b [$other getBBox]
    set gap [microns [expr {max([$b xMin] - [$box xMax], [$box xMin] - [$b xMax], [$b yMin] - [$box yMax], [$box yMin] - [$b yMax])}]]
    if {$gap < $min_channel - 0.01} {
      fail [format "%s and %s leave a %.1f um channel" $name [$other getName] $gap]
    }
  }
  lappend keepouts [list $name $keep_x0 $keep_y0 $keep_x1 $keep_y1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x0 y0
  set master [$inst getMaster]
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [expr {$y0 + [$master getHeight]}]
  foreach keepout $keepouts {
    lassign $keepout name keep_x0 keep_y0 keep_x1 keep_y1
    if {$x1 > $keep_x0 && $x0 < $keep_x1 && $y1 > $keep_y0 && $y0 < $keep_y1} {
      dict incr inside $name
    }
  }
}
dict for {name count} $inside {
  fail "$count cells are placed inside the halo of $name"
}
pass "SRAM orientations, channels, edges and keep-outs checked on [llength $srams] macros"

# Pin sides
set rx_buffer [sram_named $srams *u_rx_buffer*]
set tx_buffer [sram_named $srams *u_tx_buffer*]
set lmem0 [sram_named $srams *u_lmem_0*]
set lmem1 [sram_named $srams *u_lmem_1*]
set lmem2 [sram_named $srams *u_lmem_2*]
set lmem3 [sram_named $srams *u_lmem_3*]
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $supply_layer} {
          fail "supply pin $name is on [[$shape getTechLayer] getName], not $supply_layer"
        }
      }
    }
    continue
  }
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_signal_layer]} {
        fail "pin $name is on $layer, above $top_signal_layer"
      }
    }
  }
  set west [expr {[$box xMin] <= [$die xMin]}]
  set east [expr {[$box xMax] >= [$die xMax]}]
  set south [expr {[$box yMin] <= [$die yMin]}]
  set north [expr {[$box yMax] >= [$die yMax]}]
  if {[string match lrx_* $name]} {
    set ok [expr {$west && $y < [microns [[$rx_buffer getBBox] yMin]]}]
    set where "west edge below the receive buffer"
  } elseif {[string match ltx_* $name]} {
    set ok [expr {$east && $y < [microns [[$tx_buffer getBBox] yMin]] && $y > [microns [[$lmem3 getBBox] yMax]]}]
    set where "east edge beside the transmit buffer"
  } elseif {[string match pio_* $name]} {
    set ok [expr {$north && $x > [microns [[$lmem0 getBBox] xMax]] && $x < [microns [[$lmem1 getBBox] xMin]]}]
    set where "north edge between local memory 0 and 1"
  } elseif {[regexp {^(cfg_|scan_|test_mode|[a-z]+_clk$|[a-z]+_rst_n$)} $name]} {
    set ok [expr {$south && $x > [microns [[$lmem2 getBBox] xMax]] && $x < [microns [[$lmem3 getBBox] xMin]]}]
    set where "south edge between local memory 2 and 3"
  } else {
    set ok 0
    set where "a side of the plan"
  }
  if {!$ok} {
    fail [format "pin %s at (%.1f, %.1f) is not on the %s" $name $x $y $where]
  }
  incr pin_count
}
pass "sides and layers of $pin_count signal pins checked"

# Scan chains
proc clock_domain {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} { return "" }
    set driver [$output getInst]
    if {[regexp {u_(core|link|port|cfg)_clock_mux} [$driver getName] -> domain]} { return $domain }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set pin [$driver findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set pin [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Loads of a net, looking through the buffers that repair may have added
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
  }
  return $loads
}

# Port that drives a net, looking back through buffers
proc driving_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# The one scan load of a net: a scan data pin, a lock-up latch or a scan_out gate
proc scan_load {net} {
  set found {}
  foreach load [loads_through_buffers $net] {
    if {[string match *BTerm* $load]} continue
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD" || [string match sg13g2_dllrq* [[$inst getMaster] getName]] ||
        [string match scan_out_gate_* [$inst getName]]} {
      lappend found $load
    }
  }
  if {[llength $found] == 1} { return [lindex $found 0] }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set load [scan_load [$scan_in getNet]]
  set flops {}
  set previous_domain ""
  set previous_flop ""
  set latched 0
  set ended 0
  while {$load ne ""} {
    if {[string match *BTerm* $load]} {
      fail "chain $chain reaches port [$load getName] without the scan_out gate"
      break
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match scan_out_gate_* [$inst getName]]} {
      if {[[$load getMTerm] getName] ne "A" || [driving_port [[$inst findITerm B] getNet]] ne "scan_en"} {
        fail "chain $chain: the scan_out gate is not held by scan_en"
      }
      set ports [lmap item [loads_through_buffers [[$inst findITerm X] getNet]] {
        expr {[string match *BTerm* $item] ? [$item getName] : "cell"}
      }]
      if {$ports ne [list "scan_out\[$chain\]"]} {
        fail "chain $chain: the scan_out gate drives $ports, not scan_out\[$chain\] alone"
      }
      set ended 1
      break
    }
    if {[string match sg13g2_dllrq* $master]} {
      if {$previous_flop eq "" || [[$inst findITerm GATE_N] getNet] ne [[$previous_flop findITerm CLK] getNet]} {
        fail "chain $chain: lock-up latch [$inst getName] is not clocked by the flop before it"
      }
      set latched 1
      set load [scan_load [[$inst findITerm Q] getNet]]
      continue
    }
    set domain [clock_domain $inst]
    if {$previous_domain ne "" && $domain ne $previous_domain && !$latched} {
      fail "chain $chain goes from $previous_domain to $domain at [$inst getName] without a lock-up latch"
    }
    lappend flops [list $inst $domain]
    set previous_domain $domain
    set previous_flop $inst
    set latched 0
    if {[llength $flops] > $scan_flops} {
      fail "chain $chain loops"
      break
    }
    set load [scan_load [[$inst findITerm Q] getNet]]
  }
  if {!$ended} {
    fail "chain $chain is broken after [llength $flops] flops"
    continue
  }
  foreach {end position} [list [lindex $flops 0] first [lindex $flops end] last] {
    lassign $end inst domain
    if {$domain ni {core link}} {
      fail "chain $chain: the $position flop [$inst getName] is in the $domain domain, not core or link"
    }
    if {[string match *stage1* [$inst getName]]} {
      fail "chain $chain: the $position flop [$inst getName] is a synchronizer first stage"
    }
  }
  incr chained [llength $flops]
  lappend lengths [llength $flops]
}
if {[llength $lengths] == $chain_count} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > $chain_spread} {
    fail "chain lengths $lengths differ by $spread flops"
  }
  if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
  }
  pass "$chain_count scan chains of $lengths flops hold all $scan_flops scan flops"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
