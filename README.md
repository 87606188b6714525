# tsu_tile

tsu_tile is the thread scheduler and channel-end tile of a real-time I/O microcontroller in IHP
SG13G2. Eight hardware threads share one RV32I barrel pipeline at 115 MHz, with 16 KB of banked
local memory and two register-file SRAMs. Threads exchange packets through eight channel ends,
which reach other nodes through a priority packet link switch on a 100 MHz link clock (one byte
and five SEC-DED check bits per cycle in each direction, cut-through pass-through, local delivery).
Four 8-bit ports run on an external strobe clock, and a request/acknowledge register port loads
the route table, vectors and memory. The tile is laid out flat with nine SRAMs.

![Routed tile of the closing run](runs/routed.png)

The design is **not signed off**. The closing run, on a clean clone moved forward to commit a05750a
for its flow and fb60ba9 for its sign-off (runs/signoff_a05750a.rst), reached the GDS and a complete
sign-off report: SIGNOFF OPEN, with 26 checks passed, slack and electrical open under their rows in
`signoff/pending`, and none failed. Routing, DRC (density rules not run), LVS, antenna, IR drop and
gate-level simulation are clean, hold is met at every corner in both modes, the clock-pin slew and
port skew limits are met, and the hand-off views read back to sign-off's slack in every mode and
corner. Still open, in `signoff/pending`: setup at the slow corner, -0.022 ns at one endpoint, the
slew at one SRAM address pin, and the own clock report's `core_clk` skew of 0.645 ns against 0.6.
`signoff` is the project's sign-off tool, and only SIGNOFF PASS from it is a sign-off.

## Targets and measured results

Figures marked "routed" come from the closing run of commit a05750a (runs/signoff_a05750a.rst):
its sign-off report and `make final-checks` on its final views.

| Target | Bound | Measured | Run, commit |
| --- | --- | --- | --- |
| Instructions per 1000 core cycles, eight threads ready | at least 1000 | 1000 | sign-off `goals`, runs/signoff_a05750a.rst, a05750a |
| Link receive, bytes per 1000 link cycles | at least 1000 | 1000 | the same |
| Link transmit, bytes per 1000 link cycles | at least 1000 | 1000 | the same |
| Pass-through latency, link cycles | at most 9 | 7 | the same |
| Setup, slow corner, func and shift | met | routed: func -0.022 ns (1 of 17,693 endpoints, `u_chan_switch.io_rdata[7]`), shift met (+15.80 ns) | sign-off `slack`, runs/signoff_a05750a.rst, a05750a |
| Hold, slow and fast corners, both modes | met | routed: met, worst +0.026 ns (func, fast corner), +0.032 ns in shift | the same |
| Hold buffers and delay cells | under 8% of cell area | routed: 1.01% (678 cells, 11,039 um2) | `make hold-report` in `make final-checks`, runs/signoff_a05750a.rst |
| Clock skew per domain, registers and SRAM clock pins | under 0.6 ns | routed, slow: core_clk 0.645 (missed), link_clk 0.409, port_clk 0.130, cfg_clk 0.013 ns; fast: at most 0.298 ns | `make clock-report` in `make final-checks`, runs/signoff_a05750a.rst |
| Insertion delay | core and link under 2.7 ns, port under 3.5 ns | routed, slow: core_clk 2.651, link_clk 2.641, port_clk 1.507 ns | the same |
| Static IR drop per rail | under 3% | routed: VDD 0.12% (1.41 mV), VSS 0.15% (1.80 mV), fed over the TopMetal1 pins | sign-off `ir`, runs/signoff_a05750a.rst |
| Power | reported | routed: 80.52 mW | sign-off `power`, the same |
| Die area | at most 3,557,100 um2 | 3,556,387 um2 (outline 2719.68 x 1307.88 um) | sign-off `goals`, the same |
| Cells (planned about 31,000) | nearest with NUM_CHANENDS 8 to 24 | 44,058 logic cells (buffers and ties aside) at the flow's synthesis with NUM_CHANENDS = 8, about 42% over the plan | sign-off `size`, runs/signoff_a05750a.rst; runs/cell_count.rst |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/protocol.rst`) and the design
  review table, each finding with its covering run and result.
- The Murphi models of the packet-buffer crossings and the east output (`make model`: three models
  and four bad-rule variants, each caught). Their five counterexamples are bench cases.
