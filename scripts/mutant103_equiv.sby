# Equivalence of mutant 103 with the RTL on the link side of the transmit crossing, by k-induction

[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
# RTL
read_slang --no-implicit-memories --top tx_link_side secded_pkg.sv sync_bits.sv async_fifo.sv crossing_ctrl.sv link_tx.sv tx_link_side.sv
proc
flatten
# link-side values the core side reads
expose w:u_tx_crossing.link_request w:u_tx_crossing.link_acknowledge w:u_tx_crossing.link_ready w:u_tx_desc_fifo.read_gray w:u_tx_return_fifo.write_gray w:u_tx_return_fifo.storage
opt_clean
# Every core_clk register is removed and its output becomes an input that both copies share, so
# the core side may do anything and one link_clk design is left.
delete w:core_clk %co:+[CLK] c:* %i
setundef -undriven -expose
opt_clean -purge
# registers start at zero
setundef -zero -init
check -assert
select -assert-none w:core_clk %co c:* %i
rename tx_link_side gold
design -stash gold

# mutant 103
read_slang --no-implicit-memories --top tx_link_side secded_pkg.sv sync_bits.sv async_fifo.sv crossing_ctrl_mutant103.sv link_tx.sv tx_link_side.sv
proc
flatten
expose w:u_tx_crossing.link_request w:u_tx_crossing.link_acknowledge w:u_tx_crossing.link_ready w:u_tx_desc_fifo.read_gray w:u_tx_return_fifo.write_gray w:u_tx_return_fifo.storage
opt_clean
delete w:core_clk %co:+[CLK] c:* %i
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

[files]
rtl/secded_pkg.sv
rtl/sync_bits.sv
rtl/async_fifo.sv
rtl/crossing_ctrl.sv
rtl/link_tx.sv
tests/cases/crossing_ctrl_mutant103.sv
tests/cases/tx_link_side.sv
