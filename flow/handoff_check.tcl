# Hand-off views read back in a session without the flow's database, the way an integrator reads them

set handoff $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/constraints.tcl

set check_failures 0
proc check_fail {message} {
  incr ::check_failures
  puts "FAIL $message"
}

# Stops at a view that is missing or unreadable, since every later check needs it
proc check_stop {message} {
  check_fail $message
  error "hand-off checks: stopped after $::check_failures failures"
}

proc read_text {file} {
  if {![file exists $file]} { check_stop "missing [file tail $file]" }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Timing of one mode at one corner, in a session of its own
# The netlist, this corner's libraries and SPEF and the mode's SDC, timed as sign-off times them: on-chip
# variation with the SDC's derates and propagated clocks, recovery, removal and clock-gating checks on. The
# worst setup and hold slack must come within 0.01 ns of sign-off's own figures in HANDOFF_SIGNOFF.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
  set mode $::env(HANDOFF_MODE)
  set signoff [expr {[info exists ::env(HANDOFF_SIGNOFF)] ? $::env(HANDOFF_SIGNOFF) : ""}]
  set tolerance 0.01
  set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

  # Sign-off figures, from its report or else from its worst paths
  if {$signoff eq "" || ![file isdirectory $signoff]} {
    check_stop "timing: no sign-off folder \"$signoff\" (HANDOFF_SIGNOFF), so $mode $corner cannot be compared"
  }
  set expected [dict create]
  foreach side {setup hold} {
    set report $signoff/report.json
    set paths $signoff/timing/$mode/$corner_name/$side.rpt
    if {[file exists $report] &&
        [regexp "\"${side}_slack_${mode}_${corner_name}_ns\": (\[-+0-9.eE\]+)" [read_text $report] -> slack]} {
      dict set expected $side [list $slack report.json]
    } elseif {[file exists $paths]} {
      set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \(} [read_text $paths]]
      if {[llength $slacks]} {
        set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
        dict set expected $side [list $worst timing/$mode/$corner_name/$side.rpt]
      }
    }
    if {![dict exists $expected $side]} {
      check_fail "timing: $signoff has no $side slack for $mode at $corner_name, so it was not compared"
    }
  }

  # Design
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_name.lib
  set netlist [read_text $handoff/tsu_tile.v]
  foreach sram [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $netlist]] {
    read_lef $sram_dir/lef/$sram.lef
    read_liberty $sram_dir/lib/${sram}_$sram_suffix.lib
  }
  if {[catch {
    read_verilog $handoff/tsu_tile.v
    link_design tsu_tile
  } message]} {
    check_stop "netlist: tsu_tile.v did not link: $message"
  }
  set_thread_count $::env(HANDOFF_THREADS)
  if {[catch {read_constraints $handoff/tsu_tile_$mode.sdc} message]} {
    check_stop "timing: $message"
  }
  set spef $handoff/tsu_tile_$corner.spef
  if {![file exists $spef]} { check_stop "timing: missing tsu_tile_$corner.spef" }
  # A SPEF pin on an instance that the netlist lacks leaves its whole net unread, so the net reads as
  # pin capacitance only
  utl::teeStringBegin
  read_spef $spef
  set spef_log [utl::teeStringEnd]
  set missing [regexp -all -line {^\[WARNING STA-1648\] .* not found\.$} $spef_log]
  if {$missing} {
    check_fail "timing: tsu_tile_$corner.spef names $missing instance pins that tsu_tile.v lacks"
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  report_parasitic_annotation

  # Worst slack against sign-off
  set row [list $mode $corner]
  foreach {side limit} {setup max hold min} {
    set slack [worst_slack -$limit]
    lappend row [format %.3f $slack]
    if {![dict exists $expected $side]} {
      lappend row -
      continue
    }
    lassign [dict get $expected $side] reference source
    lappend row [format %.3f $reference]
    if {abs($slack - $reference) > $tolerance} {
      check_fail [format "timing: %s %s %s slack %.3f ns, sign-off's is %.3f ns (%s), more than %.2f ns apart" \
        $mode $corner $side $slack $reference $source $tolerance]
    }
  }
  puts [format "slack %-6s %-5s %8s %8s %8s %8s  %s" {*}$row [expr {$check_failures ? "FAIL" : "PASS"}]]

  # Worst slack of each interface's paths from its inputs and to its outputs, for the port-budget table of
  # the integration notes
  set interfaces [dict get {
    func {link {lrx_* ltx_*} port pio_* register cfg_*}
    shift {scan scan_* reset *_rst_n}
  } $mode]
  dict for {interface patterns} $interfaces {
    set row [list $mode $corner $interface]
    foreach {side limit} {setup max hold min} {
      foreach direction {input output} {
        # Clock pins are left out: they start no data path
        set ports [lmap port [get_ports -quiet $patterns -filter "direction==$direction"] {
          expr {[string match *_clk [get_name $port]] ? [continue] : $port}
        }]
        if {![llength $ports]} {
          lappend row -
          continue
        }
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $option $ports -path_delay $limit -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          check_fail "timing: no $side path $option the $interface ${direction}s ($patterns) in $mode"
          lappend row -
          continue
        }
        # Path ends give slack in seconds
        lappend row [format %.3f [expr {1e9 * [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]}]]
      }
    }
    puts [format "ports %-6s %-5s %-9s %8s %8s %8s %8s" {*}$row]
  }

  if {$check_failures} {
    error "hand-off timing $mode $corner: $check_failures failures"
  }
  puts "hand-off timing $mode $corner: within $tolerance ns of sign-off"
  exit 0
}

