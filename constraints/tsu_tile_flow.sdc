# Flow constraints: functional mode with the test controls free, so that shift paths get hold repair too

# ORFS reads a copy of this file from its results folder, so fall back to the project root
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir tsu_tile_common.sdc]]} {
  set constraints_dir constraints
}

source [file join $constraints_dir tsu_tile_clocks.sdc]

# Scan clock, on every domain behind the clock muxes
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The clock muxes pass either scan_clk or the functional clocks, never both
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks $functional_clocks]

source [file join $constraints_dir tsu_tile_common.sdc]

# Liberty's fanout limit of 8, which repair_design honours only when the SDC names it
set_max_fanout 8 [current_design]

# Slew bound for repair
# Liberty allows 2.5 ns at the slow corner. Repair to that left single-load nets behind one-size cells
# (a221oi_1, nand4_1) at 1.4 to 2.2 ns, and on the worst path of the closing run of 708752c the capturing
# register then took 0.74 ns of setup time. The flow holds every net to 1 ns, under an eighth of the core
# period. The mode SDCs keep Liberty's limits.
set_max_transition 1.0 [current_design]

source [file join $constraints_dir tsu_tile_ports.sdc]
source [file join $constraints_dir tsu_tile_crossings.sdc]
source [file join $constraints_dir tsu_tile_scan.sdc]

# Scan inputs: early arrival 0.05 ns ahead of the tester's reference, for hold repair only
# The reference register is chosen per session, and sign-off, one corner at a time, read the hold from
# scan_in[0] at 0.003 ns in the build of dd30361 where this flow read 0.040 ns (shift, fast corner).
set_input_delay {*}$tester_reference -min -0.05 [get_ports {scan_in[*]}]

# Resets in shift
# The reset pins reach every register of their domain when test_mode bypasses the synchronizers, and the
# removal check there needs hold repair like the chains. The early arrival counts from the tester's
# reference, as in shift. The late one counts from the port with no clock latency, because the pins are
# unclocked in func and only the functional bound above applies to them.
set_input_delay -clock scan_clk -max 0.0 [get_ports {*_rst_n}]
set_input_delay {*}$tester_reference -min 0.0 [get_ports {*_rst_n}]

# test_mode is static in either mode, so one core period to every pin it reaches is ample
set_max_delay -ignore_clock_latency 8.695 -from [get_ports test_mode]
# test_mode has no launching clock, so no hold check
set_false_path -hold -from [get_ports test_mode]
