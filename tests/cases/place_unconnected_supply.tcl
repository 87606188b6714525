# Bad supplies for flow/check_place.tcl: the first scan lock-up latch and the tie cell that holds its reset
# left off the supply nets, as after adding cells without global_connect. Tie cells are shared after
# placement, so the tie is found as the driver of the latch's reset net.

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_0_0]
set cells [list $latch]
foreach iterm [[[$latch findITerm RESET_B] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { lappend cells [$iterm getInst] }
}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { $iterm disconnect }
  }
}
write_db $::env(CASE_OUT)