foreach view {tsu_tile.gds tsu_tile_slow.spef tsu_tile_fast.spef} {
  if {![file exists $handoff/$view]} { check_fail "missing $view" }
}

# Pin order
set lines [split [string trimright [read_text $handoff/tsu_tile_pins.csv] \n] \n]
if {![string match "# tsu_tile pin order, generated by *" [lindex $lines 0]] ||
    [lindex $lines 1] ne "pin,direction,side,layer,x_um,y_um"} {
  check_stop "pins: tsu_tile_pins.csv does not begin with its generator line and the column names"
}
set pins [dict create]
foreach line [lrange $lines 2 end] {
  set fields [split $line ,]
  lassign $fields name direction side layer x y
  if {[llength $fields] != 6 || $direction ni {input output inout} || $side ni {bottom right top left} ||
      ![string is double -strict $x] || ![string is double -strict $y]} {
    check_stop "pins: unreadable line \"$line\""
  }
  dict set pins $name [list $direction $layer]
}
puts "pins listed: [dict size $pins]"

# Abstract LEF
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $handoff/tsu_tile.lef
set master [[ord::get_db] findMaster tsu_tile]
if {$master eq "NULL"} { check_stop "lef: tsu_tile.lef holds no macro tsu_tile" }
dict for {name item} $pins {
  lassign $item direction layer
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    check_fail "lef: pin $name is missing"
    continue
  }
  if {[string tolower [$mterm getIoType]] ne $direction} {
    check_fail "lef: pin $name is [string tolower [$mterm getIoType]], the pin list says $direction"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
  }
  if {$layer ni $layers} {
    check_fail "lef: pin $name is on [lsort -unique $layers], the pin list says $layer"
  }
}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type ni {POWER GROUND} && ![dict exists $pins [$mterm getName]]} {
    check_fail "lef: pin [$mterm getName] is not in the pin list"
  }
}
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    check_fail "lef: no $type pin $name"
    continue
  }
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} { incr straps }
    }
  }
  if {$straps == 0} { check_fail "lef: supply pin $name has no TopMetal1 shape" }
}
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $blocked} { check_fail "lef: no obstruction on $layer" }
}
puts "lef: [llength [$master getMTerms]] pins, obstructions on [lsort -unique $blocked]"

