# tsu_tile

tsu_tile is the thread scheduler and channel-end tile of a real-time I/O microcontroller in IHP
SG13G2. Eight hardware threads share one RV32I barrel pipeline at 115 MHz, with 16 KB of banked
local memory and two register-file SRAMs. Threads exchange packets through eight channel ends,
which reach other nodes through a priority packet link switch on a 100 MHz link clock (one byte
and five SEC-DED check bits per cycle in each direction, cut-through pass-through, local delivery).
Four 8-bit ports run on an external strobe clock, and a request/acknowledge register port loads
the route table, vectors and memory. The tile is laid out flat with nine SRAMs.

![Routed tile of release 1.4](runs/routed_88606f2.png)

Release 1.4 mends one RTL bug: from 17 channel ends on, queued local packets and one open packet
per channel end could take every transmit slot, and a thread that had to send before anything was
read waited for ever. Queued local packets now hold at most 32 - `NUM_CHANENDS` transmit slots
from 17 channel ends on. The tile is laid out at 8 channel ends, where the mend changes no logic,
and was built anew. It is **signed off**: one uninterrupted `make signoff` of commit 88606f2 from a
clean clone gave **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels and faults had nothing
to judge, and record wrote the build's figures), with the project's final checks and the hand-off
checks passing, and `signoff run --release` on that build gave **SIGNOFF PASS** (30 checks passed).
The tile draws **49.63 mW** on the workload and has **986,999 um2** of standard cells
(runs/release_1_4.rst). `signoff` is the project's sign-off tool, and only SIGNOFF PASS from it is a
sign-off.

Release 1.3 (the clean build of f0288dd, runs/release_1_3.rst) mended three RTL bugs (a
`THREAD_PC` write to a running thread that was usually lost, queued local packets that held every
transmit slot from 16 channel ends on, and a local packet cut off by a long core reset that
`LINK_DROPS` did not count) and built the tile to the outline fixed at RTL freeze, one placement
site wider than release 1.2. It was signed off the same way.

Release 1.2 (the clean build of 16a43af, runs/release_1_2.rst) was signed off the same way.

Release 1.2 keeps release 1.1's function, pins, outline and timing targets. Most registers load
through integrated clock gates instead of recirculating muxes, each SRAM is enabled and clocked
only for a real access, the SRAM output registers load 0 under `test_mode`, tie cells are shared,
and the clock trees are built through the gates, with a skew trim that buffers slow gates and
delays early groups (doc/plan.rst, section Power and activity; runs/power_recovery.rst).

Release 1.1 (build 1 of commit ce7ccc1, runs/release_1_1.rst) was signed off the same way, but a
later clean build of its record commit c37cea3 did **not** pass: one shift-mode hold endpoint
(-1.7 ps at `scan_in[5]`), and `core_clk` and `link_clk` over their insertion targets in the
project's clock report (runs/rebuild_c37cea3.rst). Release 1.0 (commit 4e88351) did not rebuild
either: a clean rebuild stopped in the third ECO round (runs/rebuild_4e88351.rst).

## Targets and measured results

Release 1.4's figures come from the clean build of 88606f2 (runs/release_1_4.rst): the sign-off
report of its `make signoff`, and `make final-checks` on its final views. Release 1.3's come from
the clean build of f0288dd (runs/release_1_3.rst).

