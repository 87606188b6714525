# tsu_tile

tsu_tile is the thread scheduler and channel-end tile of a real-time I/O microcontroller in IHP
SG13G2. Eight hardware threads share one RV32I barrel pipeline at 115 MHz, with 16 KB of banked
local memory and two register-file SRAMs. Threads exchange packets through eight channel ends,
which reach other nodes through a priority packet link switch on a 100 MHz link clock (one byte
and five SEC-DED check bits per cycle in each direction, cut-through pass-through, local delivery).
Four 8-bit ports run on an external strobe clock, and a request/acknowledge register port loads
the route table, vectors and memory. The tile is laid out flat with nine SRAMs.

![Routed tile of the closing run](runs/routed.png)

Release 1.1 is **signed off**. `make signoff` on a clean clone in an empty build folder built every
stage to the GDS, with four ECO rounds on the routed database, and its sign-off run gave **SIGNOFF
PASS**, with `signoff/pending` empty (runs/rebuild_739ba40.rst, build 1). The clone started at
commit 739ba40 and was advanced to commit ce7ccc1 on the way, so the build is ce7ccc1's.
`signoff run signoff/tsu_tile.toml --release` on the same build also gave SIGNOFF PASS: 30 checks
passed, and frozen, rebuilt, levels and faults had nothing to judge (runs/release_1_1.rst). A
second build took the same global-route database through the detailed route and every ECO round
at 6 threads against 8, gave an identical database, and passed sign-off's slack and electrical
checks. The routed database met setup on sign-off's parasitics before any ECO round. The own checks
on the final views pass at both corners. `signoff` is the project's sign-off tool, and only SIGNOFF
PASS from it is a sign-off.

Release 1.0 (commit 4e88351) did not rebuild: a clean rebuild of it stopped in the third ECO round
(runs/rebuild_4e88351.rst).

A clean rebuild of release 1.1 (`make signoff` of commit c37cea3 in a fresh clone, not advanced)
did **not** pass: sign-off's `slack` check failed on one shift-mode hold endpoint at the fast corner
(-1.7 ps at `scan_in[5]`), and the project's clock report failed on `core_clk` (skew 0.667 ns, insertion
2.955 ns at `u_lmem_3`'s clock pin) and `link_clk` (insertion 2.702 ns). Release 1.1 as committed
therefore does not rebuild to a pass; its margins to the clock limits were a few tens of
picoseconds (runs/rebuild_c37cea3.rst). The ECO now keeps 0.04 ns of hold margin (commit 6d154a4);
no clean build of release 1.1 with that change has been run.

The RTL and flow on main are the release 1.2 work (doc/plan.rst, section Power and activity):
register clock gates, SRAM access gating, SRAM output registers that load 0 under `test_mode`, the
outline of release 1.1 kept, shared tie cells (SRAM pins included), register gates split into
clones at placement, and a clock tree built through the gates, with a skew trim that buffers slow
gates and delays early groups (runs/power_recovery.rst).

The clean build of **df7d906** gave **SIGNOFF PASS** (29 checks passed): **55.96 mW** against
release 1.1's 80.33 mW, setup +0.469 ns, hold +0.035 ns, but **1,023,483 um2** of standard cells,
23,483 um2 over the release 1.2 target. Its four-state reset check failed because Icarus could not
compile the RTL, since mended. The clean build of **e7d483c**, with tie sharing at the SRAM pins,
gate clones within 200 um and smaller gate buffers, measured **51.59 mW** and **994,122 um2**, under
both targets, but gave **SIGNOFF FAIL**: one net left open by the third ECO round (routing, LVS,
parasitics, and a -0.250 ns hold miss on it) and one clock pin at 193.28 ps of slew behind a trunk
leaf buffer. The flow on main now routes every ECO round that ran a repair; the clock pin behind
the trunk leaf is not mended, and no build of the head of main has been run. Release 1.2 is
therefore not signed off at its area target.

## Targets and measured results

