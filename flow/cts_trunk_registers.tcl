# Registers on trunk nets
# The tree builder leaves a few registers on nets that also drive leaf buffers (22 in the closing run of
# 708752c). Those nets are long, so the registers' clock pins missed sign-off's clock slew limit at the
# typical corner, and the registers were clocked a leaf stage early. The registers of each such net get a leaf
# buffer of their own on the same net, placed among them, so that they sit as deep as their neighbours.
# Registers of one net that lie apart get a buffer per cluster: one buffer among two registers 460 um apart
# (u_link_tx.ltx_start and u_link_rx.u_route_table.clock_enable_q in the build of e7d483c) left 230 um of
# wire to each and read 193 ps at ltx_start's clock pin against the 150 ps limit.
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

# A cluster takes a register while the cluster's box stays within this half perimeter
set cluster_span_um 150
set cluster_span [expr {$cluster_span_um * [$block getDbUnitsPerMicron]}]
proc trunk_clusters {registers span} {
  set clusters {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] x0 y0 x1 y1 members
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {($nx1 - $nx0) + ($ny1 - $ny0) <= $span} {
        lset clusters $index [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y $x $y [list $iterm]]
    }
  }
  return [lmap cluster $clusters {lindex $cluster 4}]
}

set trunk_index 0
foreach group $trunk_groups {
  lassign $group net leaf_master registers
  set master [[ord::get_db] findMaster $leaf_master]
  foreach cluster [trunk_clusters $registers $cluster_span] {
    set buffer [odb::dbInst_create $block $master clkbuf_trunk_leaf_$trunk_index]
    set leaf_net [odb::dbNet_create $block clknet_trunk_leaf_$trunk_index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    set x 0
    set y 0
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $leaf_net
      set location [[$iterm getInst] getLocation]
      incr x [lindex $location 0]
      incr y [lindex $location 1]
    }
    set count [llength $cluster]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    puts "[$net getName]: $count of [llength $registers] registers moved under clkbuf_trunk_leaf_$trunk_index ($leaf_master)"
    incr trunk_index
  }
}
global_connect
