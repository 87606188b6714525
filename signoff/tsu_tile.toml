include = "signoff/tsu_tile.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tsu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_tile_shift.sdc"]

[timing]
max_delay_ns = 40.0

[[timing.port]]
name = ["*_rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is added after synthesis: scan flops at the floorplan, chains, lock-up latches and the scan_out gates after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain changes clock domain"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_crossing.core_request", "u_rx_crossing.core_acknowledge", "u_rx_crossing.core_ready",
        "u_rx_crossing.link_request", "u_rx_crossing.link_acknowledge", "u_rx_crossing.link_ready",
        "u_tx_crossing.core_request", "u_tx_crossing.core_acknowledge", "u_tx_crossing.core_ready",
        "u_tx_crossing.link_request", "u_tx_crossing.link_acknowledge", "u_tx_crossing.link_ready"]
reason = "request, acknowledge and ready levels of the packet-buffer crossings, each seen by the other side through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.write_gray", "u_*_fifo.read_gray", "u_*_fifo.write_binary[2]", "u_*_fifo.read_binary[2]"]
reason = "Gray pointers of the descriptor and slot FIFOs. A pointer is three bits wide, and its top Gray bit equals the binary count's, so synthesis keeps one register for both and names it by either (the top Gray bit of u_rx_desc_fifo's write pointer was named by the binary count in the clean build of a6db8a6, and by the Gray pointer in that of ab04ab9). Only bit 2 of a binary count is let through"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.core_request", "u_cfg_port.core_open", "u_cfg_port.core_idle", "u_cfg_port.core_finished",
        "u_cfg_port.core_closed", "u_cfg_port.link_request", "u_cfg_port.link_open", "u_cfg_port.link_idle",
        "u_cfg_port.link_finished", "u_cfg_port.link_closed"]
reason = "register-port level handshakes and domain status between cfg_clk and the core and link clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_block.write_request", "u_port_block.write_acknowledge", "u_port_block.snapshot_request",
        "u_port_block.snapshot_acknowledge", "u_port_block.match_hit", "u_port_block.core_open",
        "u_port_block.port_closed"]
reason = "port-word and snapshot handshakes, match events and the crossing reset between core_clk and port_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "port_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each domain reset asserts asynchronously and is released by its own reset_sync on the domain clock, and in functional mode the pins reach nothing else"

[[crossing]]
scheme = "reset"
from = ["u_port_block.port_running"]
modes = ["func"]
reason = "the port side's reset as the core sees it, for the core's copies of the port registers. It clears with port_rst_n and passes a synchronizer without reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "port_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses every reset_sync, so each reset pin reaches the registers of its domain directly. The tester drives the pins on its own cycle and holds them inactive while the chains shift"

[[crossing]]
scheme = "qualified"
from = ["u_*_fifo.storage"]
reason = "descriptor and slot words, written before the Gray write pointer moves and read only after the pointer has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_addr", "u_cfg_port.held_wdata", "u_cfg_port.core_result",
        "u_cfg_port.link_result"]
reason = "register-port request and read data, held in the launching domain under the four-phase level handshake"

[[crossing]]
scheme = "qualified"
from = ["u_port_block.write_kind", "u_port_block.write_data", "u_port_block.snapshot_port"]
reason = "port words from the core and port snapshots to the core, held under their four-phase level handshakes"

# Coverage

[[coverage.exclude]]
module = "link_rx"
text = ["default: cfg_rdata <= '0;"]
reason = "cfg_port sends link_rx only ROUTE addresses, which take the route branch, and 0x3000 to 0x3002, which the three items decode, and it answers every other address with cfg_error itself"