# Liberty models
foreach corner {slow fast} {
  if {[catch {read_liberty $handoff/tsu_tile_$corner.lib} message]} {
    check_stop "lib: tsu_tile_$corner.lib did not read: $message"
  }
  set cell [lindex [get_lib_cells -quiet tsu_tile_$corner/tsu_tile] 0]
  if {$cell eq ""} { check_stop "lib: tsu_tile_$corner.lib holds no cell tsu_tile" }
  dict for {name item} $pins {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
      check_fail "lib: $corner model has no pin $name"
    } elseif {[get_property $port direction] ne [lindex $item 0]} {
      check_fail "lib: $corner model has $name as [get_property $port direction]"
    }
  }
  set supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      lappend supplies [get_name $port]
      continue
    }
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} { lappend bits [$members next] }
      $members finish
    }
    foreach bit $bits {
      if {![dict exists $pins [get_name $bit]]} {
        check_fail "lib: $corner model has pin [get_name $bit], which the pin list lacks"
      }
    }
  }
  $ports finish
  if {[lsort $supplies] ne {VDD VSS}} {
    check_fail "lib: $corner model has supply pins [list [lsort $supplies]], not VDD and VSS"
  }
  foreach clock {core_clk link_clk port_clk cfg_clk} {
    set port [$cell find_liberty_port $clock]
    if {$port eq "NULL" || ![get_property $port is_clock]} {
      check_fail "lib: $corner model does not mark $clock as a clock"
    }
  }
}

# Clock-to-output delay of every output and clock in one model at the smallest load, the larger of rise
# and fall
proc clock_output_delays {file} {
  set delays [dict create]
  set pin ""
  set related ""
  set clocked 0
  set table 0
  foreach line [split [read_text $file] \n] {
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set clocked 0
    } elseif {[regexp {^\s*timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $line]} {
      set clocked 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set table $clocked
    } elseif {$table && [regexp {^\s*values\("([^",]+)} $line -> delay]} {
      set key "$pin from $related"
      if {![dict exists $delays $key] || [dict get $delays $key] < $delay} { dict set delays $key $delay }
      set table 0
    }
  }
  return $delays
}

# Fast against slow model
# Every fast arc must stay under 90% of its slow one. A fast model written in a session with both corners
# loaded keeps the slow clock latencies, and on the placed database its arcs came out at 97% to 100% of the
# slow ones, against 41% to 69% from a session of its own. Such a model hides hold misses at the top level.
set fast_limit 0.9
set slow_delays [clock_output_delays $handoff/tsu_tile_slow.lib]
set fast_delays [clock_output_delays $handoff/tsu_tile_fast.lib]
if {![dict size $slow_delays]} { check_fail "lib: the slow model has no clock-to-output arc" }
set slower 0
dict for {key slow} $slow_delays {
  if {![dict exists $fast_delays $key]} {
    check_fail "lib: $key has a clock-to-output arc in the slow model only"
  } elseif {[dict get $fast_delays $key] >= $fast_limit * $slow} {
    incr slower
    if {$slower <= 10} {
      check_fail [format "lib: %s takes %.3f ns in the fast model against %.3f ns in the slow one" $key \
        [dict get $fast_delays $key] $slow]
    }
  }
}
if {$slower} {
  set percent [expr {round(100 * $fast_limit)}]
  check_fail "lib: $slower clock-to-output arcs of the fast model are not under $percent% of the slow ones"
}
dict for {key fast} $fast_delays {
  if {![dict exists $slow_delays $key]} {
    check_fail "lib: $key has a clock-to-output arc in the fast model only"
  }
}
puts "lib: [dict size $slow_delays] clock-to-output arcs compared"

# Netlist
set netlist [read_text $handoff/tsu_tile.v]
set fillers [regexp -all -line {^\s*sg13g2_fill_[0-9]+\s} $netlist]
if {$fillers} { check_fail "netlist: $fillers fill instances" }

# Mode constraints on the netlist
# Each SDC must read without the flow's scripts and match every name in the netlist
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $netlist]] {
  read_lef $sram_dir/lef/$sram.lef
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
if {[catch {
  read_verilog $handoff/tsu_tile.v
  link_design tsu_tile
} message]} {
  check_stop "netlist: tsu_tile.v did not link: $message"
}
foreach mode {func shift} {
  set sdc [read_text $handoff/tsu_tile_$mode.sdc]
  if {[regexp -line {^\s*source\s.*$} $sdc line]} {
    check_fail "sdc: tsu_tile_$mode.sdc reads another file ($line)"
    continue
  }
  # A mode of its own for each file, so that the second does not add to the first
  set_mode $mode
  if {[catch {read_constraints $handoff/tsu_tile_$mode.sdc} message]} {
    check_fail "sdc: $message"
  }
}

if {$check_failures} {
  error "hand-off checks: $check_failures failures"
}
puts "hand-off checks: all passed"
