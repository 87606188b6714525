# Extraction as sign-off takes it: the kit's rules, 20-ohm cuts, and capacitance scaled by corner

# Writes PREFIX.spef (nominal), PREFIX_slow.spef and PREFIX_fast.spef. The kit's rules hold one nominal
# model, and sign-off times the slow corner at 1.12 times its capacitance and the fast one at 0.88, which
# the SPEF header's capacitance unit carries.
proc extract_corners {prefix} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $prefix.spef
  foreach {corner unit} {slow 1.12 fast 0.88} {
    exec sed -e "1,40s/^\\*C_UNIT 1 PF$/*C_UNIT $unit PF/" $prefix.spef > ${prefix}_$corner.spef
    if {[catch {exec grep -m1 -c "^\\*C_UNIT $unit PF$" ${prefix}_$corner.spef}]} {
      error "extract_corners: no capacitance unit line in $prefix.spef"
    }
  }
}
