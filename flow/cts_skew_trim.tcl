# Register clock skew trim
# A register gate has one weak drive strength, so its delay follows its load: 0.3 ns for eight registers
# close together, 0.63 ns for eight spread over 0.07 pF in a trial tree of the gated design. Other groups
# sit on short branches of the tree and come early. Each round reads every register's clock arrival by
# domain and mends the groups in two steps:
# - a gate whose registers come more than trim_half_width after the median, through a slow stage of its
#   own, or whose registers' clock slew is over trim_gate_slew, gets a buffer after it, which drives the
#   registers' wire in its place;
# - the latest group left then sets the top of the window, and a group that starts more than
#   trim_skew_target before it gets a buffer ahead of its driver, as long as its latest register stays
#   under the top.
# Groups that neither step can mend are listed.

set block [ord::get_db_block]
set trim_domains {core_clk link_clk port_clk cfg_clk}
set trim_half_width 0.2
set trim_skew_target 0.45
set trim_rounds 3
# A gate is buffered only where its own stage, from its clock input to its latest register, is this slow
set trim_gate_delay 0.45
# or where its registers' clock slew at the slow corner is over this. Sign-off holds clock pins to 150 ps at
# the typical corner, about 0.24 ns routed at the slow corner (230 ps against 0.370 ns in the clean build of
# a6db8a6). Routed slew reads up to 1.45 times this stage's estimate: in the build of dd30361 a gate
# estimated at 0.182 ns read 0.264 ns routed (162.93 ps at the typical corner) with 0.2 ns here.
set trim_gate_slew 0.16
# Above the delay of the buffer put ahead of an early group, so that the group stays under the top
set trim_early_delay 0.2
# A gate's buffer starts at the smaller size, and takes the larger one where its registers are still late or
# over trim_gate_slew once estimated. The clean build of 3db72b0 had no buffer after a gate; the larger
# size alone on every buffered gate of a6db8a6's placement was 469 cells, 11,100 um2.
set trim_late_cell sg13g2_buf_4
set trim_late_strong_cell sg13g2_buf_8
set trim_index 0

set_case_analysis 0 [get_ports test_mode]

# Register clock pins of one domain by the instance that drives their clock net: a dict from driver to a
# list of {pin arrival}. SRAM clock pins count as well, each behind its own gate: in the clean build of
# a6db8a6 the route table's clock pin, left out of the trim, was the earliest link_clk pin after routing
# (1.725 ns against 1.810 ns for the earliest register), and it alone took the domain's skew over 0.6 ns.
# Pins stay timing objects throughout, since names with escaped brackets do not read back.
proc trim_groups {domain} {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $domain] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    # A two-port SRAM is listed under both of its clocks, so each of its clock pins counts only in its own
    if {[[[$iterm getInst] getMaster] isBlock] && $domain ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} continue
    dict lappend groups $driver [list $pin [get_property $pin arrival_max_rise]]
  }
  return $groups
}

proc trim_arrivals {groups} {
  set arrivals {}
  foreach members [dict values $groups] {
    foreach member $members { lappend arrivals [lindex $member 1] }
  }
  return $arrivals
}

# The clock input of the cell that drives a register clock pin
proc trim_driver_input {pin} {
  set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  foreach input [get_pins -of_objects [get_cells -of_objects $driver_pin] -filter "direction==input"] {
    if {[get_property $input lib_pin_name] in {A CLK}} { return $input }
  }
  return ""
}

