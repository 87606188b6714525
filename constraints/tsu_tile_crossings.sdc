# Clock-domain crossings between the four functional clocks, found from the netlist's structure

# Registers of each functional clock
set crossing_domain [dict create]
foreach clock $functional_clocks {
  foreach register [all_registers -clock [get_clocks $clock]] {
    dict set crossing_domain [get_full_name $register] $clock
  }
}

# A synchronizer's first stage takes its D from a register of another clock and drives exactly one register,
# the second stage, and nothing else. Whatever it is called, that is how it is found.
proc crossing_first_stage {register clock} {
  set output [get_pins -quiet -of_objects $register -filter "direction == output"]
  if {[llength $output] != 1} { return 0 }
  set loads [get_fanout -from $output -endpoints_only -only_cells]
  if {[llength $loads] != 1} { return 0 }
  set second [get_full_name [lindex $loads 0]]
  return [expr {[dict exists $::crossing_domain $second] && [dict get $::crossing_domain $second] eq $clock}]
}

# Crossing endpoints, sorted by the pin that captures. Every pair of clocks is searched before any bound is
# set, so that the timer updates once. An endpoint that already has its bound is passed over, so the file can
# be read again once scan stitching has added the hops between domains.
set crossing_ends [dict create]
foreach clock $functional_clocks {
  foreach source $functional_clocks {
    if {$source eq $clock} continue
    foreach kind {first_stages crossing_resets scan_hops held_data} { dict set crossing_ends $clock $source $kind {} }
    foreach end [find_timing_paths -from [get_clocks $source] -to [get_clocks $clock] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_path_delay]} continue
      set pin [$end pin]
      if {[$end check_role] eq "recovery"} {
        set kind crossing_resets
      } elseif {[get_property $pin lib_pin_name] eq "D" && [crossing_first_stage [get_cells -of_objects $pin] $clock]} {
        set kind first_stages
      } elseif {[get_property $pin lib_pin_name] eq "SCD"} {
        set kind scan_hops
      } else {
        set kind held_data
      }
      dict with crossing_ends $clock $source { lappend $kind $pin }
    }
  }
}

foreach clock $functional_clocks {
  set period [get_property [get_clocks $clock] period]
  foreach source $functional_clocks {
    if {$source eq $clock} continue
    dict with crossing_ends $clock $source {}

    if {[llength $first_stages]} {
      # Synchronizer input: bounded by the shorter of the two periods. One destination period leaves the first
      # stage a whole cycle to settle, and no more than one source period keeps two successive codes of a
      # Gray pointer from being in flight together (core_clk into link_clk would otherwise have 10 ns against
      # a pointer that can move every 8.695 ns). Synthesis merges a pointer's Gray and binary registers where
      # their bits are equal, so the bound is set on every first stage rather than by name.
      set source_period [get_property [get_clocks $source] period]
      set_max_delay -ignore_clock_latency [expr {min($period, $source_period)}] -from [get_clocks $source] \
        -to $first_stages
      # Synchronizer input: the launching clock is unrelated, so hold has no meaning
      set_false_path -hold -from [get_clocks $source] -to $first_stages
    }

    if {[llength $crossing_resets]} {
      # Crossing reset from the other side's reset: it asserts asynchronously and releases through this side's
      # synchronizer, so one destination period is ample
      set_max_delay -ignore_clock_latency $period -from [get_clocks $source] -to $crossing_resets
      # Crossing reset: the launching clock is unrelated, so hold has no meaning
      set_false_path -hold -from [get_clocks $source] -to $crossing_resets
    }

    if {[llength $scan_hops]} {
      # Scan hop between domains through a lock-up latch: functional mode never shifts, but the kit's scan
      # flops check SCD whatever SCE holds, so the hop is bounded like any crossing
      set_max_delay -ignore_clock_latency $period -from [get_clocks $source] -to $scan_hops
      # Scan hop: the launching clock is unrelated in functional mode, so hold has no meaning
      set_false_path -hold -from [get_clocks $source] -to $scan_hops
    }

    if {[llength $held_data]} {
      # Held data (FIFO words, descriptor tables, handshake data): it is
      # written before its Gray pointer or request moves, and that signal takes at least two destination cycles
      # through its synchronizer, so a one-period bound keeps the data settled when it is read
      set_max_delay -ignore_clock_latency $period -from [get_clocks $source] -to $held_data
      # Held data: the launching clock is unrelated, so hold has no meaning
      set_false_path -hold -from [get_clocks $source] -to $held_data
    }
  }
}
