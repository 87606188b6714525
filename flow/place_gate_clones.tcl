# Register clock gate clones
# A register gate that drives more registers than a leaf of the tree would get a subtree of its own below
# it, one gate delay and one or more buffer levels deeper than the ungated registers beside it. Such gates
# are split here, after global placement, into clones with the same enables, each driving one group of
# neighbouring registers no larger than a tree leaf and placed at the group's centre. The clock tree then
# takes every clone as a sink in place of a leaf buffer. Gates that drive an SRAM macro are left alone.
# A gate's one drive strength is weak: in a trial tree of 6d154a4, a gate whose eight registers lay 0.23 pF of
# wire apart took 1.15 ns, against about 0.25 ns for a compact group. So a group is also split while its
# registers spread wider than a tree leaf's cluster.

set block [ord::get_db_block]
set clone_group_size 8
# Half-perimeter of a group's register locations, in microns. Trials on the placement of 6d154a4 added 2,516
# clones at 60 um and 1,513 at 120 um, with the same slack after the tree stage's repair; the tree stage's
# skew trim mends the slow gates that remain.
set clone_max_span 120.0

# Groups of at most clone_group_size loads within clone_max_span, by halving the set across its wider spread
proc clone_groups {loads} {
  global clone_group_size clone_max_span
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {double($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $clone_group_size && $span <= $clone_max_span)} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  if {[llength $loads] > $clone_group_size} {
    # The first half is a whole number of groups, so that few groups come out short
    set groups [expr {([llength $loads] + $clone_group_size - 1) / $clone_group_size}]
    set split [expr {(($groups + 1) / 2) * $clone_group_size}]
  } else {
    set split [expr {[llength $loads] / 2}]
  }
  return [concat [clone_groups [lrange $loads 0 [expr {$split - 1}]]] [clone_groups [lrange $loads $split end]]]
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
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { set macro_load 1 }
    lassign [$inst getLocation] x y
    lappend loads [list $iterm $x $y]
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
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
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
