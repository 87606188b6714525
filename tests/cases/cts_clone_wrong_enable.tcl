# Bad input for the gate clone check of flow/check_clones.tcl: on the tree stage's database, the enable of
# the first gate clone is taken from another gate's enable net. The check must stop with its message.
#
# CASE_SOURCE is the tree stage's database.

source flow/check_clones.tcl
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

set clone ""
set other ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  if {$clone eq "" && [string match *_clone_* [$inst getName]]} {
    set clone $inst
  } elseif {$other eq "" && ![string match *_clone_* [$inst getName]]} {
    set other $inst
  }
}
if {$clone eq "" || $other eq ""} {
  error "bad input: no gate clone, or no second gate"
}
set enable [[$clone findITerm GATE] getNet]
if {[[$other findITerm GATE] getNet] eq $enable} {
  error "bad input: the two gates share an enable net"
}
[$clone findITerm GATE] disconnect
[$clone findITerm GATE] connect [[$other findITerm GATE] getNet]
puts "bad input: [$clone getName]/GATE moved to the enable net of [$other getName]"
check_clones $block
puts "bad input: the gate clone check passed"
