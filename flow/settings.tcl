# Settings shared by the flow stages and the floorplan check

# Floorplan
set floorplan_utilization 0.53
set floorplan_aspect_ratio 2.1
set floorplan_core_margin 10.0
# Outline fixed at RTL freeze (die 2719.68 x 1307.88 um). Later netlists keep it, so the utilization is
# now at most the starting one.
set floorplan_core_width 2699.52
set floorplan_core_height 1285.20
set macro_channel 40.0
set macro_halo 20.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set supply_pin_layer TopMetal1

# Routing
set routing_layer_bottom Metal2
set signal_layer_top Metal5
set track_pitch_horizontal 0.42
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Scan
set scan_chain_count 8
set scan_lockup_cell sg13g2_dllrq_1
set scan_output_cell sg13g2_and2_1

# Placement
# The placer fills its bins to this density and leaves the rest of the core empty. At 0.62 the gated
# design (about 925,000 um2 after placement, against 998,000 um2 in release 1.1) was packed into the
# middle of the fixed outline, and after the tree stage the global route of 82ff0b9 needed all 50 extra
# iterations around the link transmitter's pass-through storage beside the local-memory bank at the lower
# left (x 700 to 800 um), with nets detoured to 6 mm and -10.6 ns of setup. 0.52 spreads the cells over
# more of the core's free area (2,346,000 um2 beside the SRAMs).
set place_density 0.52
set place_dont_use {sg13g2_sighold sg13g2_dfrbp_2}
set place_setup_margin 0.0
set place_max_utilization 70

# Clock tree and repair
set cts_setup_margin 0.1
# Setup repair at global route aims this far above zero. On the release-1.0 build the extraction of the routed
# database read the endpoints within 1 ns of failing up to 0.54 ns worse than the global route's estimate,
# and 0.27 ns worse at the first percentile (the plan's section on margins by stage).
set route_setup_margin 0.3
set hold_margin 0.05
# The ECO repairs hold with the flow constraints, whose scan port budgets count from a mean scan_clk arrival
# a few picoseconds off the shift mode's. The clean build of c37cea3 missed hold in shift at the fast
# corner by 1.7 ps at scan_in[5], so the ECO keeps 0.04 ns.
set eco_hold_margin 0.04
