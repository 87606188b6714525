# Synthesis hook, sourced by the ORFS canonicalize step after the sources are read.
#
# Every inferred array in the RTL is a register file of flip-flops (the SRAMs are instantiated).
# Left to the synthesis script, Yosys merges the one-hot row and column writes of link_tx's
# pass-through FIFO into row-wide words (9 words of 160 bits for 143 entries of 10 bits), and
# likewise the entries of its waiting-header queue, and names each flip-flop by row and bit. Those
# registers then no longer carry the RTL's element names, and the sign-off rtl check found 93 of
# them without a partner and 123 whose next state differed. Mapping the arrays here, without
# widening, keeps one word per RTL element under its own name, such as pass_storage[k][b]
# (runs/rtl_names.rst).

# Yosys's proc pass is called through the yosys command, since Tcl's own proc shadows it
yosys proc
memory -nowiden
opt_clean
