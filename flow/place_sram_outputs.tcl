# SRAM read-data registers at their macro pins
# The placer pulls each read-data register towards its many loads, up to a millimetre from its SRAM, and
# the macro's weak output then drives that wire through the load-enable gates. Each register, with the gates
# between it and the macro pin, moves beside the pin, just outside the halo, and detailed placement
# legalizes them there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_depth 4
set core [$block getCoreArea]

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# The cells from a macro output net to the register that captures it, or nothing when no register is
# reached within the depth
proc capture_cells {net depth} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_scan_flop $inst]} {
      if {[[$load getMTerm] getName] eq "D"} { lappend found $inst }
      continue
    }
    if {$depth == 0} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set below [capture_cells [$output getNet] [expr {$depth - 1}]]
      if {[llength $below]} { lappend found $inst {*}$below }
    }
  }
  return $found
}

set moved {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set outline [$sram getBBox]
  set outputs 0
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    # The pins lie on the edge that faces the logic, below the macro or, when it is mirrored, above it
    if {[$pin yCenter] - [$outline yMin] < [$outline yMax] - [$pin yCenter]} {
      set y [expr {[$outline yMin] - round(($macro_halo + 2.0) * $dbu)}]
    } else {
      set y [expr {[$outline yMax] + round(($macro_halo + 2.0) * $dbu)}]
    }
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - round(4.0 * $dbu))}]
    foreach inst [lsort -unique [capture_cells [$iterm getNet] $max_depth]] {
      $inst setLocation [$pin xCenter] $y
      lappend moved [$inst getName]
    }
    incr outputs
  }
  puts "[$sram getName]: $outputs outputs"
}
puts "SRAM read-data cells moved to their macro pins: [llength [lsort -unique $moved]]"