proc trim_median {groups} {
  set arrivals [lsort -real [trim_arrivals $groups]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

for {set round 1} {$round <= $trim_rounds} {incr round} {
  # Buffers to enlarge are only listed while arrivals are read, and resized at the end of the round: a
  # replace_cell between two reads stopped a trial tree stage with EST-0104 (inconsistent parasitics state)
  set to_enlarge {}
  set late_gates 0
  set early_groups 0
  set left {}
  foreach domain $trim_domains {
    set groups [trim_groups $domain]
    set median [trim_median $groups]
    set high [expr {$median + $trim_half_width}]
    # Late gates first; the latest group that stays sets the top of the window
    set top $high
    set stay [dict create]
    dict for {driver members} $groups {
      set pins [lmap member $members {lindex $member 0}]
      set arrivals [lmap member $members {lindex $member 1}]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set master [[$driver getMaster] getName]
      set input [trim_driver_input [lindex $pins 0]]
      set stage_delay [expr {$input eq "" ? 0.0 : $latest - [get_property $input arrival_max_rise]}]
      set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
      if {$master eq $trim_late_cell && [string match clkbuf_trim_late_* [$driver getName]] &&
          ($latest > $high || $slew > $trim_gate_slew)} {
        lappend to_enlarge [$driver getName]
        incr late_gates
        continue
      }
      if {[string match sg13g2_*lgcp* $master] &&
          (($latest > $high && $stage_delay > $trim_gate_delay) || $slew > $trim_gate_slew)} {
        insert_buffer -buffer_cell $trim_late_cell -load_pins $pins \
          -location [lmap value [$driver getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}] \
          -buffer_name clkbuf_trim_late_$trim_index -net_name clknet_trim_late_$trim_index
        incr trim_index
        incr late_gates
        continue
      }
      if {$latest > $high} {
        lappend left [format "%s late %.3f, %.3f ns after its clock input (%s)" [$driver getName] $latest $stage_delay $master]
      }
      set top [expr {max($top, $latest)}]
      dict set stay $driver [list $input $latest [tcl::mathfunc::min {*}$arrivals]]
    }
    # Then the groups that come early against that top
    set low [expr {$top - $trim_skew_target}]
    dict for {driver group} $stay {
      lassign $group input latest earliest
      if {$earliest >= $low} continue
      if {$input eq "" || $latest + $trim_early_delay > $top} {
        lappend left [format "%s early %.3f, latest %.3f" [$driver getName] $earliest $latest]
        continue
      }
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $input \
        -location [lmap value [$driver getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}] \
        -buffer_name clkbuf_trim_early_$trim_index -net_name clknet_trim_early_$trim_index
      incr trim_index
      incr early_groups
    }
    puts [format "skew trim round %d %s: median %.3f ns, window %.3f to %.3f ns" $round $domain $median $low $top]
  }
  foreach name $to_enlarge {
    replace_cell [get_cells $name] $trim_late_strong_cell
  }
  puts "skew trim round $round: $late_gates gates buffered or their buffers enlarged, $early_groups early groups delayed, [llength $left] groups left"
  foreach line [lrange $left 0 19] { puts "  left: $line" }
  estimate_parasitics -placement
  if {$late_gates + $early_groups == 0} break
}

# The size check again, for buffers put in by the last round, resized once every slew is read
set to_enlarge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $trim_late_cell || ![string match clkbuf_trim_late_* [$inst getName]]} continue
  set loads [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction==input"]
  set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max_rise}]]
  if {$slew > $trim_gate_slew} { lappend to_enlarge [$inst getName] }
}
foreach name $to_enlarge {
  replace_cell [get_cells $name] $trim_late_strong_cell
}
set enlarged [llength $to_enlarge]
if {$enlarged > 0} { estimate_parasitics -placement }
set sizes [dict create $trim_late_cell 0 $trim_late_strong_cell 0]
foreach inst [$block getInsts] {
  if {[string match clkbuf_trim_late_* [$inst getName]]} { dict incr sizes [[$inst getMaster] getName] }
}
puts "skew trim: $enlarged buffers enlarged after the last round; gate buffers by size: $sizes"

foreach domain $trim_domains {
  set arrivals [lsort -real [trim_arrivals [trim_groups $domain]]]
  puts [format "skew trim %s: registers from %.3f to %.3f ns" $domain [lindex $arrivals 0] [lindex $arrivals end]]
}
unset_case_analysis [get_ports test_mode]