Every figure comes from build 1 of commit ce7ccc1 (runs/rebuild_739ba40.rst): the sign-off report of
its `make signoff`, the release run on its build, and `make final-checks` on its final views. The
release 1.2 rows also name the other runs that their figures come from.

| Target | Bound | Measured | Run, commit |
| --- | --- | --- | --- |
| Instructions per 1000 core cycles, eight threads ready | at least 1000 | 1000 | sign-off `goals`, runs/release_1_1.rst, ce7ccc1 |
| Link receive, bytes per 1000 link cycles | at least 1000 | 1000 | the same |
| Link transmit, bytes per 1000 link cycles | at least 1000 | 1000 | the same |
| Pass-through latency, link cycles | at most 9 | 7 | the same |
| Setup, slow corner, func and shift | met | routed: func +0.145 ns (`u_chan_switch.io_rdata[7]`), shift +15.793 ns | sign-off `slack`, runs/release_1_1.rst, ce7ccc1 |
| Hold, every corner, both modes | met | routed: worst +0.028 ns (shift, fast corner, a scan path) | the same |
| Hold buffers and delay cells | under 8% of cell area | routed: 1.01% (678 cells, 11,039 um2) | `make hold-report` in `make final-checks`, runs/rebuild_739ba40.rst |
| Clock skew per domain, registers and SRAM clock pins | under 0.6 ns | routed, slow: core_clk 0.436, link_clk 0.418, port_clk 0.137, cfg_clk 0.011 ns; fast: at most 0.241 ns | `make clock-report` in `make final-checks`, runs/rebuild_739ba40.rst |
| Insertion delay | core and link under 2.7 ns, port under 3.5 ns | routed, slow: core_clk 2.622, link_clk 2.642, port_clk 1.509 ns | the same |
| Static IR drop per rail | under 3% | routed: VDD 0.12% (1.40 mV), VSS 0.15% (1.79 mV), fed over the TopMetal1 pins | sign-off `ir`, runs/release_1_1.rst |
| Power | reported | routed: 80.52 mW (typical corner, the workload run) | sign-off `power`, the same |
| Power, release 1.2 target | at most 72 mW | release 1.1: 80.52 mW (build 1), 80.33 mW (clean build of c37cea3); release 1.2: 55.96 mW in the clean build of df7d906 (SIGNOFF PASS), 51.59 mW in that of e7d483c (SIGNOFF FAIL) | sign-off `power`, runs/power_recovery.rst, df7d906 and e7d483c; runs/power_area_baseline.rst |
| Standard-cell area, release 1.2 target | at most 1,000,000 um2 (`cell_area_um2`) | release 1.1: 1,094,384 um2 (build 1), 1,094,858 um2 (clean build of c37cea3); release 1.2: 1,023,483 um2 in the signed-off build of df7d906 (23,483 um2 over, open), 994,122 um2 in the build of e7d483c, which is not signed off | the same |
| Die area | at most 3,557,100 um2 | 3,556,387 um2 (outline 2719.20 x 1307.88 um) | sign-off `goals`, the same |
| Cells (planned about 44,000 logic cells at NUM_CHANENDS = 8, as the specification corrected it at the first synthesis from about 31,000) | nearest with NUM_CHANENDS 8 to 24 | 44,058 logic cells (buffers and ties aside) at the flow's synthesis with NUM_CHANENDS = 8, within 0.2% of the corrected plan and about 42% over the first one | sign-off `size`, runs/release_1_1.rst; runs/cell_count.rst |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/protocol.rst`) and the design
  review table, each finding with its covering run and result.
- The Murphi models of the packet-buffer crossings and the east output (`make model`: three models
  and four bad-rule variants, each caught). Their five counterexamples are bench cases.
