# Shared by every mode: derates, port electrical settings, asynchronous inputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every macro has slow and fast views, so no instance takes the 10% typical-only derate.

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Domain resets
# In functional mode each reset pin reaches only its reset_sync, so it is bounded to one period of its own
# clock. Shift has none of the functional clocks, and there the pins are tester inputs on scan_clk.
foreach reset {core_rst_n link_rst_n port_rst_n cfg_rst_n} clock {core_clk link_clk port_clk cfg_clk} {
  if {![llength [get_clocks -quiet $clock]]} continue
  # Asynchronous reset: released through a synchronizer, so one period of the clock it releases into is ample
  set_max_delay -ignore_clock_latency [get_property [get_clocks $clock] period] -from [get_ports $reset]
  # Asynchronous reset: no launching clock, so no hold check into the functional clocks. Where scan_clk is
  # defined as well, the shift removal check stays, so that hold repair sees it.
  set_false_path -hold -from [get_ports $reset] -to [get_clocks $clock]
}