| Target | Bound | Release 1.3 (f0288dd) | Release 1.4 (88606f2) | Source |
| --- | --- | --- | --- | --- |
| Instructions per 1000 core cycles, eight threads ready | at least 1000 | 1000 | 1000 | sign-off `goals` |
| Link receive, bytes per 1000 link cycles | at least 1000 | 1000 | 1000 | the same |
| Link transmit, bytes per 1000 link cycles | at least 1000 | 1000 | 1000 | the same |
| Pass-through latency, link cycles | at most 9 | 7 | 7 | the same |
| Setup, slow corner, func and shift | met | func +0.334 ns (`u_chan_switch.allocated_slot[3]` to `io_rdata[12]`), shift +16.719 ns | func +0.314 ns (the same path), shift +16.703 ns | sign-off `slack` |
| Hold, every corner, both modes | met | +0.041 ns (func, fast corner), shift +0.045 ns | +0.043 ns (func, fast corner), shift +0.049 ns | the same |
| Hold buffers and delay cells | under 8% of cell area | 0.81% (492 cells, 8,014 um2) | 0.81% (493 cells, 8,031 um2) | `make hold-report` in `make final-checks` |
| Clock skew per domain, registers and SRAM clock pins | under 0.6 ns | slow: core_clk 0.404, link_clk 0.431, port_clk 0.324, cfg_clk 0.342 ns; fast: at most 0.247 ns | slow: core_clk 0.408, link_clk 0.428, port_clk 0.327, cfg_clk 0.334 ns; fast: at most 0.246 ns | `make clock-report` in `make final-checks` |
| Insertion delay | core and link under 2.7 ns, port under 3.5 ns | slow: core_clk 2.158, link_clk 2.121, port_clk 1.733 ns | slow: core_clk 2.142, link_clk 2.111, port_clk 1.767 ns | the same |
| Static IR drop per rail | under 3% | 0.15% (1.78 mV) | 0.15% (1.77 mV) | sign-off `ir`, fed over the TopMetal1 pins |
| Power (typical corner, the workload run) | at most 72 mW | 49.63 mW | **49.63 mW** | sign-off `power` |
| Standard-cell area (`cell_area_um2`) | at most 1,000,000 um2 | 987,037 um2 | **986,999 um2** | the same |
| Die area | at least 3,556,800 and at most 3,557,100 um2 (the outline of the RTL freeze) | 3,557,015 um2 (2719.68 x 1307.88 um) | 3,557,015 um2 (2719.68 x 1307.88 um) | sign-off `goals` |
| Cells (planned about 44,000 logic cells at NUM_CHANENDS = 8, as the specification corrected it at the first synthesis from about 31,000) | nearest with NUM_CHANENDS 8 to 24 | 33,719 logic cells | 33,719 logic cells, 23% under the corrected plan, since the clock gates replaced the recirculating muxes | sign-off `size`; runs/cell_count.rst |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/protocol.rst`) and the design
  review table, each finding with its covering run and result, apart from the open rows below.
- The Murphi models of the packet-buffer crossings and the east output (`make model`: three models
  and four bad-rule variants, each caught). Their five counterexamples are bench cases.
- The RTL at `NUM_CHANENDS` = 8 (runs/rtl_freeze.rst), with release 1.2's gating, release
  1.3's three mends and release 1.4's one: a `THREAD_PC` write to a running thread takes effect at
  its next fetch; above 8 channel ends, queued packets hold at most 16 receive slots and 16
  transmit slots, or 32 - `NUM_CHANENDS` transmit slots from 17 channel ends on, so that every
  channel end can always open a packet; and a local packet cut off by a core reset is counted in
  `LINK_DROPS` however long the reset lasts. Each mend has a run of `make bench-extra` that fails
  on the RTL before it and passes now (`pc_write`, `local_slots` at 16 and 24 channel ends and
  `reset_local` against release 1.2, runs/release_1_3.rst; `open_slots` at 24 channel ends and
  `local_slots` at 17 against release 1.3, runs/release_1_4.rst). The locked
  testbench passes unchanged on the RTL, the synthesized netlist and the final netlist. Coverage
  is 100% of lines and branches with one unreachable case default excluded. Mutants: 28 of 30 over
  all modules and 19 of 20 in control logic (runs/mutants.rst).
- Timing in `func` and `shift` at the slow, typical and fast corners, the electrical limits, the
  clock trees, constraints, crossings, DRC (density rules aside), LVS, antenna, routing and IR drop,
  all in one sign-off run on the tile from a clean checkout.
- The flow from synthesis to GDS in `make`, with four ECO rounds on the routed database, and
  `make signoff` and `make handoff`. Every incremental global route reads its overflow, every ECO
  round that ran a repair routes, and the ECO rounds move only the cells that they add or resize.
- Two builds from one global-route database, at 8 and at 6 threads, routed to identical databases,
  and the detailed route repeats exactly at one thread count (doc/plan.rst, section
  Repeatability).
- `make handoff` writes and reads back every hand-off view: timed again from the hand-off netlist,
  SPEF and SDC, every mode and corner gives sign-off's worst setup and hold slack.
- The own checks on the routed tile: the four-state reset check, the scan shift simulation through
  all eight chains, the hold-cell share, the clock report at both corners, the outline and
  utilization at the floorplan (the outline of the RTL freeze, at most 53%), the congested-route stop, the
  ECO legalization and antenna checks, and the tree stage's gate clone check. Each script fails on
  its bad input in `tests/cases` (all passed in the builds of 16a43af, f0288dd and 88606f2).

Open, or not checked:

- The bounds on queued packets are shared by all channel ends of a buffer (Interface of
  tsu_tile, section Channel ends): 16 receive slots, and 16 transmit slots or 32 - `NUM_CHANENDS`
  from 17 channel ends on. Above 8 channel ends, channel ends that are never read can fill a bound,
  and packets for the others are then dropped and counted in `CORE_DROPS` until one is read. No
  thread waits for a transmit slot for ever while `ltx_stop` lets packets leave east: open packets
  and queued local packets together hold at most 31 slots when a channel end with no open packet
  writes. The runs show it at 8, 16, 17 and 24 channel ends (`open_slots`, `local_slots`); the other
  settings are not simulated. Only the tile at 8 channel ends, where neither bound is reached, is
  laid out.
- The `pc_write` run's writes to a halted thread pass on the RTL of release 1.2 as well: a
  register-port write reaches a halted thread at least 33 core cycles after its last issue, so no
  run shows the in-flight case of a halted thread failing before the mend.
- A descriptor that has already entered the crossing when the core resets is cleared with the
  channel ends and not counted in `LINK_DROPS`, like a packet already in a channel end's FIFO.

- The I/O read register stage (design review PR-3) is not built. In releases 1.3 and 1.4 the I/O
  read is again the worst path at sign-off: `u_chan_switch.allocated_slot[3]` to
  `u_chan_switch.io_rdata[12]`, +0.314 ns at the slow corner in release 1.4 (runs/release_1_4.rst)
  and +0.334 ns in release 1.3. In release
  1.2, on the project's own STA with sign-off's slow-corner SPEF of 16a43af, it had +0.401 ns to
  `u_chan_switch.io_rdata` and +0.872 ns to `u_port_block.io_rdata` (runs/power_recovery.rst,
  section I/O read at sign-off).
- Review rows PR-10 to PR-12 are open and listed (doc/design_review.rst). The gates of PR-10 and
  PR-11 are now held to an accepted list by `make gate-enables`; the masking logic that makes them
  safe is not checked. PR-12 needs a bench run with random initial values, which the locked bench
  does not allow.
- Mutants 18, 20 and 101 survive the sign-off command's mutant check on the gated RTL, which runs
  only the locked testbench. Mutant 18 is caught by `make header-test` outside the locked bench,
  and 20 and 101 are proved equivalent to the RTL by `make mutant-proofs`, from an all-zero state
  on cycle models of the clock gate and the register-file macro that were not simulated against
  the kit's models (runs/mutants.rst). The proofs cover the functional mode only; read from the
  RTL and not run, a scan pattern could tell both mutants from the RTL. Mutant 4's proof of
  release 1.1 no longer elaborates on the gated RTL, and the sign-off command's own check now
  decides mutant 4.
- Icarus 13 evaluates a generate index compared in a port connection as unknown, so in the
  four-state reset check's RTL stage the enables of link_tx's header and table gates are unknown.
  That stage passes on its outputs; the netlist stage simulates the synthesized cells instead.
- The ECO path for an incremental route without the router's rerouting line (750a037) was not
  taken in the release 1.2, 1.3 or 1.4 builds; it was run only on one ECO round of e7d483c's
  database.
- An ECO round with nothing to mend keeps the routed database and does not start the router. The
  fourth round of the release 1.4 build took that path (runs/release_1_4.rst), as did that of the
  earlier, resumed release 1.3 build; in the release 1.3 build of f0288dd every round began with
  electrical violations and routed.
- No clean build of release 1.1 with the hold margin of 6d154a4 was run; release 1.2 supersedes it.
- DRC density rules are not switched on in `signoff/tsu_tile.toml`, because the block draws no
  metal or active fill; fill is the chip's (doc/integration.rst). The release run's DRC left out
  the kit's extra rules, as the sign-off command does for a release of over 10,000 cells; the
  clean build's own sign-off ran them.

## Releases

Release 1.4 is the tile of the clean build of commit 88606f2, recorded by the commit that adds
runs/release_1_4.rst, which changes only records and documents against 88606f2. Delivered: the
same set of views as release 1.3, rebuilt by `make handoff` from the release 1.4 build, with
doc/integration.rst updated to its clocks, port budgets, power and hold cells. Checked by: `make
signoff` from a clean clone in one piece (SIGNOFF PASS) and `signoff run --release` on its build
(SIGNOFF PASS). For the chip team, pins, outline, power pins, the test protocol and the scan
chains' lengths and end registers are those of release 1.3; the clock trees' latest slow-corner
arrivals differ by -0.016 to +0.034 ns. No ECO or metal-change script of release 1.3 became
unneeded: the build ran the same four ECO rounds, the fourth with nothing to mend.

Release 1.3 is the tile of the clean build of commit f0288dd, recorded by the commit that brings
runs/release_1_3.rst up to that build, which changes only records and documents against f0288dd.
Delivered: the same set of views as release 1.2, rebuilt by `make handoff` from the release 1.3
build, with doc/integration.rst updated to its outline, clocks, port budgets, power, scan chains
and hold cells. Checked by: `make signoff` from a clean clone in one piece (SIGNOFF PASS) and
`signoff run --release` on its build (SIGNOFF PASS). For the chip team, the outline is 0.48 um
wider than release 1.2's, so the right-edge `ltx_` pins sit 0.48 um further east; pin names, the
other pin positions, power pins and the test protocol are unchanged; the scan chains hold nine
more registers, and the clock trees' latest arrivals are 0.02 to 0.10 ns later.

Release 1.2 is the tile of the clean build of commit 16a43af, recorded by the commit that adds
runs/release_1_2.rst, which changes only records and documents against 16a43af; later commits add
only checks that `make signoff` does not run. Delivered: the same
set of views as release 1.1, rebuilt by `make handoff` from the release 1.2 build, with
doc/integration.rst updated to its clocks, port budgets, scan chains and hold cells. Checked by:
`make signoff` from a clean clone in one piece (SIGNOFF PASS) and `signoff run --release` on its
build (SIGNOFF PASS). For the chip team, pins, outline, power pins and the test protocol's pins are
unchanged; the clock trees are about 0.5 ns shorter, and every register clock gate is open in
`shift` and under `test_mode`.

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
| `make bench-extra` | the testbench's runs beyond sign-off's twelve (`pc_write`, `reset_local`, `local_slots`, `open_slots`), with the tile built by Verilator at 8 channel ends and `local_slots` and `open_slots` also at 16, 17 and 24 |
| `make mutants` | the testbench and its mutant check |
| `make coverage` | the testbench with its coverage and mutant checks, as CI runs it |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make checks` | the four-state reset, scan shift, hold-share and clock-tree scripts (`make final-checks` runs them on the final views) |
| `make gate-enables`, `make gate-enables-cases` | the start points of every clock gate's enable in func mode, on the synthesized netlist, against the accepted reset, other-clock and input-port gates (design review PR-10 and PR-11); the cases target runs its two bad inputs, each of which must fail the check |
| `make route-cases` | bad inputs for the incremental-route, ECO legalization, ECO antenna and gate clone checks, each of which must stop its check (in `make final-checks`) |
| `make header-test` | a directed test of link_tx's pass-through header priority, outside the locked testbench, which must pass on the RTL and fail on mutant 18 |
| `make mutant-proofs` | the k-induction proofs that mutants 20 and 101 are equivalent to the RTL, each of which must also reject a copy that changes behaviour |
| `make model` | the Murphi models of the crossings and the east output (outside CI) |
| `make ci` | what CI runs (`.ci/run` calls it) |

The test command is `make ci`. It runs the testbench with coverage and mutants, the extra bench runs, the header test, the mutant proofs, the flow through
placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan
check, and the gate enable check with its bad inputs, and ends with a line `ci: N passed, N failed`.

## Documents

- `doc/plan.rst`: the specification, with the derivations of the main sizes and margins.
- `doc/interface.rst`: what the pins, the register port and software see.
- `doc/protocol.rst`: the packet-buffer crossings and their model-checked rules.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/integration.rst`: pins, clocks, port budgets, supplies, test protocol, hand-off views and
  the hold-cell split, for the chip team.
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something.