- The full RTL at `NUM_CHANENDS` = 8, frozen at the content of commit c95d6ed with one change since:
  a fault in `link_tx` that a new reset test found, fixed in commit ab8fd6d (runs/rtl_freeze.rst).
  All twelve bench runs pass on the RTL, the synthesized netlist and the final netlist. Coverage is
  100% of lines and branches with one unreachable case default excluded. Mutants: 29 of 30 over
  all modules and 19 of 20 in control logic. Mutant 17 is caught since the specification gives
  each domain's reset-release latency, and mutants 4 and 103 are proved equivalent to the RTL by
  the project's own k-induction proofs (runs/mutants.rst).
- Timing in `func` and `shift` at the slow, typical and fast corners, the electrical limits, the
  clock trees, constraints, crossings, DRC (density rules aside), LVS, antenna, routing and IR drop,
  all in one sign-off run on the tile from a clean checkout.
- The flow from synthesis to GDS in `make`, with four ECO rounds on the routed database, and
  `make signoff` and `make handoff`. Every incremental global route reads its overflow, and the ECO
  rounds move only the cells that they add or resize. The routed database meets setup on
  sign-off's parasitics before any ECO round (runs/rebuild_739ba40.rst).
- Two builds from one global-route database, at 8 and at 6 threads, routed to identical databases,
  and the detailed route repeats exactly at one thread count (doc/plan.rst, section
  Repeatability).
- `make handoff` writes and reads back every hand-off view: timed again from the hand-off netlist,
  SPEF and SDC, every mode and corner gives sign-off's worst setup and hold slack.
