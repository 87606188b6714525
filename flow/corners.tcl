# Slow and fast views of the standard cells and of every SRAM master in the database

set_thread_count 6

define_corners slow fast

set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      read_liberty -corner slow $sram_lib_dir/[$master getName]_slow_1p08V_125C.lib
      read_liberty -corner fast $sram_lib_dir/[$master getName]_fast_1p32V_m55C.lib
    }
  }
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Wire estimates by corner
# Sign-off times the slow corner with the extraction's capacitance times 1.12 and the fast corner with 0.88.
# On long nets the extraction reads 6% over the placement estimate and 14% over the global-route one, so
# the slow corner takes both factors. Cuts get sign-off's 20 ohms rather than the platform's 2. The
# derivation is in the plan's section on parasitics and margins.
set estimate_scale {slow {wire 1.19 layer 1.28} fast {wire 0.88 layer 0.88}}
set rc_file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
foreach {corner scale} $estimate_scale {
  foreach line $rc_lines {
    if {[regexp {^set_(wire|layer)_rc (.*) -capacitance (\S+)$} $line -> kind args capacitance]} {
      set_${kind}_rc {*}$args -capacitance [expr {$capacitance * [dict get $scale $kind]}] -corner $corner
    } elseif {[regexp {^set_layer_rc -via (Via[1-4]) } $line -> via]} {
      set_layer_rc -via $via -resistance 20.0E-3 -corner $corner
    }
  }
}

# Clock wires
# The platform estimates every clock wire at 2.49 ohm/um, a thin layer's resistance, but the clock nets are
# routed on Metal4 and Metal5 (0.63 and 0.68 ohm/um). On 500 um trunk segments that made the tree stage's
# estimate of the gated design 0.4 to 0.6 ns later than the routed extraction (clean build of a6db8a6: latest
# link_clk register 3.005 ns on the estimate, 2.397 ns routed), and the tree builder and the skew trim
# worked from those figures. Clock wires take the two layers' resistance and capacitance, scaled by corner
# as above.
foreach corner {slow fast} {
  set_wire_rc -clock -layers {Metal5 Metal4} -corner $corner
}
