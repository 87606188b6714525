# tsu_tile

tsu_tile is the thread scheduler and channel-end tile of a real-time I/O microcontroller in IHP
SG13G2. Eight hardware threads share one RV32I barrel pipeline at 115 MHz, with 16 KB of banked
local memory and two register-file SRAMs. Threads exchange packets through eight channel ends,
which reach other nodes through a priority packet link switch on a 100 MHz link clock (one byte
and five SEC-DED check bits per cycle in each direction, cut-through pass-through, local delivery).
Four 8-bit ports run on an external strobe clock, and a request/acknowledge register port loads
the route table, vectors and memory. The tile is laid out flat with nine SRAMs.

![Routed tile](runs/routed.png)

The design is **not signed off**. `make signoff` has run once from a clean checkout of commit
632bec4 to the GDS and a complete sign-off report (runs/signoff_632bec4.rst): SIGNOFF FAIL, with
18 checks passed; routing, DRC (density rules not run), LVS and antenna clean; hold met at every
corner; and every remaining miss listed in `signoff/pending`: setup at the slow corner
(-2.20 ns), Liberty's slew, capacitance and fanout limits, one port-skew item of scan_clk in
shift, and the rtl register comparison. The RTL is frozen (runs/rtl_freeze.rst).

## Targets and measured results

Figures marked "routed" come from the clean-checkout run of commit 632bec4
(runs/signoff_632bec4.rst): its sign-off report and `make final-checks` on its final views.

| Target | Bound | Measured | Run, commit |
| --- | --- | --- | --- |
| Instructions per 1000 core cycles, eight threads ready | at least 1000 | 1000 | sign-off `goals`, runs/signoff_632bec4.rst, 632bec4 |
| Link receive, bytes per 1000 link cycles | at least 1000 | 1000 | the same |
| Link transmit, bytes per 1000 link cycles | at least 1000 | 1000 | the same |
| Pass-through latency, link cycles | at most 9 | 7 | the same |
| Setup, slow corner, func and shift | met | routed: func -2.200 ns (395 of 17,703 endpoints; link_clk's pass-through FIFO read, core_clk -1.86 ns), shift met (+15.11 ns) | sign-off `slack`, runs/signoff_632bec4.rst, 632bec4 |
| Hold, slow and fast corners, both modes | met | routed: met, worst +0.001 ns (func, fast corner), +0.028 ns in shift | the same |
| Hold buffers and delay cells | under 8% of cell area | routed: 1.08% (695 cells, 11,349 um2) | `make hold-report` in `make final-checks`, runs/signoff_632bec4.rst |
| Clock skew per domain, registers and SRAM clock pins | under 0.6 ns | routed, slow: core_clk 0.450, link_clk 0.515, port_clk 0.241, cfg_clk 0.014 ns; fast: at most 0.306 ns | `make clock-report` in `make final-checks`, runs/signoff_632bec4.rst |
| Insertion delay | core and link under 2.7 ns, port under 3.5 ns | routed, slow: core_clk 2.442, link_clk 2.582, port_clk 1.466 ns | the same |
| Static IR drop per rail | under 3% | routed: 0.154% (1.84 mV), fed over the TopMetal1 pins | sign-off `ir`, runs/signoff_632bec4.rst |
| Power | reported | routed: 79.62 mW (clock 35.73 mW) | sign-off `power`, the same |
| Cells (planned about 31,000) | nearest with NUM_CHANENDS 8 to 24 | 44,099 logic cells at the flow's synthesis with NUM_CHANENDS = 8, about 42% over the plan | sign-off `size`, runs/signoff_632bec4.rst; runs/cell_count.rst |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/protocol.rst`) and the design
  review table, each finding with its covering run and result.
- The Murphi models of the packet-buffer crossings and the east output (`make model`: three models
  and four bad-rule variants, each caught). Their five counterexamples are bench cases.
- The full RTL at `NUM_CHANENDS` = 8, frozen at the content of commit c95d6ed. Every bench run
  passes on the RTL, the synthesized netlist and the final netlist. Coverage is 100% of lines and
  branches with one unreachable case default excluded, and CI runs it. Mutants: 27 of 30 over all
  modules and 19 of 20 in control logic.
- Constraints for `func` and `shift`; sign-off's sdc, constrained, exceptions, corners and
  crossings checks pass on the routed tile.
- The flow from synthesis to GDS in `make`, with an ECO stage on the routed database, and
  `make signoff` and `make handoff`. One `make signoff` from a clean checkout ran to the end in
  3 h 24 min to the verdict. On its tile sign-off's placement, grid, macros, power, IR drop,
  equivalence, structure, routing, DRC (density aside), LVS, antenna, parasitics and gate-level
  checks pass, and hold is met at every corner.
- `make handoff` wrote and read back every hand-off view of the routed tile.
- The own checks on the routed tile pass: the four-state reset check, the scan shift simulation
  through all eight chains, hold cells at 1.08% of the standard-cell area, clock skew and insertion
  in every domain at both corners, and utilization at the floorplan of 53.00%. Each script fails on
  its bad input in `tests/cases`.

Open (each with its figure in `signoff/pending`):

- Setup at the slow corner: -2.20 ns on link_tx's pass-through FIFO read and -1.86 ns on
  core_clk. The clock-tree stage now removes the buffer chains of its setup repair (side run:
  routed core_clk -1.14 ns against -1.32, runs/cts_chains.rst). The flow's global-route estimate
  reads long nets low (runs/parasitics_correlation.rst), and sign-off's slow corner takes 12% more
  capacitance than the flow's extraction; neither is mended yet.
- Slew, capacitance and fanout over Liberty's limits (112 slew pins at the slow corner, worst an
  SRAM data input behind a hold delay cell on a 738 um net). The global-route stage now repairs
  them on its estimate (runs/route_electrical.rst: 1 slew miss left at global route against 22),
  not yet routed or judged by sign-off.
- Port skew of scan_clk in shift: 1.263 ns against 1.2, from the short cfg_clk tree.
- The sign-off `rtl` check: its failure came from synthesis naming link_tx's widened arrays by row.
  Synthesis now keeps the element names and the check passes on the synthesized netlist
  (runs/rtl_names.rst); no final netlist of that synthesis has been checked.
- DRC density rules are not switched on in `signoff/tsu_tile.toml`, because the flow draws no metal
  or active fill yet, so density is unchecked.
- The chain removal, the synthesis hook and the electrical repair at global route (commits after
  632bec4) have not yet been through a full run.
- The cell count is about 42% over the planned 31,000 at the smallest channel-end count
  (runs/cell_count.rst). Four mutants survive (runs/mutants.rst).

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
