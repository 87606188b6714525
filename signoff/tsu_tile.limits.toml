# tsu_tile: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# about 31,000 instances planned; a ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: setup uncertainty 3% of each period, hold 50 ps

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["port_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# Port budgets, from the mean clock arrival at the port registers

[[timing.port]]
name = ["lrx_*", "ltx_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = ["pio_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "mean"

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Figures printed by the testbench's workload run

[[goal]]
figure = "bench_core_ipc_milli"
min = 1000

[[goal]]
figure = "bench_link_rx_bytes_per_kcycle"
min = 1000

[[goal]]
figure = "bench_link_tx_bytes_per_kcycle"
min = 1000

[[goal]]
figure = "bench_passthrough_cycles"
max = 9

# Outline fixed at RTL freeze: die 2719.68 x 1307.88 um (core 2699.52 x 1285.20 um at 53.00%),
# 3,557,015 um2. The bounds admit that outline alone: one placement site (0.48 um) narrower or
# wider moves the area by about 628 um2.

[[goal]]
figure = "die_area_um2"
min = 3556800
max = 3557100
