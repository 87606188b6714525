# Fanout left over the limit after electrical repair
# repair_design found and left one such net in the clean build of dd30361: u_core_pipe.u_lmem_1.read_pending,
# the enable of eight gate clones and the scan input of one register (fanout 9 against 8), which it
# reported in every later stage without inserting a buffer. Sign-off holds every pin to the fanout limit.
# The loads farthest from the driver are moved behind buffers here, as few as bring the driver to the limit.

set block [ord::get_db_block]
set split_limit 8
set split_master [[ord::get_db] findMaster sg13g2_buf_2]
set split_nets 0
set split_buffers 0
set split_cells {}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set fanout [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {$driver eq "" || $fanout <= $split_limit} continue

  # Clock nets are the tree's
  set clock 0
  foreach iterm $loads {
    if {[regexp {CLK$} [[$iterm getMTerm] getName]]} { set clock 1 }
  }
  if {$clock} continue

  lassign [[$driver getInst] getLocation] driver_x driver_y
  set by_distance {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend by_distance [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
  }
  set by_distance [lsort -integer -index 1 $by_distance]
  set buffers 1
  while {$fanout - ($split_limit - $buffers) > $buffers * $split_limit} { incr buffers }
  if {$buffers >= $split_limit} {
    puts "fanout split: [$net getName], fanout $fanout, left to the resizer"
    continue
  }
  set moved [lrange $by_distance [expr {$split_limit - $buffers - [llength [$net getBTerms]]}] end]
  for {set index 0} {$index < $buffers} {incr index} {
    set group [lrange $moved [expr {$index * $split_limit}] [expr {($index + 1) * $split_limit - 1}]]
    if {![llength $group]} continue
    set name fanout_split_${split_buffers}
    set buffer [odb::dbInst_create $block $split_master $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member iterm distance x y
      $iterm disconnect
      $iterm connect $buffer_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend split_cells $buffer
    incr split_buffers
  }
  incr split_nets
  puts "fanout split: [$net getName], fanout $fanout, [llength $moved] loads behind $buffers buffers"
}
global_connect

# Kept out of the resizer, whose buffer removal would bring the fanout back. Only after global_connect,
# which leaves the supply pins of such cells open.
foreach buffer $split_cells {
  $buffer setDoNotTouch 1
}
puts "fanout split: $split_nets nets, $split_buffers buffers"
