# tsu_tile

tsu_tile is the thread scheduler and channel-end tile of a real-time I/O microcontroller in IHP
SG13G2. Eight hardware threads share one RV32I barrel pipeline at 115 MHz, with 16 KB of banked
local memory and two register-file SRAMs. Threads exchange packets through eight channel ends,
which reach other nodes through a priority packet link switch on a 100 MHz link clock (one byte
and five SEC-DED check bits per cycle in each direction, cut-through pass-through, local delivery).
Four 8-bit ports run on an external strobe clock, and a request/acknowledge register port loads
the route table, vectors and memory. The tile is laid out flat with nine SRAMs.

![Routed tile](runs/routed.png)

The design is **not signed off**. This is the first full pass: the tile has been taken through the
clock trees, routing, an ECO and the final stage to a GDS, and the sign-off command has judged it
in both modes at every corner. The verdict is SIGNOFF FAIL, with every miss listed in
`signoff/pending`. That routed tile missed core_clk setup by 12.6 ns, because the pipeline's nets
went round the register files in the middle of the core band. The floorplan has been changed since
and has been judged at global route only. The RTL is frozen (runs/rtl_freeze.rst).

## Targets and measured results

Figures marked "routed" come from the routed tile of runs/route_b0fb57a.rst, judged by the
sign-off run of runs/signoff_first_pass.rst. That tile was built in a working folder from the
scripts of commits 9b4730a to 9bc1b15, not by one `make signoff` from a clean checkout.

| Target | Bound | Measured | Run, commit |
| --- | --- | --- | --- |
| Instructions per 1000 core cycles, eight threads ready | at least 1000 | 1000 | sign-off `goals`, runs/signoff_first_pass.rst |
| Link receive, bytes per 1000 link cycles | at least 1000 | 1000 | the same |
| Link transmit, bytes per 1000 link cycles | at least 1000 | 1000 | the same |
| Pass-through latency, link cycles | at most 9 | 7 | the same |
| Setup, slow corner, func and shift | met | routed: func -12.56 ns (core_clk, 2,097 endpoints), shift met; at global route after the floorplan change -0.84 ns | runs/signoff_first_pass.rst; runs/floorplan_regfile_west.rst, 9bc1b15 |
| Hold, slow and fast corners, both modes | met | routed: -0.024 ns at the fast corner in func (8 endpoints) and shift (10 endpoints), met at the slow corner | runs/signoff_first_pass.rst |
| Hold buffers and delay cells | under 8% of cell area | routed: 1.11% (722 cells, 11,790 um2) | `make hold-report`, runs/signoff_first_pass.rst |
| Clock skew per domain, registers and SRAM clock pins | under 0.6 ns | routed, slow: core_clk 0.788, link_clk 0.642, port_clk 0.064, cfg_clk 0.009 ns; 70 trunk nets were open | `make clock-report`, runs/signoff_first_pass.rst |
| Insertion delay | core and link under 2.7 ns, port under 3.5 ns | routed, slow: core_clk 2.902, link_clk 2.387, port_clk 1.437 ns | the same |
| Static IR drop per rail | under 3% | routed: 0.169% on VDD (2.02 mV), 0.112% on VSS, fed over the TopMetal1 pins | sign-off `ir`, runs/signoff_first_pass.rst |
| Cells (planned about 31,000) | nearest with NUM_CHANENDS 8 to 24 | 44,101 standard cells at the flow's synthesis with NUM_CHANENDS = 8, about 42% over the plan | runs/place_9b4730a.rst, 9b4730a |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/protocol.rst`) and the design
  review table, each finding with its covering run and result.
- The Murphi models of the packet-buffer crossings and the east output (`make model`: three models
  and four bad-rule variants, each caught). Their five counterexamples are bench cases.
- The full RTL at `NUM_CHANENDS` = 8, frozen at the content of commit c95d6ed. Every bench run
  passes on the RTL and on the synthesized netlist. Coverage is 100% of lines and branches with one
  unreachable case default excluded, and CI runs it. Mutants: 27 of 30 over all modules and 19 of
  20 in control logic.
- Constraints for `func` and `shift`; sign-off's sdc, constrained, exceptions, corners and
  crossings checks pass on the routed tile.
- The flow from synthesis to GDS in `make`, with an ECO stage on the routed database, and
  `make signoff` and `make handoff`. On the routed tile sign-off's placement, grid, macros, power,
  IR drop, equivalence and structure checks pass.
- `make handoff` wrote and read back every hand-off view of the routed tile.
- The own checks on the routed tile: the four-state reset check and the scan shift simulation
  through all eight chains pass, hold cells take 1.11% of the standard-cell area, and utilization
  at the floorplan is 53.00%. Each script fails on its bad input in `tests/cases`.

Open (each with its figure in `signoff/pending`):

- Setup on the routed tile, from the register-file placement. The new floorplan reached -0.84 ns
  (TNS -26 ns) at global route, against -5.09 ns (TNS -967 ns) before, and has not been routed.
- The double-width clock trunks were routed open on 70 nets (routing, LVS, parasitics and clock
  slew checks fail on them). The trunk rule now doubles spacing only, not yet routed.
- Clock skew on core_clk and link_clk and core_clk insertion, measured with those nets open.
- DRC: 52 Metal4 and 90 Metal5 minimum-area markers (M4.d, M5.d), as many as the routing check's
  errors on the double-width trunk nets. The deck's density rules are not switched on in
  `signoff/tsu_tile.toml`, because the flow draws no metal or active fill yet, so density is unchecked.
- Antenna: 8 nets after the ECO's reroute; the ECO stage now repairs them.
- Hold misses of 24 ps at the fast corner after the ECO.
- The sign-off `rtl` check finds 123 registers of link_tx's pass-through FIFO that differ from the
  RTL and 93 without a partner, cause not yet found.
- The bench's scan_out check fired during the shift-mode visit of `reset_port` on the final netlist;
  it now waits for scan_en low and has not been rerun on a final netlist.
- `make signoff` from a clean checkout has not yet reached the end: the run of commit 0de1357 was
  stopped at global route (runs/route_b0fb57a.rst).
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
