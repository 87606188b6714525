# Hold buffers and delay cells as a share of standard-cell area, split by the hold paths they repair, run by
# openroad

set database $::env(HOLD_DB)
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "constraints/tsu_tile_flow.sdc"}]
# SPEF of each corner, with % standing for slow or fast. Left empty, parasitics are estimated from placement.
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set share_limit 8.0
set corners {fast slow}

# Classes in priority order. A hold path takes the first class whose rule it meets: an SRAM pin at either end,
# a removal or recovery check, a port at either end (by its name), a scan input pin or lockup latch at the end,
# a synchronizer first stage or two registers of different functional clocks, two registers of one clock.
# Cells that no timed hold path runs through are counted apart.
set classes {
  {macro pins} {reset pins} {link ports} {pio ports} {cfg ports} {scan ports} {other ports} {scan chains}
  {domain crossings} {same domain} other {no hold path}
}

proc stop {message} {
  puts "FAIL $message"
  puts "hold-report: FAIL"
  exit 1
}

foreach file [list $database $sdc] {
  if {![file exists $file]} { stop "missing $file" }
}
foreach corner $corners {
  set spef_file [string map [list % $corner] $spef]
  if {$spef ne "" && ![file exists $spef_file]} { stop "missing $spef_file" }
}

set_thread_count 2
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Libraries of both corners
define_corners slow fast
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}
foreach master [lsort -unique $sram_masters] {
  read_liberty -corner slow $sram_lib_dir/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib_dir/${master}_fast_1p32V_m55C.lib
}

# Hold repair follows the clock tree, so a database without a tree has nothing to measure yet
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr tree_buffers }
}
if {$tree_buffers == 0} { stop "$database has no clock tree (no clkbuf_* cells), so hold has not been repaired" }

# The scan clock's period has no common multiple with core_clk's, which every path search reports
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $sdc

# Parasitics
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list % $corner] $spef]
  }
  set parasitics $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Standard-cell area, fill and decap left out
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap_* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  # repair_timing -hold names its buffers hold<N>; a delay cell anywhere is counted as hold work too
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    lappend hold_cells [list $inst $area]
  }
}
if {$cell_area == 0.0} { stop "$database has no standard cells" }

# Functional clock of each register. Every register also sees scan_clk, which the flow SDC times in shift.
set clock_of [dict create]
foreach clock {core_clk link_clk port_clk cfg_clk} {
  foreach register [all_registers -clock [get_clocks $clock]] {
    dict set clock_of [get_full_name $register] $clock
  }
}

proc port_class {name} {
  switch -glob $name {
    lrx_* - ltx_* { return {link ports} }
    pio_* { return {pio ports} }
    cfg_* { return {cfg ports} }
    scan_* { return {scan ports} }
    default { return {other ports} }
  }
}

# Class of one hold path, from its start and end pins
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set ends [list $start $end]
  set cells {}
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      lappend cells ""
    } else {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  lassign $cells start_cell end_cell

  foreach cell $cells {
    if {$cell ne "" && [string match RM_IHPSG13_* [get_property $cell ref_name]]} { return {macro pins} }
  }
  if {[$path check_role] in {removal recovery}} { return {reset pins} }
  foreach pin $ends cell $cells {
    if {$cell eq ""} { return [port_class [get_full_name $pin]] }
  }
  set end_name [get_full_name $end_cell]
  set end_pin [get_property $end lib_pin_name]
  if {$end_pin in {SCD SCE} || [string match sg13g2_dll* [get_property $end_cell ref_name]] ||
      [string match scan_lockup_* $end_name] || [string match scan_lockup_* [get_full_name $start_cell]]} {
    return {scan chains}
  }
  if {[string match *stage1* $end_name] && $end_pin eq "D"} { return {domain crossings} }
  set start_name [get_full_name $start_cell]
  if {[dict exists $::clock_of $start_name] && [dict exists $::clock_of $end_name]} {
    if {[dict get $::clock_of $start_name] ne [dict get $::clock_of $end_name]} { return {domain crossings} }
    return {same domain}
  }
  return other
}

# Last output of a chain of buffers and delay cells, each driving only the next. Every hold path through one
# cell of the chain runs through all of them, so the search runs once per chain.
proc chain_end {output} {
  while {1} {
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net] || [llength [get_ports -quiet -of_objects $net]]} break
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} break
    set cell [get_cells -of_objects $loads]
    if {![regexp {^sg13g2_(buf_|dlygate)} [get_property $cell ref_name]]} break
    set next [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $next] != 1} break
    set output $next
  }
  return $output
}

