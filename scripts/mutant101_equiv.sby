# Equivalence of mutant 101 with the RTL on the link side of the transmit crossing, by k-induction.
# Task variant runs the same proof on a copy that stops the link side answering, which it must reject.

[tasks]
mutant
variant

[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
# RTL
read_verilog -formal gate_cycle_models.v
read_slang --no-implicit-memories --top tx_link_side secded_pkg.sv sync_bits.sv async_fifo.sv clock_gate.sv crossing_ctrl.sv link_tx.sv tx_link_side.sv
proc
flatten
# link-side values the core side reads
expose w:u_tx_crossing.link_request w:u_tx_crossing.link_acknowledge w:u_tx_crossing.link_ready w:u_tx_desc_fifo.read_gray w:u_tx_return_fifo.write_gray w:u_tx_return_fifo.storage
opt_clean
# Every core_clk register, gated or not, is removed and its output becomes an input that both
# copies share, so the core side may do anything and one link_clk design is left.
select -set core_flops w:core_clk %co*:+$and[A,B,Y]:+$dff,$adff,$aldff[CLK] t:$*dff* %i
select -assert-count 20 @core_flops
delete @core_flops
# link_clk registers at cycle level, the gated ones loaded only when their enable is high
select -assert-none t:$*dff* r:CLK_POLARITY=0 %i
techmap -map gated_flops_map.v t:$dff t:$adff t:$aldff
select -assert-none t:$*dff* t:$*latch*
delete -input w:link_clk
connect -set link_clk 1'b1
setundef -undriven -expose
opt_clean -purge
# registers start at zero
setundef -zero -init
check -assert
select -assert-none w:core_clk %co c:* %i
rename tx_link_side gold
design -stash gold

# mutant 101, or the variant that must fail
read_verilog -formal gate_cycle_models.v
mutant: read_slang --no-implicit-memories --top tx_link_side secded_pkg.sv sync_bits.sv async_fifo.sv clock_gate.sv crossing_ctrl_mutant101.sv link_tx.sv tx_link_side.sv
variant: read_slang --no-implicit-memories --top tx_link_side secded_pkg.sv sync_bits.sv async_fifo.sv clock_gate.sv crossing_ctrl_no_answer.sv link_tx.sv tx_link_side.sv
proc
flatten
expose w:u_tx_crossing.link_request w:u_tx_crossing.link_acknowledge w:u_tx_crossing.link_ready w:u_tx_desc_fifo.read_gray w:u_tx_return_fifo.write_gray w:u_tx_return_fifo.storage
opt_clean
select -set core_flops w:core_clk %co*:+$and[A,B,Y]:+$dff,$adff,$aldff[CLK] t:$*dff* %i
select -assert-count 20 @core_flops
delete @core_flops
select -assert-none t:$*dff* r:CLK_POLARITY=0 %i
techmap -map gated_flops_map.v t:$dff t:$adff t:$aldff
select -assert-none t:$*dff* t:$*latch*
delete -input w:link_clk
connect -set link_clk 1'b1
setundef -undriven -expose
opt_clean -purge
setundef -zero -init
check -assert
select -assert-none w:core_clk %co c:* %i
rename tx_link_side gate
design -stash gate

# one equality per wire name
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -make_assert -blacklist unmatched.txt gold gate equiv
hierarchy -top equiv
select -count t:$assert
prep -top equiv

# Names of the link answer and close, the two FIFO clear holds and the flags they mask. These differ
# under the mutant only while the crossing is closed, when nothing reads them.
[file unmatched.txt]
u_tx_crossing.link_answer
u_tx_crossing.link_close
u_tx_crossing.link_clear
link_close
link_clear
u_link_tx.crossing_close
u_tx_desc_fifo.read_clear
u_tx_return_fifo.write_clear
u_tx_desc_fifo.read_clear_hold
u_tx_desc_fifo.write_gray_seen
u_tx_desc_fifo.empty
desc_empty
u_link_tx.desc_empty
u_tx_return_fifo.write_clear_hold
u_tx_return_fifo.read_gray_seen
u_tx_return_fifo.full
return_full
u_link_tx.return_full
u_link_tx.u_queue_valid_clock_gate.enable
u_link_tx.u_queue_valid_clock_gate.u_cell.GATE
u_link_tx.u_queue_valid_clock_gate.u_cell.GCLK
u_link_tx.u_queue_valid_clock_gate.gated_clk
u_link_tx.queue_valid_clk

[files]
rtl/secded_pkg.sv
rtl/sync_bits.sv
rtl/async_fifo.sv
rtl/clock_gate.sv
rtl/crossing_ctrl.sv
rtl/link_tx.sv
tests/cases/crossing_ctrl_mutant101.sv
tests/cases/crossing_ctrl_no_answer.sv
tests/cases/tx_link_side.sv
tests/cases/gate_cycle_models.v
tests/cases/gated_flops_map.v