- The full RTL at `NUM_CHANENDS` = 8, frozen at the content of commit c95d6ed with one change since:
  a fault in `link_tx` that a new reset test found, fixed in commit ab8fd6d (runs/rtl_freeze.rst).
  Every bench run passes on the RTL, the synthesized netlist and the final netlist. Coverage is
  100% of lines and branches with one unreachable case default excluded. Mutants: 28 of 30 over
  all modules and 19 of 20 in control logic.
- Constraints for `func` and `shift`; sign-off's sdc, constrained, exceptions, corners and
  crossings checks pass on the routed tile.
- The flow's timing matches sign-off's: the routed and ECO stages extract as sign-off does and
  scale the capacitance by corner (runs/timing_correlation.rst). In the closing run the flow read
  -0.020 ns where sign-off read -0.022 ns, on the same endpoint.
- The flow from synthesis to GDS in `make`, with three ECO rounds on the routed database, and
  `make signoff` and `make handoff`. On the closing run's tile sign-off's placement, grid, macros,
  power, IR drop, equivalence, structure, routing, DRC (density aside), LVS, antenna, parasitics,
  rtl, clocks and gate-level checks pass, and hold is met at every corner.
- The clock-pin slew at the typical corner, which the closing run of 708752c missed at 2 pins: the
  registers that the tree builder leaves on trunk nets now get a leaf buffer of their own.
- `make handoff` writes and reads back every hand-off view, and the SPEFs carry sign-off's corner
  scaling. The final netlist keeps the antenna diodes, and timed again from the hand-off netlist,
  SPEF and SDC, every mode and corner equals sign-off's worst setup and hold slack
  to the picosecond.
- The own checks on the routed tile pass except the slow-corner clock report: the four-state reset
  check, the scan shift simulation through all eight chains, hold cells at 1.01%, and
  utilization at the floorplan of 53.00%. Each script fails on its bad input in `tests/cases`.

Open (each with its figure in `signoff/pending`):

- Setup at the slow corner: -0.022 ns at one endpoint, `u_chan_switch.io_rdata[7]` (from -0.563
  ns in the closing run of 708752c and -2.20 ns in the clean run of 632bec4). The I/O read from
  the pipeline to the channel switch crosses the die on two chains of wire buffers. A fourth ECO
  round stopped with RSZ-0074 (runs/signoff_a05750a.rst).
- Electrical: the slew at `u_core_pipe.u_regfile_0.u_sram/A_ADDR[1]`, 0.715 ns against 0.595 at
  the slow corner and 0.483 against 0.476 at the typical one, behind a wire buffer on a 282 fF
  net. Capacitance and fanout pass (from 5 slew, 1 capacitance and 1 fanout pin).
- The own clock report's `core_clk` skew at the slow corner, 0.645 ns against 0.6, set by local
  memory bank 1, whose clock gate the placer left near the root of the tree. The SRAM clock taps
  only ever move a gate earlier.
- DRC density rules are not switched on in `signoff/tsu_tile.toml`, because the block draws no
  metal or active fill; fill is the chip's (doc/integration.rst).
- The cell count is about 42% over the planned 31,000 at the smallest channel-end count
  (runs/cell_count.rst). Three mutants survive (runs/mutants.rst).
- No release: `signoff run --release` was not run and there is no v1.0 tag, because the design is
  not signed off.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, and rumur (Debian package `rumur`) for the protocol models.

| Command | What it does |
| --- | --- |
| `make` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make cts`, `make route`, `make eco`, `make finish` | clock trees, global and detailed routing, the timing ECO on the routed database, fill and the GDS |
| `make signoff` | every stage to the GDS, then `signoff run` on all checks with `--record`, our own checks on the final views, and the hand-off views |
| `make handoff` | GDS, netlist, abstract LEF, pin order, SPEF, Liberty per corner and SDC per mode in `build/handoff/` (doc/integration.rst) |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make mutants` | the testbench and its mutant check |
| `make coverage` | the testbench with its coverage and mutant checks, as CI runs it |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make checks` | the four-state reset, scan shift, hold-share and clock-tree scripts (`make final-checks` runs them on the final views) |
| `make model` | the Murphi models of the crossings and the east output (outside CI) |
| `make ci` | what CI runs (`.ci/run` calls it) |

The test command is `make ci`. It runs the testbench with coverage and mutants, the flow through
placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan
check, and ends with a line `ci: N passed, N failed`.

## Documents

- `doc/plan.rst`: the specification, with the derivations of the main sizes and margins.
- `doc/interface.rst`: what the pins, the register port and software see.
- `doc/protocol.rst`: the packet-buffer crossings and their model-checked rules.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something.
