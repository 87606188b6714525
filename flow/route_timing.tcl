# Setup and hold slack by clock at both corners, in one mode, for a stage after the clock tree

set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set constraints_dir [file dirname $::env(FLOW_SDC)]
source flow/settings.tcl
source flow/constraints.tcl
source flow/extract.tcl

read_db $build/$stage.odb
source flow/corners.tcl
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
read_constraints $constraints_dir/tsu_tile_$mode.sdc
set_routing_layers -signal $routing_layer_bottom-$signal_layer_top -clock Metal4-Metal5

# Parasitics
# Before routing they are estimated from placement. A routed database is extracted here, in a session that
# writes nothing back, because extraction drops the router's patches.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_corners $build/reports/${stage}_$mode
  read_spef -corner slow $build/reports/${stage}_${mode}_slow.spef
  read_spef -corner fast $build/reports/${stage}_${mode}_fast.spef
  set parasitics "extracted, capacitance times 1.12 at the slow corner and 0.88 at the fast one"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Worst and total negative slack of one path group at one corner, from its endpoints
proc group_slack {group scene min_max} {
  sta::redirect_string_begin
  report_checks -path_delay $min_max -path_group [list $group] -scenes $scene -format end \
    -group_path_count 1000000 -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set worst ""
  set total 0.0
  set endpoints 0
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      incr endpoints
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
  }
  return [list $worst $total $endpoints]
}

set report [open $build/reports/${stage}_$mode.rpt w]
puts $report "$stage, $mode mode, parasitics $parasitics"
puts $report [format "%-14s %-5s %-6s %10s %10s %10s" group check corner wns_ns tns_ns endpoints]
foreach group [lsort [sta::path_group_names]] {
  foreach {check min_max} {setup max hold min} {
    foreach scene {slow fast} {
      lassign [group_slack $group $scene $min_max] worst total endpoints
      if {$endpoints == 0} continue
      puts $report [format "%-14s %-5s %-6s %10.3f %10.3f %10d" [string map {" " _} $group] $check $scene \
        $worst $total $endpoints]
    }
  }
}
close $report

# Worst setup endpoints at the slow corner, for comparison with sign-off's
sta::redirect_file_begin $build/reports/${stage}_${mode}_worst.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack
sta::redirect_file_end

report_checks -path_delay max -scenes slow -group_path_count 2
report_checks -path_delay min -scenes fast -group_path_count 2
report_checks -path_delay min -scenes slow -group_path_count 2
report_check_types -max_slew -max_capacitance -max_fanout
puts [exec cat $build/reports/${stage}_$mode.rpt]
