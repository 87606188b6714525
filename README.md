# tsu_tile

tsu_tile is the thread scheduler and channel-end tile of a real-time I/O microcontroller in IHP
SG13G2. Eight hardware threads share one RV32I barrel pipeline at 115 MHz, with 16 KB of banked
local memory and two register-file SRAMs. Threads exchange packets through eight channel ends,
which reach other nodes through a priority packet link switch on a 100 MHz link clock (one byte
and five SEC-DED check bits per cycle in each direction, cut-through pass-through, local delivery).
Four 8-bit ports run on an external strobe clock, and a request/acknowledge register port loads
the route table, vectors and memory. The tile is laid out flat with nine SRAMs.

![Placed tile](runs/placed.png)

The design is **not signed off**. This is the trial-netlist milestone: the specification, the
model-checked crossing protocol, the full RTL, its testbench and the flow through placement.
Clock trees, routing, GDS and the full sign-off run have not been run yet.

## Targets and measured results

| Target | Bound | Measured | Run, commit |
| --- | --- | --- | --- |
| Instructions per 1000 core cycles, eight threads ready | at least 1000 | 1000 | bench `workload`, 30aafce |
| Link receive, bytes per 1000 link cycles | at least 1000 | 1000 | bench `workload`, 30aafce |
| Link transmit, bytes per 1000 link cycles | at least 1000 | 1000 | bench `workload`, 30aafce |
| Pass-through latency, link cycles | at most 9 | 7 | bench `workload`, 30aafce |
| Setup, slow corner, func and shift | met | after placement (estimated parasitics): core_clk -0.22 ns, link_clk +0.05 ns, port_clk +8.59 ns, cfg_clk +18.27 ns, shift +16.28 ns; milestone bound -0.43 ns (core) and -0.50 ns (link) | runs/place_9b4730a.rst, 9b4730a |
| Hold, slow and fast corners, both modes | met | not run (no clock tree yet) | |
| Hold buffers and delay cells | under 8% of cell area | not run | |
| Clock skew per domain | under 0.6 ns | not run | |
| Insertion delay | core and link under 2.7 ns, port under 3.5 ns | not run | |
| Static IR drop per rail | under 3% | not run | |
| Cells (planned about 31,000) | nearest with NUM_CHANENDS 8 to 24 | 44,101 standard cells at the flow's synthesis with NUM_CHANENDS = 8, about 42% over the plan | runs/place_9b4730a.rst, 9b4730a |

## What is closed and what is open

Closed at this milestone:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/protocol.rst`) and the design
  review table, with the second review's six cases settled and tested.
- The Murphi models of the packet-buffer crossings and the east output (`make model`: three models
  and four bad-rule variants, each caught). Their five counterexamples are bench cases.
- The full RTL at `NUM_CHANENDS` = 8. All twelve bench runs pass, and the workload run gives the
  four figures above. Mutants: 27 of 30 over all modules and 19 of 20 in control logic; coverage
  100% of lines and of branches, with one unreachable case default excluded (runs/coverage.rst).
- Constraints for `func` and `shift`, with every crossing bounded; sign-off's `crossings` check
  passes 12 of 12 on the placed database, and `signoff run --early` passes its checks.
- The flow through placement on a designed floorplan, with the power grid of the plan, eight scan
  chains with lock-up latches, and placed slow-corner timing within 5% of each period. A trial
  global route has no overflow.

Open:

- The cell count is about 42% over the planned 31,000 at the smallest channel-end count
  (runs/cell_count.rst).
- Routing, the GDS and the full sign-off run have not been run, so IR drop, DRC and LVS are
  unmeasured, and hold, skew and insertion delay have only a first estimate. A first clock tree on
  a scratch copy met skew and insertion in three of four domains at the slow corner (link_clk
  insertion 5 ps over) with 0.79% hold cells, and its global route did not converge with the
  trunk rule on (runs/cts_trial_86ca249.rst). Those stage scripts are not yet part of `make`.
- The RTL is not frozen.
- Four mutants survive (runs/mutants.rst).
- The own checks so far: the four-state reset check (`make reset-xcheck`) passes on the RTL, and
  the scan shift simulation (`make scan-sim`) passes on the placed netlist of commit 86ca249, with
  eight chains of 1,054 to 1,056 flops. The hold-share and clock-tree scripts wait for a clock tree.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, and rumur (Debian package `rumur`) for the protocol models.

| Command | What it does |
| --- | --- |
| `make` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make bench` | the testbench on the RTL through `signoff run --only lock,design,bench` |
| `make mutants` | the testbench and its mutant check |
| `make coverage` | the testbench with its coverage and mutant checks, as CI runs it |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make checks` | the four-state reset, scan shift, hold-share and clock-tree scripts |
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
