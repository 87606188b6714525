# Equivalence of mutant 20 with the RTL on core_pipe without its scheduler, bank arbiter and local
# memory, by k-induction. Task variant runs the same proof on a copy that uses an operand that was not
# read, which it must reject.

[tasks]
mutant
variant

[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
# RTL, with the cycle models of the clock gates and the register-file macros
read_verilog -formal gate_cycle_models.v
read_slang --no-implicit-memories --top core_pipe --blackboxed-module thread_sched --blackboxed-module bank_arbiter --blackboxed-module sram_lmem tsu_pkg.sv clock_gate.sv prefix_adder.sv thread_sched.sv bank_arbiter.sv sram_lmem.sv pipe_fetch.sv sram_regfile.sv pipe_decode.sv pipe_execute.sv pipe_memory.sv pipe_writeback.sv core_pipe.sv pipe_observer.sv
proc
# The scheduler, bank arbiter and local memory are removed, and their outputs become inputs that
# both copies share. The I/O outputs are compared only as pipe_observer takes them.
delete c:u_thread_sched c:u_bank_arbiter c:u_lmem_*
delete -output core_pipe/o:*
flatten
expose w:data_valid w:io_valid w:retire_valid w:lookup_thread w:u_observer.data_request w:u_observer.io_request w:u_observer.retire
# Every access of the four macro ports is compared, and so are the macros' outputs, which equal
# reads keep equal. Without them the induction may start from two different stale outputs.
expose w:u_regfile_*.u_sram.port_*_access w:u_regfile_*.macro_dout
opt_clean
select -assert-none t:$*dff* r:CLK_POLARITY=0 %i
techmap -map gated_flops_map.v t:$dff t:$adff t:$aldff
select -assert-none t:$*dff* t:$*latch*
delete -input w:clk
connect -set clk 1'b1
# The macros' read values and the removed blocks' outputs become inputs that both copies share
setundef -undriven -expose
select -assert-count 2 i:u_regfile_*.u_sram.read_value_*
select -assert-count 8 i:u_*
opt_clean -purge
# registers start at zero
setundef -zero -init
check -assert
rename core_pipe gold
design -stash gold

# mutant 20, or the variant that must fail
read_verilog -formal gate_cycle_models.v
mutant: read_slang --no-implicit-memories --top core_pipe --blackboxed-module thread_sched --blackboxed-module bank_arbiter --blackboxed-module sram_lmem tsu_pkg.sv clock_gate.sv prefix_adder.sv thread_sched.sv bank_arbiter.sv sram_lmem.sv pipe_fetch_mutant20.sv sram_regfile.sv pipe_decode.sv pipe_execute.sv pipe_memory.sv pipe_writeback.sv core_pipe.sv pipe_observer.sv
variant: read_slang --no-implicit-memories --top core_pipe --blackboxed-module thread_sched --blackboxed-module bank_arbiter --blackboxed-module sram_lmem tsu_pkg.sv clock_gate.sv prefix_adder.sv thread_sched.sv bank_arbiter.sv sram_lmem.sv pipe_fetch_stale_operand.sv sram_regfile.sv pipe_decode.sv pipe_execute.sv pipe_memory.sv pipe_writeback.sv core_pipe.sv pipe_observer.sv
proc
delete c:u_thread_sched c:u_bank_arbiter c:u_lmem_*
delete -output core_pipe/o:*
flatten
expose w:data_valid w:io_valid w:retire_valid w:lookup_thread w:u_observer.data_request w:u_observer.io_request w:u_observer.retire
expose w:u_regfile_*.u_sram.port_*_access w:u_regfile_*.macro_dout
opt_clean
select -assert-none t:$*dff* r:CLK_POLARITY=0 %i
techmap -map gated_flops_map.v t:$dff t:$adff t:$aldff
select -assert-none t:$*dff* t:$*latch*
delete -input w:clk
connect -set clk 1'b1
setundef -undriven -expose
select -assert-count 2 i:u_regfile_*.u_sram.read_value_*
select -assert-count 8 i:u_*
opt_clean -purge
setundef -zero -init
check -assert
rename core_pipe gate
design -stash gate

# every output compared in every cycle
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -make_assert -flatten gold gate miter
hierarchy -top miter
select -count t:$assert
prep -top miter

[files]
rtl/tsu_pkg.sv
rtl/clock_gate.sv
rtl/prefix_adder.sv
rtl/thread_sched.sv
rtl/bank_arbiter.sv
rtl/sram_lmem.sv
rtl/pipe_fetch.sv
rtl/sram_regfile.sv
rtl/pipe_decode.sv
rtl/pipe_execute.sv
rtl/pipe_memory.sv
rtl/pipe_writeback.sv
rtl/core_pipe.sv
tests/cases/pipe_fetch_mutant20.sv
tests/cases/pipe_fetch_stale_operand.sv
tests/cases/pipe_observer.sv
tests/cases/gate_cycle_models.v
tests/cases/gated_flops_map.v
