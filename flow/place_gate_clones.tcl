# Register clock gate clones
# A register gate that drives more registers than a leaf of the tree would get a subtree of its own below
# it, one gate delay and one or more buffer levels deeper than the ungated registers beside it. Such gates
# are split here, after global placement, into clones with the same enables, each driving one group of
# neighbouring registers no larger than a tree leaf and placed at the group's centre. The clock tree then
# takes every clone as a sink in place of a leaf buffer. Gates that drive an SRAM macro are left alone.
# A gate's one drive strength is weak: in a trial tree of 6d154a4, a gate whose eight registers lay 0.23 pF of
# wire apart took 1.15 ns, against about 0.25 ns for a compact group. So a group is also split while its
# registers spread wider than a tree leaf's cluster. A scan lock-up latch stays with the register before it
# in its chain, on the same clone, as the floorplan check requires.

set block [ord::get_db_block]
set clone_group_size 8
# Half-perimeter of a group's register locations, in microns. Trials on the placement of 6d154a4 added 2,516
# clones at 60 um and 1,513 at 120 um, with the same slack after the tree stage's repair; the tree stage's
# skew trim mends the slow gates that remain, with a buffer after the gate. A buffer is smaller than a gate
# clone (14.5 or 23.6 um2 against 30.8 um2). Grouped as here, the registers of 3db72b0's placement
# take 1,985 gates at 120 um, 1,600 at 160 um and 1,375 at 200 um.
set clone_max_span 200.0

# Loads are units of {iterms x y}: a register, or a register with the scan lock-up latch after it, which
# must stay on its register's clock net. A unit's weight is its pin count.
proc clone_weight {units} {
  set weight 0
  foreach unit $units { incr weight [llength [lindex $unit 0]] }
  return $weight
}

# Groups of at most clone_group_size pins within clone_max_span, by halving the set across its wider spread
proc clone_groups {units} {
  global clone_group_size clone_max_span
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {double($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set weight [clone_weight $units]
  if {[llength $units] == 1 || ($weight <= $clone_group_size && $span <= $clone_max_span)} {
    return [list $units]
  }
  set units [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $units]
  if {$weight > $clone_group_size} {
    # The first half is a whole number of groups, so that few groups come out short
    set groups [expr {($weight + $clone_group_size - 1) / $clone_group_size}]
    set target [expr {(($groups + 1) / 2) * $clone_group_size}]
  } else {
    set target [expr {$weight / 2}]
  }
  set split 0
  set taken 0
  while {$split < [llength $units] - 1} {
    set next [llength [lindex $units $split 0]]
    if {$split > 0 && $taken + $next > $target} break
    incr taken $next
    incr split
  }
  return [concat [clone_groups [lrange $units 0 [expr {$split - 1}]]] [clone_groups [lrange $units $split end]]]
}

proc driver_of_net {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set gates_split 0
set clones_added 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match sg13g2_*lgcp* [$master getName]]} continue
  set output_net [[$gate findITerm GCLK] getNet]
  if {$output_net eq "NULL"} continue
  set loads {}
  set macro_load 0
  set latches {}
  set unit_of [dict create]
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { set macro_load 1 }
    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
      lappend latches $iterm
      continue
    }
    lassign [$inst getLocation] x y
    dict set unit_of $inst [llength $loads]
    lappend loads [list [list $iterm] $x $y]
  }
  # A lock-up latch joins the register that drives its data input, when that register is on this net
  foreach iterm $latches {
    set latch [$iterm getInst]
    set predecessor [driver_of_net [[$latch findITerm D] getNet]]
    if {$predecessor ne "" && [dict exists $unit_of $predecessor]} {
      set index [dict get $unit_of $predecessor]
      set unit [lindex $loads $index]
      lset loads $index 0 [concat [lindex $unit 0] [list $iterm]]
    } else {
      lassign [$latch getLocation] x y
      lappend loads [list [list $iterm] $x $y]
    }
  }
  if {$macro_load || [llength $loads] == 0} continue
  set groups [clone_groups $loads]
  if {[llength $groups] == 1} continue
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm GATE] getNet]
  set test_net [[$gate findITerm SCE] getNet]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set driver $gate
      set net $output_net
    } else {
      set driver [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
      set net [odb::dbNet_create $block "[$output_net getName]_clone_$index"]
      $net setSigType CLOCK
      [$driver findITerm CLK] connect $clock_net
      [$driver findITerm GATE] connect $enable_net
      [$driver findITerm SCE] connect $test_net
      [$driver findITerm GCLK] connect $net
      foreach load $group {
        foreach iterm [lindex $load 0] {
          $iterm disconnect
          $iterm connect $net
        }
      }
      incr clones_added
    }
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $driver setPlacementStatus PLACED
    incr index
  }
  incr gates_split
}
global_connect
puts "register clock gates: $gates_split split, $clones_added clones added"
