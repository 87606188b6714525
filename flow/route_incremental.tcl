# Incremental global route that stops on congestion
#
# The router ends an incremental route with -allow_congestion so that it always saves its guides, and the
# stage then reads the router's own final congestion report and stops on any overflow. Without this, the
# third ECO round of a clean rebuild of release 1.0 went on from a congested incremental route: its first
# detailed route passed, and the reroute after two antenna diodes refused the guides (DRT-0352).
# A stage that stops writes its database as STAGE_failed.odb, so that make never takes it for a finished one.

# Overflow of the router's final congestion report in LOG, as {horizontal vertical total}
proc route_overflow {log what} {
  set final_at [string last "Final congestion report" $log]
  if {$final_at < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
    [string range $log $final_at end] -> overflow_h overflow_v overflow]} {
    error "$what: no final congestion report in the router's output"
  }
  return [list $overflow_h $overflow_v $overflow]
}

# Ends an incremental route begun with global_route -start_incremental -allow_congestion. Before detailed
# routing (MEND set), a congested incremental route is mended by routing every net again from the start, and
# the stage stops only if that route overflows too. On a routed database nothing is mended: a full global
# route would give every routed net new guides, so the stage stops.
proc end_incremental_route {stage what {mend 0}} {
  global build
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose
  set log [utl::teeStringEnd]
  if {![regexp {GRT-0009\] rerouting (\d+) nets} $log -> rerouted]} {
    if {[string first "Final congestion report" $log] < 0} {
      # Nothing was dirty: the router printed no report
      if {[regexp {GRT-0115} $log]} {
        write_db $build/${stage}_failed.odb
        error "$what: the incremental global route ended congested (GRT-0115) without a report"
      }
      puts "$what: no net to reroute"
      return 0
    }
    # Nets that the resizer's trials touched are rerouted without the rerouting line. In the third round of
    # the build of e7d483c the router routed one such net, reported no overflow and still warned GRT-0115.
    if {![regexp {GRT-0014\] Routed nets: (\d+)} $log -> rerouted]} {
      set rerouted 0
    }
    lassign [route_overflow $log $what] overflow_h overflow_v overflow
    puts "$what: $rerouted nets routed without the rerouting line, overflow $overflow"
    if {$overflow > 0} {
      write_db $build/${stage}_failed.odb
      error "$what: the incremental global route ended congested, overflow $overflow"
    }
    return $rerouted
  }
  lassign [route_overflow $log $what] overflow_h overflow_v overflow
  puts "$what: $rerouted nets rerouted, overflow $overflow"
  if {($overflow > 0 || [regexp {GRT-0115} $log]) && $mend} {
    global route_layer_adjustments
    puts "$what: overflow $overflow after the incremental route, so every net is routed again"
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    utl::teeStringBegin
    global_route -allow_congestion -verbose
    set log [utl::teeStringEnd]
    lassign [route_overflow $log $what] overflow_h overflow_v overflow
    puts "$what: overflow $overflow after routing every net again"
  }
  if {$overflow > 0 || [regexp {GRT-0115} $log]} {
    write_db $build/${stage}_failed.odb
    error "$what: the incremental global route ended congested, overflow $overflow\
      ($overflow_h horizontal, $overflow_v vertical); detailed routing would not start on these guides"
  }
  return $rerouted
}

# Antenna repair whose own incremental global route stops on congestion
# At global route, repair_antennas reroutes the nets that get a diode and reports a congested route only as
# GRT-0115 in its output, so the stage stops on that message. On a detailed-routed database it inserts the
# diodes without a global route of its own (a trial on the routed database of 3db72b0 with the layers'
# capacity cut to a tenth inserted 86 diodes and printed no route), so there the detailed route that follows
# is the check. This check has no bad input of its own.
proc repair_antennas_checked {stage what iterations} {
  global build
  utl::teeStringBegin
  repair_antennas sg13g2_antennanp -iterations $iterations -ratio_margin 10
  set log [utl::teeStringEnd]
  if {[regexp {GRT-0115} $log]} {
    write_db $build/${stage}_failed.odb
    error "$what: its incremental global route ended congested (GRT-0115)"
  }
}

# Antenna violations left on the routed wires after a stage's antenna round: the count, with the report
# written to REPORT. antenna_check stops the stage on any, writing STAGE_failed.odb;
# tests/cases/route_antenna_left.tcl is its bad input.
proc antenna_count {report} {
  set nets [check_antennas -report_file $report]
  if {![string is integer -strict $nets]} {
    error "check_antennas gave no count of violating nets"
  }
  return $nets
}

proc antenna_check {stage what nets report} {
  global build
  if {$nets > 0} {
    write_db $build/${stage}_failed.odb
    error "$what: antenna violations on $nets nets after the antenna round, see $report"
  }
}