# Hold paths through each hold cell, the worst one to each endpoint, by corner
set paths_of [dict create]
set searched [dict create]
foreach item $hold_cells {
  lassign $item inst area
  set output [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[llength $output] != 1} {
    dict set paths_of [$inst getName] {fast {} slow {}}
    continue
  }
  set through [chain_end $output]
  set key [get_full_name $through]
  if {![dict exists $searched $key]} {
    foreach corner $corners {
      set worst [dict create]
      foreach path [find_timing_paths -path_delay min -through $through -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
          set clock [get_property $path startpoint_clock]
          dict set worst $end [list $slack [path_class $path] \
            [get_full_name [get_property $path startpoint]] [expr {$clock eq "" ? "-" : [get_name $clock]}]]
        }
      }
      dict set searched $key $corner $worst
    }
  }
  dict set paths_of [$inst getName] [dict get $searched $key]
}

# Area and count by class. A cell shared by several endpoints is divided evenly among them, each endpoint's
# part going to the class of its worst hold path at the fast corner (the slow corner if the fast one has
# none). A cell without a hold path goes to "no hold path".
foreach class $classes {
  dict set area_of $class 0.0
  dict set count_of $class 0.0
  foreach corner $corners { dict set worst_of $class $corner {} }
}
set hold_area 0.0
foreach item $hold_cells {
  lassign $item inst area
  set hold_area [expr {$hold_area + $area}]
  set paths [dict get $paths_of [$inst getName]]
  set ends [dict get $paths fast]
  if {![dict size $ends]} { set ends [dict get $paths slow] }
  if {![dict size $ends]} {
    dict set area_of {no hold path} [expr {[dict get $area_of {no hold path}] + $area}]
    dict set count_of {no hold path} [expr {[dict get $count_of {no hold path}] + 1.0}]
    continue
  }
  set portion [expr {1.0 / [dict size $ends]}]
  dict for {end path} $ends {
    set class [lindex $path 1]
    dict set area_of $class [expr {[dict get $area_of $class] + $portion * $area}]
    dict set count_of $class [expr {[dict get $count_of $class] + $portion}]
  }
  foreach corner $corners {
    dict for {end path} [dict get $paths $corner] {
      lassign $path slack class start clock
      set worst [dict get $worst_of $class $corner]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        dict set worst_of $class $corner [list $slack $start $end $clock]
      }
    }
  }
}

# Table
set share [expr {100.0 * $hold_area / $cell_area}]
puts "hold cells in $database: [llength $hold_cells] cells, [format %.1f $hold_area] um2 of\
  [format %.1f $cell_area] um2 standard-cell area"
puts "parasitics: $parasitics"
puts "path searches: [dict size $searched] at each corner"
puts "Each endpoint's worst hold path through a hold cell takes the first class in the table whose rule it meets."
puts "A cell on several endpoints is divided evenly among them. Slack is the class's worst hold path (ns)."
puts [format "%-17s %8s %10s %8s %8s %8s" class cells area_um2 share_pct fast_ns slow_ns]
foreach class $classes {
  set row [format "%-17s %8.1f %10.1f %8.2f" $class [dict get $count_of $class] [dict get $area_of $class] \
    [expr {100.0 * [dict get $area_of $class] / $cell_area}]]
  foreach corner $corners {
    set worst [dict get $worst_of $class $corner]
    if {[llength $worst]} {
      append row [format " %8.3f" [lindex $worst 0]]
    } else {
      append row [format " %8s" -]
    }
  }
  puts $row
}
puts [format "%-17s %8d %10.1f %8.2f" total [llength $hold_cells] $hold_area $share]

puts "worst hold path of each class"
puts [format "%-17s %-6s %8s %-9s %s" class corner slack_ns clock "startpoint -> endpoint"]
foreach class $classes {
  foreach corner $corners {
    set worst [dict get $worst_of $class $corner]
    if {![llength $worst]} continue
    lassign $worst slack start end clock
    puts [format "%-17s %-6s %8.3f %-9s %s -> %s" $class $corner $slack $clock $start $end]
  }
}

if {$share >= $share_limit} {
  puts [format "FAIL hold cells take %.2f%% of standard-cell area, the limit is under %.1f%%" $share $share_limit]
  puts "hold-report: FAIL"
  exit 1
}
puts [format "PASS hold cells take %.2f%% of standard-cell area, under %.1f%%" $share $share_limit]
puts "hold-report: PASS"
