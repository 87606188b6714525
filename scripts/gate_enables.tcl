# Start points of every clock gate's enable in func mode, against the accepted list, run by openroad

set database $::env(GATE_DB)
set accepted_file scripts/gate_enables_accepted.txt
if {[info exists ::env(GATE_ACCEPTED)]} { set accepted_file $::env(GATE_ACCEPTED) }
set sdc [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : "constraints/tsu_tile_func.sdc"}]
set classes {reset other-clock input-port}

proc stop {message} {
  puts "FAIL $message"
  puts "gate-enables: FAIL"
  exit 1
}

foreach file [list $database $accepted_file $sdc] {
  if {![file exists $file]} { stop "missing $file" }
}

# Accepted list
# A line in brackets opens a group of one class and carries its reason, and each gate line below it
# belongs to that group.
set accepted [dict create]
set group ""
set line_number 0
set list_channel [open $accepted_file]
foreach line [split [read $list_channel] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^\[([a-z-]+)\]\s+(\S.*)$} $line -> group reason]} {
    if {[lsearch -exact $classes $group] < 0} { stop "$accepted_file:$line_number: unknown class $group" }
    continue
  }
  if {$group eq "" || ![regexp {^[^\[\s]\S*$} $line]} { stop "$accepted_file:$line_number: cannot parse '$line'" }
  if {[dict exists $accepted $line] && [lsearch -exact [dict get $accepted $line] $group] >= 0} {
    stop "$accepted_file:$line_number: $line is listed twice as $group"
  }
  dict lappend accepted $line $group
}
close $list_channel

set_thread_count 2
read_db $database
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set srams [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set srams [[$inst getMaster] getName] 1 }
}
foreach master [dict keys $srams] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

source flow/constraints.tcl
if {[catch {read_constraints $sdc} message]} { stop $message }

# Reset synchronizer registers, by their instance names in the top level
set synchronizers [get_cells -quiet {u_*_reset_sync.stage*}]
if {![llength $synchronizers]} { stop "$database has no reset synchronizer registers (u_*_reset_sync.stage*)" }
set synchronizer_names [lmap cell $synchronizers {get_full_name $cell}]

# Gates, with the clones that placement adds folded into their parent
set gates [dict create]
set gate_cells [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
foreach cell $gate_cells {
  set name [get_full_name $cell]
  dict lappend gates [regsub {_clone_[0-9]+$} $name ""] $name
}
if {![dict size $gates]} { stop "$database has no sg13g2_slgcp_1 clock gates" }

proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# Register name without the synthesis suffix and bit index, so that a word is one entry
proc register_word {cell_name} {
  return [regsub {\[[0-9]+\]$} [regsub {\$_.*$} $cell_name ""] ""]
}

# Start points of each enable
# get_fanin leaves out arcs that case analysis holds constant, so test_mode, scan_en and scan_in stay out
# of the cone. The search stops at register clock pins and input ports.
set found [dict create]
set failures 0
puts [format "%-72s %-12s %s" gate class "start points"]
foreach gate [lsort -dictionary [dict keys $gates]] {
  set properties [dict create]
  set checked 0
  foreach instance [dict get $gates $gate] {
    set own [clock_names [get_pins $instance/CLK]]
    if {[llength $own] != 1} {
      puts "FAIL $instance/CLK carries clocks {$own}, not one functional clock"
      incr failures
      continue
    }
    incr checked
    foreach start [get_fanin -flat -to [get_pins $instance/GATE] -startpoints_only] {
      set start_name [get_full_name $start]
      if {[get_property $start is_port]} {
        set class [expr {[string match *_rst_n $start_name] ? "reset" : "input-port"}]
        set label [list $start_name ""]
      } else {
        set register [get_full_name [get_cells -of_objects $start]]
        set clocks [clock_names $start]
        if {[lsearch -exact $synchronizer_names $register] >= 0} {
          set class reset
          set label [list [register_word $register] ""]
        } elseif {$clocks ne $own} {
          set class other-clock
          set clock_label [expr {[llength $clocks] ? [join $clocks ,] : "no clock"}]
          set label [list [register_word $register] " ($clock_label)"]
        } else {
          continue
        }
      }
      dict set properties $class $label $start_name 1
    }
  }

  set gate_classes {}
  foreach class $classes {
    if {[dict exists $properties $class]} { lappend gate_classes $class }
  }
  if {!$checked} {
    puts [format "%-72s %-12s" $gate unchecked]
    dict lappend found unchecked $gate
    continue
  }
  if {![llength $gate_classes]} {
    puts [format "%-72s %-12s" $gate clean]
    dict lappend found clean $gate
    continue
  }
  foreach class $gate_classes {
    set starts {}
    dict for {label pins} [dict get $properties $class] {
      lassign $label word clock
      set count [dict size $pins]
      lappend starts [expr {$count > 1 ? "$word x$count$clock" : "$word$clock"}]
    }
    puts [format "%-72s %-12s %s" $gate $class [join [lsort -dictionary $starts] ", "]]
    dict lappend found $class $gate
  }
}

# Summary
puts ""
puts "[dict size $gates] gates, [llength $gate_cells] instances"
foreach class [concat $classes clean unchecked] {
  set count [expr {[dict exists $found $class] ? [llength [dict get $found $class]] : 0}]
  puts [format "%-12s %4d" $class $count]
}

# Against the accepted list, both ways
foreach class $classes {
  if {![dict exists $found $class]} continue
  foreach gate [dict get $found $class] {
    if {![dict exists $accepted $gate] || [lsearch -exact [dict get $accepted $gate] $class] < 0} {
      puts "FAIL $gate: $class start point in its enable, not in the accepted list"
      incr failures
    }
  }
}
set accepted_count 0
dict for {gate listed} $accepted {
  foreach class $listed {
    incr accepted_count
    if {![dict exists $gates $gate]} {
      puts "FAIL $gate is accepted as $class but no such gate exists"
      incr failures
    } elseif {![dict exists $found $class] || [lsearch -exact [dict get $found $class] $gate] < 0} {
      puts "FAIL $gate is accepted as $class but has no $class start point"
      incr failures
    }
  }
}

if {$failures} {
  puts "gate-enables: FAIL"
  exit 1
}
puts "PASS every reset, other-clock and input-port gate is among the $accepted_count accepted, and each\
  accepted one still has its class"
puts "gate-enables: PASS"
