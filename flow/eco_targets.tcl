# Targeted edits of the last ECO round, which the resizer does not make by itself
#
# Sourced by eco.tcl with FLOW_ECO_FINAL set, after the routed extraction has been read and every net without
# one has its placement estimate. Both procedures place each new buffer just outside the SRAM halo, in front
# of the SRAM pin it drives, and detailed placement legalizes it with the rest of the round's edits.

set eco_sram_domains {core_clk link_clk port_clk cfg_clk}
# An SRAM clock pin may lead its domain's latest register by this much at most. The clock report's skew
# target is 0.6 ns; the rest is left for the extraction of the new nets.
set eco_sram_clock_lead 0.45
set eco_sram_clock_buffer sg13g2_buf_4
set eco_sram_clock_max_buffers 4
set eco_sram_input_buffer sg13g2_buf_4

# Timing after an edit: every net gets the placement estimate, then the extraction again where it has the net
proc eco_update_parasitics {} {
  global build from
  estimate_parasitics -placement
  read_spef -corner slow $build/reports/${from}_func_slow.spef
  read_spef -corner fast $build/reports/${from}_func_fast.spef
}

# A point just outside the halo of an SRAM, in front of one of its pins
proc eco_point_before_pin {iterm} {
  global macro_halo
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set outline [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "ECO: no geometry for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set offset [expr {round(($macro_halo + 2.0) * $dbu)}]
  set distances [list \
    [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $offset}]] \
    [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $offset}]] \
    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $offset}] $y] \
    [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $offset}] $y]]
  lassign [lindex [lsort -integer -index 0 $distances] 0] distance px py
  return [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
}

# Latest register clock arrival of each functional domain, with test_mode held low
# The flow SDC lets scan_clk reach every register too, and its path is longer
proc eco_latest_register_arrivals {} {
  global eco_sram_domains
  set latest [dict create]
  foreach domain $eco_sram_domains {
    set value ""
    foreach pin [all_registers -clock [get_clocks $domain] -edge_triggered -clock_pins] {
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$value eq "" || $arrival > $value} { set value $arrival }
    }
    if {$value eq ""} { error "ECO: clock $domain reaches no register" }
    dict set latest $domain $value
  }
  return $latest
}

# Every connected SRAM clock pin with the functional clock that reaches it, as {pin iterm domain}
proc eco_sram_clock_sinks {} {
  global eco_sram_domains
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[lsearch -exact {A_CLK B_CLK} $pin_name] < 0 || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/$pin_name]
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      set domains {}
      foreach domain $eco_sram_domains {
        if {[lsearch -exact $clocks $domain] >= 0} { lappend domains $domain }
      }
      if {[llength $domains] != 1} {
        error "ECO: SRAM clock pin [get_full_name $pin] has clocks {$clocks}, not one functional clock"
      }
      lappend sinks [list $pin $iterm [lindex $domains 0]]
    }
  }
  return $sinks
}

# SRAM clock pins that lead their domain's latest register by more than the bound get buffers in front of them,
# one at a time, until they lead by no more than it
proc delay_early_sram_clocks {} {
  global eco_sram_clock_lead eco_sram_clock_buffer eco_sram_clock_max_buffers
  set_case_analysis 0 [get_ports test_mode]
  set latest [eco_latest_register_arrivals]
  set added 0
  puts [format "%-44s %-9s %9s %9s %9s %8s" pin domain latest_ns before_ns after_ns buffers]
  foreach sink [eco_sram_clock_sinks] {
    lassign $sink pin iterm domain
    set bound [expr {[dict get $latest $domain] - $eco_sram_clock_lead}]
    set before [get_property $pin arrival_max_rise]
    set buffers 0
    while {[get_property $pin arrival_max_rise] < $bound && $buffers < $eco_sram_clock_max_buffers} {
      set name [format "eco_sram_clock_%s_%d" [string map {. _ / _} [get_full_name $pin]] $buffers]
      insert_buffer -buffer_cell $eco_sram_clock_buffer -load_pins [list $pin] \
        -location [eco_point_before_pin $iterm] -buffer_name $name -net_name ${name}_net
      [$iterm getNet] setSigType CLOCK
      eco_update_parasitics
      incr buffers
      incr added
    }
    set after [get_property $pin arrival_max_rise]
    if {$after < $bound} {
      puts "ECO: [get_full_name $pin] still leads its domain by more than $eco_sram_clock_lead ns after\
        $buffers buffers"
    }
    puts [format "%-44s %-9s %9.3f %9.3f %9.3f %8d" [get_full_name $pin] $domain [dict get $latest $domain] \
      $before $after $buffers]
  }
  unset_case_analysis [get_ports test_mode]
  puts "ECO: $added buffers in front of early SRAM clock pins"
  return $added
}

# SRAM inputs over their slew limit at either corner get a buffer just outside the halo. The resizer found
# such a pin in the closing run of a05750a (A_ADDR[1] of a register file, 0.715 ns against 0.595, behind
# 0.157 ns of wire) and left it as it was.
proc buffer_sram_input_slew {} {
  global eco_sram_input_buffer
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_property $pin direction] ne "input"} continue
    lappend pins $name
  }
  set added 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set before [get_property $pin slew_max]
    set buffer [format "eco_sram_input_%d" $added]
    insert_buffer -buffer_cell $eco_sram_input_buffer -load_pins [list $pin] \
      -location [eco_point_before_pin $iterm] -buffer_name $buffer -net_name ${buffer}_net
    incr added
    eco_update_parasitics
    puts [format "ECO: %s slew %.3f ns before, %.3f ns after a %s in front of it" $name $before \
      [get_property $pin slew_max] $eco_sram_input_buffer]
  }
  puts "ECO: $added buffers in front of SRAM inputs over their slew limit"
  return $added
}
