# Constraint reading for every flow stage: a warning while the SDC is read stops the run, because it nearly
# always means a name that matches nothing and an exception that quietly went missing

# The four functional clocks are asynchronous, so the timer finds no common period between them. Every path
# between them carries a bound from the crossing constraints, which the crossing check holds.
suppress_message STA 1010

proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $file did not read: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings while reading $file, first: [lindex $warnings 0]"
  }
}

# What check_setup finds against the constraints, empty when every endpoint is constrained. Registers see two
# clocks in the flow SDC, where test_mode is free, so that class is left to the mode SDCs.
proc unconstrained_report {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  set stopped [stopped_register_clocks]
  if {[llength $stopped]} {
    # First, since the registers behind a stopped gate also leave unconstrained endpoints downstream
    set report [string trim "[llength $stopped] register clock pins carry no clock, first: [lindex $stopped 0]\n$report"]
  }
  return $report
}

# Register clock pins that carry no clock. The timer evaluates an integrated clock gate from its enable
# alone, so an enable that case analysis holds at 0 stops the gate's clock even where its test enable holds
# it open, and check_setup -no_clock does not name the registers behind it. The SRAM macros' clocks are held
# off under test_mode by design and are left out.
proc stopped_register_clocks {} {
  set stopped {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_property $pin clocks] eq ""} {
      lappend stopped [get_full_name $pin]
    }
  }
  return $stopped
}

# Paths between two functional clocks that no crossing bound covers: a setup check that is not a max-delay
# bound, or a hold check that was not cut
proc unbounded_crossings {} {
  set found {}
  foreach source $::functional_clocks {
    foreach clock $::functional_clocks {
      if {$source eq $clock} continue
      foreach end [find_timing_paths -from [get_clocks $source] -to [get_clocks $clock] -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end min_max] eq "min" || ![$end is_path_delay]} {
          lappend found "$source to $clock at [get_full_name [$end pin]] ([$end min_max])"
        }
      }
    }
  }
  return $found
}
