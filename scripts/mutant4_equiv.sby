# Equivalence of mutant 4 with the RTL on link_rx, by k-induction

[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
# RTL, with the cycle models of the route table's clock gate and macro
read_verilog -formal route_table_models.v
read_slang --no-implicit-memories --top link_rx tsu_pkg.sv secded_pkg.sv clock_gate.sv sram_route.sv link_rx.sv
proc
flatten
opt_clean -purge
# registers and macro words start at zero
setundef -zero -init
check -assert
rename link_rx gold
design -stash gold

# mutant 4
read_verilog -formal route_table_models.v
read_slang --no-implicit-memories --top link_rx tsu_pkg.sv secded_pkg.sv clock_gate.sv sram_route_mutant4.sv link_rx.sv
proc
flatten
opt_clean -purge
setundef -zero -init
check -assert
rename link_rx gate
design -stash gate

# one equality per wire name, the macro's words and output register among them
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -make_assert -blacklist unmatched.txt gold gate equiv
hierarchy -top equiv
select -count t:$assert
prep -top equiv

# The gate's enable and the gated clock, which the mutant raises during a link reset
[file unmatched.txt]
u_route_table.u_clock_gate.enable
u_route_table.u_clock_gate.gated_clk
u_route_table.macro_clk

[files]
rtl/tsu_pkg.sv
rtl/secded_pkg.sv
rtl/clock_gate.sv
rtl/sram_route.sv
rtl/link_rx.sv
tests/cases/sram_route_mutant4.sv
tests/cases/route_table_models.v
