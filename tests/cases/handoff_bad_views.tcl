# Bad hand-off views for flow/handoff_check.tcl, made from good ones: pin cfg_ack and the Metal5
# obstruction gone from the LEF, the slow model passed off as the fast one, VSS a signal pin in the slow
# model, a fill cell left in the netlist, a pin that matches nothing in the functional SDC and a file sourced
# from the shift SDC. In timing/, for the read-back timing: the slow SPEF at the fast corner's capacitance
# scale, one antenna diode gone from the netlist and the register port's inputs without input delays, against
# a sign-off folder with the slow functional setup figure only.

set source $::env(CASE_SOURCE)
set out $::env(CASE_OUT)
file mkdir $out

proc read_view {name} {
  set channel [open $::source/$name]
  set text [read $channel]
  close $channel
  return $text
}

proc write_view {name text} {
  set channel [open $::out/$name w]
  puts -nonewline $channel $text
  close $channel
}

set lef [read_view tsu_tile.lef]
regsub {\n  PIN cfg_ack\n.*?\n  END cfg_ack} $lef {} lef
regsub {\n    LAYER Metal5 ;\n[^\n]*RECT[^\n]*} $lef {} lef
write_view tsu_tile.lef $lef

set slow [read_view tsu_tile_slow.lib]
write_view tsu_tile_fast.lib [string map {"library (tsu_tile_slow)" "library (tsu_tile_fast)"} $slow]
regsub {pg_pin\("VSS"\) \{[^\}]*\}} $slow "pin(\"VSS\") {\n      direction : input;\n    }" slow
write_view tsu_tile_slow.lib $slow

set netlist [read_view tsu_tile.v]
regsub {\nendmodule} $netlist "\n sg13g2_fill_2 case_filler ();\nendmodule" netlist
write_view tsu_tile.v $netlist

write_view tsu_tile_func.sdc "[read_view tsu_tile_func.sdc]set_false_path -to \[get_pins {u_case_missing/D}\]\n"
write_view tsu_tile_shift.sdc "[read_view tsu_tile_shift.sdc]source constraints/tsu_tile_scan.sdc\n"

write_view tsu_tile_pins.csv [read_view tsu_tile_pins.csv]
foreach name {tsu_tile.gds tsu_tile_slow.spef tsu_tile_fast.spef} {
  write_view $name ""
}

# Timing read-back
set timing $out/timing
file mkdir $timing/signoff
set netlist [read_view tsu_tile.v]
if {![regsub {\n\s*sg13g2_antennanp [^;]*;} $netlist {} netlist]} {
  error "no antenna diode in $source/tsu_tile.v"
}
write_view timing/tsu_tile.v $netlist
# The register port's inputs lose their input delays, so that no hold path from them is timed
set sdc_lines [lsearch -all -inline -not -regexp [split [read_view tsu_tile_func.sdc] "\n"] \
  {^set_input_delay .*\[get_ports \{cfg_}]
write_view timing/tsu_tile_func.sdc [join $sdc_lines "\n"]
set in [open $source/tsu_tile_slow.spef]
set spef [open $timing/tsu_tile_slow.spef w]
while {[gets $in line] >= 0} {
  if {$line eq "*C_UNIT 1.12 PF"} {
    puts $spef "*C_UNIT 0.88 PF"
    break
  }
  puts $spef $line
}
if {[eof $in]} { error "no \"*C_UNIT 1.12 PF\" line in $source/tsu_tile_slow.spef" }
fcopy $in $spef
close $in
close $spef

set key setup_slack_func_slow_1p08V_125C_ns
set report [open $::env(CASE_SIGNOFF)/report.json]
set text [read $report]
close $report
if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $text -> slack]} {
  error "no $key in $::env(CASE_SIGNOFF)/report.json"
}
write_view timing/signoff/report.json "\{\n \"figures\": \{\n  \"$key\": $slack\n \}\n\}\n"
