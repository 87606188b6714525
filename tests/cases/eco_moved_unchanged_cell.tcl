# Bad input for the ECO legalization check of flow/eco_legalize.tcl: on a routed database, one cell that no
# repair touched is moved 10 um to the east between legalization and the check, as a detailed placer that
# ignored the lock would move it. The check must stop with its message.
#
# CASE_SOURCE is a routed database; the check writes CASE_BUILD/case_failed.odb when it stops.

source flow/eco_legalize.tcl
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells_before [eco_cells $block]
lassign [eco_lock_unchanged $block $cells_before] locked movable before_legalization
# No repair was made, so every placed cell is locked and the legalizer has nothing to move
detailed_placement
eco_unlock $locked

# The bad input: the first placed logic cell moves
set victim ""
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "bad input: no placed sg13g2_nand2_1 to move"
}
lassign [$victim getLocation] x y
$victim setLocation [expr {$x + int(10 * $dbu)}] $y
puts "bad input: [$victim getName] moved 10 um to the east"

eco_legalization_check $block $cells_before $before_legalization $movable $::env(CASE_BUILD)/case_failed.odb
puts "bad input: the legalization check let the moved cell pass"
