# Bad input for hold-report: eight more delay cells in front of every SRAM address, data and mask pin, which
# takes the hold cells far over their share of standard-cell area. On a scratch clock tree and hold repair of
# the placed database, the share went from 1.57% to "FAIL hold cells take 12.15% of standard-cell area", with
# macro pins at 10.98%. On the clean run's final database it went from 1.08% to 13.58%, with 8.56% on macro
# pins and 4.33% in chains that no hold path runs through.

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if {![$pin isInputSignal] || ![regexp {^[AB]_(ADDR|DIN|BM)} $name]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    $pin disconnect
    for {set stage 0} {$stage < 8} {incr stage} {
      set cell [odb::dbInst_create $block $delay_master hold_case_$count]
      set output [odb::dbNet_create $block hold_case_net_$count]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $output
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set net $output
      incr count
    }
    $pin connect $net
  }
}
puts "inserted $count delay cells at SRAM pins"
write_db $::env(CASE_OUT)
