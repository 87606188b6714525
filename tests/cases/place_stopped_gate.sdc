# Bad constraints for flow/check_place.tcl: the flow SDC with the register-port request gate's enable held
# at 0, as a constant functional input once held it in shift. The timer then stops the gate's clock although
# its test enable is free, and the check must name the registers behind it.

source constraints/tsu_tile_flow.sdc
set_case_analysis 0 [get_pins u_cfg_port.u_held_clock_gate.u_cell/GATE]
