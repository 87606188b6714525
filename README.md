# tsu_tile

tsu_tile is the thread scheduler and channel-end tile of a real-time I/O microcontroller in IHP
SG13G2. Eight hardware threads share one RV32I barrel pipeline at 115 MHz, with 16 KB of banked
local memory and two register-file SRAMs. Threads exchange packets through eight channel ends,
which reach other nodes through a priority packet link switch on a 100 MHz link clock (one byte
and five SEC-DED check bits per cycle in each direction, cut-through pass-through, local delivery).
Four 8-bit ports run on an external strobe clock, and a request/acknowledge register port loads
the route table, vectors and memory. The tile is laid out flat with nine SRAMs.

![Routed tile of the closing run](runs/routed.png)

The design is **not signed off**. The closing `make signoff`, from a clean checkout of commit
708752c (runs/signoff_708752c.rst), reached the GDS and a complete sign-off report: SIGNOFF FAIL,
with 23 checks passed. The rtl and crossings failures and part of the clocks failure came from
that commit's configuration, not from the layout. A crossing entry named registers that this
synthesis had merged away, and two pending rows had gone stale because their items now pass. With
the configuration corrected in the closing commit, the same views give no failing check and leave
slack, clocks and electrical open (`signoff run --only crossings,clocks,rtl,slack,electrical`).
Routing, DRC (density rules not run), LVS, antenna, IR drop and gate-level simulation are clean,
hold is met at every corner in both modes, and the rtl comparison passes on the final netlist.
Still open, in `signoff/pending`: setup at the slow corner (-0.563 ns on 5 endpoints), 7 pins over
Liberty's slew, capacitance and fanout limits, clock-pin slew at 2 pins, the own clock report's
`core_clk` skew, and func hold read from the hand-off views. `signoff` is the project's sign-off
tool, and only SIGNOFF PASS from it is a sign-off.

## Targets and measured results

Figures marked "routed" come from the closing run of commit 708752c (runs/signoff_708752c.rst):
its sign-off report and `make final-checks` on its final views.

| Target | Bound | Measured | Run, commit |
| --- | --- | --- | --- |
| Instructions per 1000 core cycles, eight threads ready | at least 1000 | 1000 | sign-off `goals`, runs/signoff_708752c.rst, 708752c |
| Link receive, bytes per 1000 link cycles | at least 1000 | 1000 | the same |
| Link transmit, bytes per 1000 link cycles | at least 1000 | 1000 | the same |
| Pass-through latency, link cycles | at most 9 | 7 | the same |
| Setup, slow corner, func and shift | met | routed: func -0.563 ns (5 of 17,675 endpoints, 0.911 ns in all, on `u_chan_switch.io_rdata`), shift met (+15.58 ns) | sign-off `slack`, runs/signoff_708752c.rst, 708752c |
| Hold, slow and fast corners, both modes | met | routed: met, worst +0.021 ns (shift, fast corner), +0.030 ns in func | the same |
| Hold buffers and delay cells | under 8% of cell area | routed: 0.86% (558 cells, 9,112 um2) | `make hold-report` in `make final-checks`, runs/signoff_708752c.rst |
| Clock skew per domain, registers and SRAM clock pins | under 0.6 ns | routed, slow: core_clk 0.794 (missed), link_clk 0.479, port_clk 0.251, cfg_clk 0.009 ns; fast: at most 0.425 ns | `make clock-report` in `make final-checks`, runs/signoff_708752c.rst |
| Insertion delay | core and link under 2.7 ns, port under 3.5 ns | routed, slow: core_clk 2.705 (missed by 5 ps), link_clk 2.598, port_clk 1.524 ns | the same |
| Static IR drop per rail | under 3% | routed: VDD 0.12% (1.47 mV), VSS 0.14% (1.69 mV), fed over the TopMetal1 pins | sign-off `ir`, runs/signoff_708752c.rst |
| Power | reported | routed: 79.94 mW | sign-off `power`, the same |
| Die area | at most 3,557,100 um2 | 3,556,390 um2 (outline 2719.68 x 1307.88 um) | sign-off `goals`, the same |
| Cells (planned about 31,000) | nearest with NUM_CHANENDS 8 to 24 | 44,058 logic cells (buffers and ties aside) at the flow's synthesis with NUM_CHANENDS = 8, about 42% over the plan | sign-off `size`, runs/signoff_708752c.rst; runs/cell_count.rst |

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
- Constraints for `func` and `shift`; sign-off's sdc, constrained, exceptions and corners checks
  pass on the routed tile.
- The flow's timing now matches sign-off's: the routed and ECO stages extract as sign-off does and
  scale the capacitance by corner, and the 20 worst endpoints agree within 5 ps
  (runs/timing_correlation.rst).
- The flow from synthesis to GDS in `make`, with two ECO rounds on the routed database, and
  `make signoff` and `make handoff`. On the closing run's tile sign-off's placement, grid, macros,
  power, IR drop, equivalence, structure, routing, DRC (density aside), LVS, antenna, parasitics,
  rtl and gate-level checks pass, and hold is met at every corner.
- `make handoff` writes and reads back every hand-off view, and the SPEFs carry sign-off's corner
  scaling. Timed again from the hand-off netlist, SPEF and SDC, setup in both modes and hold in
  shift equal sign-off's figures.
- The own checks on the routed tile pass except the slow-corner clock report: the four-state reset
  check, the scan shift simulation through all eight chains, hold cells at 0.86%, and
  utilization at the floorplan of 53.00%. Each script fails on its bad input in `tests/cases`.

Open (each with its figure in `signoff/pending`):

- Setup at the slow corner: -0.563 ns on 5 endpoints of `u_chan_switch` and `link_tx` (from -2.20
  ns at the clean run of 632bec4). The worst path ends in two one-size cells that each drive one
  load over a long wire, and the routed ECO cannot buffer them (runs/signoff_708752c.rst).
- Electrical: 5 slew pins, 1 capacitance pin (300.05 fF against 300) and 1 fanout pin (9 against
  8) at the slow corner, from 112, 136 and 3.
- Clock-pin slew at typical: 174.64 ps against 150 at 2 pins, and the own report's `core_clk`
  skew of 0.794 ns and insertion of 2.705 ns at the slow corner. The tree builder left a register
  on a trunk net.
- Hand-off timing: func hold read from the hand-off views is -0.038 ns at the slow corner against
  sign-off's +0.039 (and 0.013 against 0.030 at the fast corner); the cause is not found yet.
- A third ECO round with a 50% slew margin (runs/closure_trials.rst) cleared every slew miss and
  moved the worst setup path to -0.52 ns, but left 4 antenna nets and more failing endpoints, so the
  closing run's database stands.
- DRC density rules are not switched on in `signoff/tsu_tile.toml`, because the block draws no
  metal or active fill; fill is the chip's (doc/integration.rst).
- The cell count is about 42% over the planned 31,000 at the smallest channel-end count
  (runs/cell_count.rst). Three mutants survive (runs/mutants.rst).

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