- The own checks on the routed tile: the four-state reset check, the scan shift simulation through
  all eight chains, the hold-cell share, the clock report at both corners, the outline and utilization at the
  floorplan (release 1.1's outline, at most 53%), the congested-route stop, the ECO legalization and
  antenna checks, and the tree stage's gate clone check. Each script fails on its bad input in
  `tests/cases` (all passed in the build of e7d483c).

Open, or not checked:

- Release 1.2 (doc/plan.rst, section Power and activity): the gated design is signed off only in
  the clean build of df7d906, whose area is 23,483 um2 over the target of 1,000,000 um2. The build
  of e7d483c met both targets but failed sign-off on one open net and one clock pin's slew
  (runs/power_recovery.rst). The open came from a skipped router in an ECO round whose repairs
  counted no change; main now routes such rounds, and reads a congestion report whose overflow is 0
  despite the router's GRT-0115 warning. That was run on one ECO round of that build's database,
  not in a full build. The pin `u_link_tx.ltx_start/CLK`, fed from a trunk leaf buffer over a long
  wire, is not mended. No `signoff run --release` of a gated build was run, so runs/release_1_2.rst
  does not exist.
- Area target after three attempts: the gated build of a6db8a6 (1,052,227 um2), then the tree
  through the gates and the clock-wire estimate (3db72b0, 1,013,781 um2; df7d906, 1,023,483 um2 with
  the gate buffers for slew), then the tie sharing at the SRAMs, the 200 um clone span and smaller
  gate buffers (e7d483c, 994,122 um2, not signed off). What limits it in a signed-off build is
  the scan flip-flops (536,435 um2, 52%), which cannot shrink, and the clock gates and buffers
  (132,485 um2 in df7d906).
- The I/O read register stage (design review PR-3) is not built. The I/O read is no longer the
  worst path: sign-off's worst setup path in both gated builds is `u_cfg_port.core_addr` to a
  thread's `pc_q`.
- Review rows PR-10 to PR-12 are open and listed (doc/design_review.rst). Mutants 18, 20 and 101
  survive the sign-off command's mutant check on the gated RTL; mutant 18 is caught by
  `make header-test` outside the locked bench (runs/mutants.rst). The proofs of release 1.1 no
  longer match the gated RTL.
- Icarus 13 evaluates a generate index compared in a port connection as unknown, so in the
  four-state reset check's RTL stage the enables of link_tx's header and table gates are unknown.
  That stage passes on its outputs; the netlist stage simulates the synthesized cells instead.
- The shift-mode hold from `scan_in[0]` read +0.001 ns at sign-off in the build of e7d483c, where
  the flow read +0.04 ns. The flow now repairs the scan inputs against 0.05 ns of earlier arrival
  (fd5aff4); its clean build stopped in the first ECO round on an antenna check that is now run in
  the last round only, so that budget is not shown in a finished build.
- Release 1.1 does not rebuild to a pass from its own commit (runs/rebuild_c37cea3.rst), and no
  clean build of release 1.1 with the hold margin of 6d154a4 was run.
- The sign-off command's mutant check still counts mutants 4 and 103 as survivors, because its
  own proof does not decide them. The project's proofs start from an all-zero state, and the one for 4 rests
  on cycle models of the clock gate and the route macro.
- DRC density rules are not switched on in `signoff/tsu_tile.toml`, because the block draws no
  metal or active fill; fill is the chip's (doc/integration.rst). The release run's DRC left out
  the kit's extra rules, as the sign-off command does for a release of over 10,000 cells; the
  clean run's own sign-off ran them.
- The cell count is about 42% over the first planned 31,000 at the smallest channel-end count.
  The specification corrected the plan to about 44,000 logic cells at the first synthesis
  (runs/cell_count.rst).

## Releases

Release 1.1 is the tile of build 1 of commit ce7ccc1, recorded by the commit that adds
runs/release_1_1.rst, which changes only records and documents against ce7ccc1. Delivered: the RTL
and testbench, the constraints of both modes, the flow scripts, and the hand-off views that `make
handoff` writes (GDS, netlist with scan, abstract LEF, pin order, Liberty at the slow and fast
corners, SPEF at each corner and SDC for each mode), with doc/integration.rst. Checked by: `make
signoff` from a clean checkout (SIGNOFF PASS), `signoff run --release` on its build (SIGNOFF
PASS), and a second build from the same global-route database at another thread count, which gave
an identical database and met sign-off's slack and electrical checks.

Release 1.0 was commit 4e88351, which recorded the closing run of commit 76b1d32
(runs/release_1_0.rst). A clean rebuild of release 1.0 stopped in the third ECO round
(runs/rebuild_4e88351.rst), so release 1.0 could not be rebuilt from its own committed flow.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, and rumur (Debian package `rumur`) for the protocol models.

| Command | What it does |
| --- | --- |
| `make` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make cts`, `make route`, `make eco`, `make finish` | clock trees, global and detailed routing, the four ECO rounds on the routed database, fill and the GDS |
| `make signoff` | every stage to the GDS, then `signoff run` on all checks with `--record`, the project's own checks on the final views, and the hand-off views |
| `make handoff` | GDS, netlist, abstract LEF, pin order, SPEF, Liberty per corner and SDC per mode in `build/handoff/` (doc/integration.rst) |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make mutants` | the testbench and its mutant check |
| `make coverage` | the testbench with its coverage and mutant checks, as CI runs it |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make checks` | the four-state reset, scan shift, hold-share and clock-tree scripts (`make final-checks` runs them on the final views) |
| `make route-cases` | bad inputs for the incremental-route, ECO legalization, ECO antenna and gate clone checks, each of which must stop its check (in `make final-checks`) |
| `make header-test` | a directed test of link_tx's pass-through header priority, outside the locked testbench, which must pass on the RTL and fail on mutant 18 |
| `make model` | the Murphi models of the crossings and the east output (outside CI) |
| `make ci` | what CI runs (`.ci/run` calls it) |

The test command is `make ci`. It runs the testbench with coverage and mutants, the header test, the flow through
placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan
check, and ends with a line `ci: N passed, N failed`.

## Documents

- `doc/plan.rst`: the specification, with the derivations of the main sizes and margins.
- `doc/interface.rst`: what the pins, the register port and software see.
- `doc/protocol.rst`: the packet-buffer crossings and their model-checked rules.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/integration.rst`: pins, clocks, port budgets, supplies, test protocol, hand-off views and
  the hold-cell split, for the chip team.
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something.
