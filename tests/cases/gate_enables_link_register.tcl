# Bad input for gate-enables: a link_clk register ANDed into the enable of a core_clk timer compare gate,
# whose enable has only core_clk start points

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# The database keeps the netlist's escaped brackets in instance names
set gate [$block findInst {u_event_unit.g_compare\[0\].u_compare_clock_gate.u_cell}]
if {$gate eq "NULL"} { error "no timer compare gate 0" }
set register ""
foreach inst [$block getInsts] {
  if {[string first {u_link_rx.frame_index\[0\]} [$inst getName]] == 0} { set register $inst }
}
if {$register eq ""} { error "no u_link_rx.frame_index\[0\] register" }

set enable [$gate findITerm GATE]
set enable_net [$enable getNet]
$enable disconnect
set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] gate_case_and]
set output [odb::dbNet_create $block gate_case_enable]
[$cell findITerm A] connect $enable_net
[$cell findITerm B] connect [[$register findITerm Q] getNet]
[$cell findITerm X] connect $output
$enable connect $output
puts "enable of [$gate getName] now also takes [$register getName]"
write_db $::env(CASE_OUT)
