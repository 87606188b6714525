# Gate clone check
# Every register gate clone that placement made (flow/place_gate_clones.tcl, named after its gate with
# _clone_N) must take its gate's clock, enable and test enable. Buffers and delay cells that repair or the
# tree put on those nets are looked through, to the first cell that is neither, or to a port. A clone whose
# clock reaches it through another gate, or whose enable comes from elsewhere, stops the stage.
# tests/cases/cts_clone_wrong_enable.tcl is its bad input.

proc clone_check_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} { return "(unconnected)" }
    if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "(undriven [$net getName])" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_|dlygate)} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "(buffer chain deeper than 100)"
}

proc check_clones {block} {
  set clones 0
  set wrong {}
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_clone_[0-9]+$} [$inst getName] -> parent_name]} continue
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    incr clones
    set parent [$block findInst $parent_name]
    if {$parent eq "NULL"} {
      lappend wrong "[$inst getName]: no gate named $parent_name"
      continue
    }
    foreach pin {CLK GATE SCE} {
      set root [clone_check_root [[$inst findITerm $pin] getNet]]
      set parent_root [clone_check_root [[$parent findITerm $pin] getNet]]
      if {$root ne $parent_root} {
        lappend wrong "[$inst getName]/$pin from $root, its gate's from $parent_root"
      }
    }
  }
  puts "gate clone check: $clones clones, [llength $wrong] pins apart from their gate's"
  foreach line [lrange $wrong 0 19] { puts "  $line" }
  if {$clones == 0} {
    error "gate clone check: no gate clone found"
  }
  if {[llength $wrong]} {
    error "gate clone check: [llength $wrong] clone pins do not take their gate's nets"
  }
}
