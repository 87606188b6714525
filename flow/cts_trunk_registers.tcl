# Registers on trunk nets
# The tree builder leaves a few registers on nets that also drive leaf buffers (22 in the closing run of
# 708752c). Those nets are long, so the registers' clock pins missed sign-off's clock slew limit at the
# typical corner, and the registers were clocked a leaf stage early. The registers of each such net get a leaf
# buffer of their own on the same net, placed among them, so that they sit as deep as their neighbours.

set block [ord::get_db_block]
set trunk_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set leaf_master ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl[hl])} $master_name]} {
      lappend registers $iterm
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set leaf_master $master_name
    }
  }
  if {$leaf_master ne "" && [llength $registers]} {
    lappend trunk_groups [list $net $leaf_master $registers]
  }
}

set trunk_index 0
foreach group $trunk_groups {
  lassign $group net leaf_master registers
  set master [[ord::get_db] findMaster $leaf_master]
  set buffer [odb::dbInst_create $block $master clkbuf_trunk_leaf_$trunk_index]
  set leaf_net [odb::dbNet_create $block clknet_trunk_leaf_$trunk_index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf_net
  set x 0
  set y 0
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
    set location [[$iterm getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set count [llength $registers]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  puts "[$net getName]: $count registers moved under clkbuf_trunk_leaf_$trunk_index ($leaf_master)"
  incr trunk_index
}
global_connect
