# Instance locations of a database, for the placement pictures of module_picture.py

read_db $::env(CELLS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CELLS_CSV) w]
set die [$block getDieArea]
puts $out "die,,[expr {[$die xMax] / $dbu}],[expr {[$die yMax] / $dbu}],0,0"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out [format "%s,%s,%.2f,%.2f,%.2f,%.2f" $kind [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach term [$block getBTerms] {
  set box [$term getBBox]
  puts $out [format "pin,%s,%.2f,%.2f,%.2f,%.2f" [$term getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
