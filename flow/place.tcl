# Placement: global placement, scan stitching, repair, detailed placement and the placement checks

set build $::env(FLOW_BUILD)
source flow/settings.tcl
source flow/constraints.tcl

read_db $build/2_floorplan.odb
source flow/corners.tcl
read_constraints constraints/tsu_tile_flow.sdc
set_routing_layers -signal $routing_layer_bottom-$signal_layer_top
set_dont_use $place_dont_use

# Global placement
# Not timing driven: the scan data pins are still open here, and repair follows the stitching. Not
# routability driven either: the placer's estimate counts the SRAM footprints as overflow, which no inflation
# of cells can clear, so the trial global route judges congestion instead.
global_placement -density $place_density
source flow/place_sram_outputs.tcl

# Scan chains
# The hops between domains exist only now, so the crossing bounds are searched again for them
source flow/scan_stitch.tcl
source flow/place_ties.tcl
source flow/place_gate_clones.tcl
read_constraints constraints/tsu_tile_crossings.sdc

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
# A second pass repairs the nets that the first pass's fanout buffers left too long
repair_design
source flow/place_fanout_split.tcl
detailed_placement
estimate_parasitics -placement
puts "after electrical repair:"
report_worst_slack -max
report_tns

# Timing repair
# Setup is repaired against the slow corner with the fast corner loaded. The flow SDC leaves test_mode and
# scan_en free, so the reset pins' bounds and the scan hops are repaired in the same pass as the functional paths.
repair_timing -setup -setup_margin $place_setup_margin -max_utilization $place_max_utilization -verbose
source flow/buffer_chains.tcl

# Detailed placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement
puts "after timing repair:"
report_worst_slack -max
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Checks
# A database that fails them is kept under another name, so that make never takes it for a finished stage
if {[catch {source flow/check_place.tcl} message]} {
  write_db $build/3_place_failed.odb
  error $message
}

write_db $build/3_place.odb

# Layout picture, supply straps hidden
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/3_place.png
