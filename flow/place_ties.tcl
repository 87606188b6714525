# Shared tie cells
# The floorplan's repair_tie_fanout gives every constant pin a tie cell of its own: about 7,700 of them in
# release 1.1, 56,000 um2 or 5% of the cell area, nearly all on the reset pins of registers without a reset.
# After global placement the pins of each tie kind are grouped by position, at most the fanout limit to a
# group and all inside one square of the bin size, and each group keeps one tie cell at its pins' centre.
# Pins on a port keep their own cells. Detailed placement legalizes the kept cells.
# SRAM pins are grouped too, by the pin's own position on the macro edge, never with register pins. The
# clean build of 3db72b0 kept 1,656 tie cells of their own on unused SRAM inputs (the test interface and
# the masks held open), 12,022 um2, against 1,261 tie cells shared by 6,064 register and latch pins.
# The bin was 40 um in that build, where 167 tie cells were left with a single register pin; a tie
# carries no signal, so the wider bin costs only a short wire.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set tie_bin [expr {int(80.0 * $dbu)}]

foreach tie_master_name {sg13g2_tielo sg13g2_tiehi} {
  set bins [dict create]
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master_name} continue
    incr before
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {[[$load_inst getMaster] isBlock]} {
      # An SRAM pin by its own position; its bins are apart from the registers'
      set box [$load getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set key sram,[expr {$x / $tie_bin}],[expr {$y / $tie_bin}]
    } elseif {[$load_inst isFixed]} {
      continue
    } else {
      lassign [$load_inst getLocation] x y
      set key [expr {$x / $tie_bin}],[expr {$y / $tie_bin}]
    }
    dict lappend bins $key [list $inst $net $load $x $y]
  }
  set removed 0
  dict for {key members} $bins {
    # Sorted by position along the row, so that a group holds neighbours
    set members [lsort -integer -index 3 $members]
    for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
      set group [lrange $members $first [expr {$first + $tie_fanout - 1}]]
      lassign [lindex $group 0] keep_inst keep_net
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member inst net load x y
        incr sum_x $x
        incr sum_y $y
        if {$inst eq $keep_inst} continue
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      set count [llength $group]
      $keep_inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $keep_inst setPlacementStatus PLACED
    }
  }
  puts "shared ties: $tie_master_name, $before cells before, $removed removed"
}
