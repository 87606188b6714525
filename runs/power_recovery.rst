Power and area recovery
=======================

This record follows the release 1.2 work step by step, against the release 1.1 design of commit
c37cea3. Each step gives its area and, where a run has measured it, its power. Power is only
measured by sign-off's power check on a routed database, so steps without a routed build give the
clock gates' activity instead (``make gate-activity``: the workload run with a counter bound into
every ``clock_gate``, and the flip-flops behind each gate in the synthesized netlist).

Synthesis, step by step
-----------------------

Each unit's gating was first made alone on top of the plan's commit, then the three were merged
and the review's fix to the bank and register-file gates (PR-1) added. ``make synth`` in a clean
clone of each commit gave (standard-cell area is the synthesis report's chip area less the nine
SRAMs' 1,122,370.2 um2):

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Cells
     - Standard-cell area (um2)
     - Against release 1.1
     - Clock gates
   * - Release 1.1
     - c37cea3
     - 57,668
     - 818,517.6
     -
     - 21
   * - Core pipeline and SRAM wrappers alone
     - 208be1a
     - 56,625
     - 810,054.6
     - -8,463.0
     - 38
   * - Channel ends, ports, register port and timers alone
     - 4d315ab
     - 51,829
     - 773,468.7
     - -45,048.9
     - 103
   * - Link switch, FIFO words and route table alone
     - a760eb8
     - 49,367
     - 762,394.6
     - -56,123.0
     - 251
   * - All three, with the PR-1 fix
     - 2d9f8e0
     - 42,307
     - 709,327.4
     - -109,190.2
     - 350

The recirculating multiplexers show in the cell counts: between c37cea3 and 2d9f8e0 the
``sg13g2_o21ai_1`` cells fell from 6,048 to 3,077, ``sg13g2_a21oi_1`` from 4,040 to 3,225,
``sg13g2_nand2_1`` from 7,847 to 4,297 and ``sg13g2_mux2_1`` from 801 to 457, while the flip-flops
stayed at 8,433 (8,436 with the three new output-register enables). The synthesis buffers
(``sg13g2_buf_1``, 12,773 and 8,279) are removed at the floorplan in both and are not in these
areas' final counterparts.

Clock gate activity
-------------------

``scripts/gate_activity.py`` on the merged RTL (2d9f8e0) with its synthesized netlist: 351 gates
in the RTL, 337 of them in front of registers (the other 14 are the 13 SRAM gates and the packet
buffer's port A output gate, whose enable is constant low and which synthesis removes). The
workload run lasts 33,529 ``core_clk`` and 29,156 ``link_clk`` edges. 5,782 of the 8,436
flip-flops (68.5%) are behind a gate, and those receive 1.9% of their clock's edges, weighted by
flip-flops::

  unit                          gates  flops  edges passed
  u_link_tx                       209   2516    0.9%
  u_chan_switch (channel ends)     40   1216    0.0%
  u_core_pipe                      22    584    7.7%
  u_port_block                     24    492    5.6%
  u_event_unit                      8    256    0.0%
  u_cfg_port                        6    228    5.4%
  u_link_rx                        11    170    0.8%
  u_tx_desc_fifo                    4     72    0.0%
  u_rx_desc_fifo                    4     64    0.0%
  u_tx_buffer                       2     64    1.6%
  u_chan_switch                     4     48    0.3%
  u_rx_buffer                       1     32    1.6%
  u_rx_free_fifo                    1     20    0.1%
  u_tx_return_fifo                  1     20    0.2%

Release 1.1 had 21 gates with 264 flip-flops behind them (3.1%), the eight context gates, which
passed 4.1% of the edges.

Groups that stay ungated although their unit was gated: the channel ends' open-packet registers
(232 bits) and slot-queue entries, whose enables were high in 95 to 100% of the cycles of the
workload, chanends and ports_cfg runs; ``port_block``'s port-side pin registers (204 bits), whose
exact load condition includes a core-domain register held across the crossing; the pipeline stage
registers (407 bits), which load in every cycle, while the register-file read gate, which opens
on a valid instruction in ID, passed only 32.0% of the workload's edges; and groups under eight
bits.

Trial build of 2d9f8e0
----------------------

``make signoff`` in a clean clone of commit 2d9f8e0 with an empty build folder, started at 11:58 on
2026-12-22 beside the baseline build of c37cea3 (runs/rebuild_c37cea3.rst), at niceness 5. It had
finished the detailed route and was in its first ECO round when this record was written, and it
ends with the working session, so it has no sign-off power figure. Figures from its stage logs (standard-cell area is the design area less
the SRAMs' 1,122,370.2 um2):

.. list-table::
   :header-rows: 1

   * - Stage
     - 2d9f8e0 area (um2)
     - c37cea3 area (um2)
     - 2d9f8e0 setup / hold (ns)
     - c37cea3 setup / hold (ns)
   * - Placement
     - 902,523
     - 997,842
     - +0.01
     - +0.01
   * - Clock trees
     - 1,041,528
     - 1,081,159
     - -1.58 / -0.78 after the tree, -0.26 / +0.04 after repair
     - +0.04 / +0.04
   * - Global route
     - 1,055,950
     - 1,093,438
     - +0.09 / +0.05
     - -0.04 / +0.04
   * - Detailed route, extracted (slow setup, fast hold)
     - 1,056,043
     - 1,093,557
     - core_clk +0.07, link_clk -0.18 (total -0.32) / core_clk +0.02, link_clk -0.02 (total -0.06)
     - core_clk +0.14, link_clk +0.35 / core_clk +0.02, link_clk +0.08

The gating saves 95,300 um2 at placement, but the clock-tree stage gives 139,000 um2 back against
83,300 um2 in the baseline, and the trees miss their targets on the stage's own estimate. The late gated registers showed
as -1.58 ns of setup and -0.78 ns of hold straight after the tree; repair left -0.26 ns, which global
route's repair then closed to +0.09 ns at the cost of more cells::

  register clock gates: 64 tapped higher, 273 left where the tree put them
  core_clk: 4540 registers, mean clock arrival 2.757 ns, latest 2.895 ns
  link_clk: 3301 registers, mean clock arrival 3.188 ns, latest 3.698 ns
  port_clk: 485 registers, mean clock arrival 1.789 ns, latest 1.880 ns
  tree estimate core_clk: latest 3.223 ns (target 2.6), skew 0.673 ns (target 0.5) MISS
  tree estimate link_clk: latest 3.698 ns (target 2.6), skew 1.000 ns (target 0.5) MISS
  tree estimate port_clk: latest 1.880 ns (target 3.4), skew 0.172 ns (target 0.5) within

Release 1.1 signed off at 2.622 ns (core_clk) and 2.642 ns (link_clk). Not only the gated
registers are late: the link_clk mean arrival is 3.188 ns, so the whole tree is deeper, with a
first tree to the 209 link_tx gates' clock pins and a second level below each gate. Tapping a gate
higher only moves it towards that mean, and the mean itself is past the limit. The gated design as
built therefore does not meet the insertion and skew targets, and this trial does not judge power.

The routed worst link_clk setup path shows the cost of that skew: from ``u_link_tx.read_row[8]``
to ``u_link_tx.pass_head[6]`` the launch clock arrives at 3.21 ns and the capture clock at 2.71
ns, so 0.50 ns of skew works against a path with -0.18 ns of slack. The routed database went on
into the ECO rounds, which had not finished when this record was written.

What the next attempt has to change, from these figures: fewer and larger link_tx groups (the 209
gates hold 2,516 flops, about 12 each), so that the tree has fewer gate sinks; each gate placed at
its registers' centre before the tree is built; and the tree built through the gates as one
balanced tree per domain rather than as a tree to the gates with subtrees below them. None of
these has been run yet.

Shift constraints, outline, shared ties and gate clones (78dec12)
-----------------------------------------------------------------

CI's shift-mode report at placement had found 564 unconstrained endpoints on the gated RTL. Read on
the floorplan database, they were of two kinds. The SRAM output registers' data pins had no arrival
in shift, because every macro's clock is held off under ``test_mode``. And the register port's
held-request registers carried no clock at all in shift: ``cfg_req`` is held low by case analysis,
so the gate's enable is a constant 0, and the timer then stops the gate's output although its test
input is high. The second kind is not flagged by ``check_setup``, so the placement checks now also
fail on any register clock pin that carries no clock (``tests/cases/place_stopped_gate.sdc`` makes
them fail). The output registers now load the read data ANDed with ``test_mode`` low, and the
held-request gate takes the test enable into its enable. On the floorplan database of 78dec12
both modes then had no stopped clock pin and no unconstrained data pin, and the placement reports
of both modes passed.

The floorplan had sized the core from the synthesized area, so the gated RTL had come out on a
smaller die (2666.40 x 1281.42 um). The flow now keeps release 1.1's outline (die 2719.20 x
1307.88 um), which puts the gated RTL at 50.89% utilization at the floorplan.

Placement of 78dec12, in the working tree of the branch (the commit's own clean build follows):

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Synthesis
     - 42,852 cells with buffers, 642,891 um2 without them (release 1.1: 716,164 um2)
   * - Shared tie cells (20 um bins, first run)
     - 3,529 of 6,288 tie-high cells removed
   * - Shared tie cells (40 um bins, kept)
     - 4,870 of 6,288 tie-high cells removed, about 35,400 um2; the 1,445 tie-low cells all drive SRAM
       pins and keep their own
   * - Gate clones
     - 307 of the register gates split, 535 clones added (16,500 um2), 885 gates in all
   * - After placement
     - setup +0.03 ns, 891,263 um2 (release 1.1's clean build: 998,076 um2)

Tree attempts
-------------

Each was run from the placed database above with ``make cts`` and judged on the tree stage's own
estimate (latest register and skew at the slow corner, against 2.6 ns and 0.5 ns).

.. list-table::
   :header-rows: 1

   * - Attempt
     - core_clk latest / skew (ns)
     - link_clk latest / skew (ns)
   * - First trial of 2d9f8e0 (no clones, taps)
     - 3.223 / 0.673
     - 3.698 / 1.000
   * - 1. Clones, the stock tree, taps (kept in 78dec12)
     - 3.056 / 0.372
     - 3.568 / 0.873
   * - 2. Clones, the gates hung on the register tree after it is built
     - did not finish
     - did not finish
   * - 3. Clones standing in as flip-flops while the tree is built, taps
     - 3.245 / 1.574
     - 4.103 / 2.384
   * - Clean build of 6d154a4 (attempt 1's scripts)
     - 3.228 / 0.526
     - 3.569 / 0.866
   * - 4. As attempt 1, tree buffers 500 um apart instead of 200 um
     - 2.756 / 0.376
     - 3.235 / 0.844

The tree builder counts a clock gate as a macro, builds one tree to all of them from the clock mux,
and then delays the register tree to match (251 delay buffers in attempt 1). That gate tree had 9 to
10 buffer levels against 7 to 8 for the registers, with an average sink wire of 1,876 um on
``core_clk``. Attempt 2 took the gates off the roots before the tree and hung each on the net above
its nearest leaf buffer afterwards. On ``link_clk``, where most registers are gated, the register
tree's nets had room for fewer gates than there were, and the stage stopped. Attempt 3 let the tree
see each gate as a flip-flop at its place, then gave the gate that flip-flop's leaf net. A gate on a
leaf net adds its own delay to its registers (about 0.3 ns at the slow corner with eight loads, from
Liberty), and the taps then lifted 346 of the 872 gates, which spread the arrivals further. A fourth
run, with the tree built only from the clock muxes and the gates clustered like registers, was
stopped in its tree stage when its script was changed, and its log showed 9 to 10 levels on the
gate tree again. The stock tree with clones came closest, so 78dec12 keeps it. No attempt meets the targets, so the
gated design misses the insertion limit of 2.7 ns on both large domains.

Attempt 4 halved the tree's depth (5 levels on ``core_clock_regs`` against 10 to 11) and took
0.47 ns off ``core_clk``'s latest register, but left ``link_clk``'s skew where it was. Its setup
after the tree stage's repair was worse than attempt 1's in the clean build (-1.21 ns against
-0.71 ns, TNS -7.05 against -3.16 ns), because the skew between gated and ungated registers is what
the paths see. So 6d154a4 keeps 200 um. In every attempt the taps could lift only a tenth of the
gates (82 to 119 of 872), because the net above a gate is usually already at the fanout limit. On
``link_clk``, where 489 gates stand beside 434 ungated registers, the gated half stays late.

Clean build of 6d154a4
----------------------

``make signoff`` in a fresh clone of commit 6d154a4 with an empty build folder, started at 23:17 on
2026-12-22. Placement gave +0.03 ns, and the tree stage's estimate is in the table above. After the
tree stage's repair, setup was -0.71 ns (TNS -3.16 ns) and hold -0.02 ns, with 1,081,112 um2 of
standard cells. The global route then needed all 50 of its extra iterations and began to drop the
clock nets' spacing rule to relieve congestion. At 00:39 it was still in its global route, past
140 extra iterations, and this record was written then; the build ends with the working session,
so it has no routed database, no sign-off run and no power figure. The trial build of 2d9f8e0 had
routed globally without extra iterations on the smaller outline and without clones or shared ties,
so one of those three changes is the likely cause, but the congestion map was not drawn and the
cause is not known. The placed picture of this build (``placed_6d154a4.png``, supply straps hidden)
shows the logic packed in the middle of the larger core at the placer's target density, with wide
empty bands along the west and east edges and full channels between the local-memory banks, which
points at the fixed density (0.62) on an outline about 4% larger than 53% utilization would give.

A trial global route of this build's placed database (``make route-trial``'s script, run on a copy
at 00:41) says otherwise: before the tree it routes with no overflow at 29.5% usage, against 39.3%
for the global route of the clean build of c37cea3 after its tree::

  Metal2          215817        104642           48.49%             0 /  0 /  0
  Metal3          377331        171545           45.46%             0 /  0 /  0
  Total          1745878        515530           29.53%             0 /  0 /  0

So the congestion comes with the tree stage. That stage took the standard cells from 891,263 um2
to 1,081,112 um2 (+189,800 um2, against +82,700 um2 in the build of c37cea3), because its timing
repair answered the setup misses that the late gated registers cause (-2.19 ns straight after the
tree, -0.71 ns after repair). The tree's skew is therefore the first thing to mend, ahead of the
density.

.. image:: placed_6d154a4.png

Tree through the gates (82ff0b9)
--------------------------------

The clock path of the latest register in the tree stage of the clean build of 6d154a4 showed where the
time went: 0.73 ns from the clock port to the clock mux's output, four delay buffers that the tree
builder's latency balancing put on the trunk (0.40 ns), ten trunk and leaf levels, the gate, and then
a root and a leaf buffer that the builder gave every gated net of its own (0.24 ns), although no gated
net has more than eight registers. The stage's log lists 868 clock nets, each gated net with a path
depth of two. The tree builder builds no tree on a net that is listed with
``cts::set_skip_clock_nets`` and still walks through it, so each gate stays a sink of the tree above
it (read in the builder's public source, ``TritonCTS::initOneClockTree``; trial e3's log warns
CTS-0044 once for each of the 872 listed nets). Trial trees were then run on that build's placed database, with the
tree stage's script changed by variables, and judged on the stage's own estimate (slow corner):

.. list-table::
   :header-rows: 1

   * - Trial
     - core_clk latest / skew (ns)
     - link_clk latest / skew (ns)
   * - e1: 169 of the 872 gated nets without a tree (names with brackets did not match), buffer at
       each clock port, trunk buffers 200 um apart
     - 3.152 / 0.518
     - 3.425 / 0.712
   * - e2: as e1, 500 um apart
     - 2.722 / 0.533
     - 3.092 / 0.780
   * - e3: every gated net without a tree, port buffers, 200 um
     - 2.927 / 0.751
     - 3.251 / 1.118
   * - e4: as e3, 500 um
     - 2.557 / 0.638
     - 2.966 / 1.190
   * - e5: as e4, gates also split where their registers spread over 60 um (on the placed database)
     - 2.439 / 0.483
     - 2.524 / 0.700
   * - e6: as e5, the builder's gate clusters at 8 sinks and 60 um
     - 2.359 / 0.495
     - 2.561 / 0.814

In e4 the latest ``link_clk`` register sat behind a gate whose eight registers lay 0.23 pF of wire
apart: the gate (``sg13g2_slgcp_1``, the one drive strength) took 1.15 ns, against about 0.3 ns for a
compact group. So the placement's gate clones now split a group by spread as well as by count. e5's
setup right after the tree was -3.18 ns, because the new clones' test and enable pins hung on the
fanout buffers that placement had built for fewer loads (49 loads on one ``sg13g2_buf_1``); in the
flow the clones come before placement's electrical repair, so two placements were run with the
scripts of 82ff0b9 (no port buffers), at two spreads, each through the tree stage with its repair:

.. list-table::
   :header-rows: 1

   * - Spread limit
     - Clones added
     - Tree estimate, core / link latest and skew (ns)
     - After the stage's repair: setup / hold (ns)
     - Standard cells after the stage (um2)
   * - 60 um
     - 2,516
     - 2.748 / 0.738, 2.665 / 0.799
     - +0.01 / +0.04
     - 1,036,411
   * - 120 um
     - 1,513
     - 2.549 / 0.628, 2.739 / 0.918
     - +0.02 / +0.03
     - 990,329

Standard-cell area here is the stage's design area less the SRAMs' 1,122,361 um2. 120 um is kept,
for its smaller area. Setup after the tree stage is now met, where the clean build of 6d154a4 left
-0.71 ns, and the stage adds about 65,000 um2 instead of 189,800 um2.

The skew still missed, from two tails: groups on short branches of the tree came early, and gates
whose registers spread over more wire came late. The stage now ends with a skew trim
(``flow/cts_skew_trim.tcl``): a gate whose own stage takes over 0.45 ns gets a buffer after it, and
then every group that starts more than 0.45 ns before the latest group left gets a buffer ahead of
its driver, in up to three rounds. Run on the 120 um trial's repaired database, and then inside that
trial's tree stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers added
     - core_clk registers (ns)
     - link_clk registers (ns)
   * - On the repaired database
     - 2 after gates, 1,623 ahead of early groups
     - 2.040 to 2.490
     - 2.110 to 2.597
   * - Inside the tree stage (before repair)
     - 2 after gates, 1,941 ahead of early groups
     - 2.099 to 2.549
     - 2.123 to 2.641

With the trim inside the stage, the tree estimate read 2.549 ns and 0.450 ns on ``core_clk`` (within
2.6 and 0.5) and 2.641 ns and 0.517 ns on ``link_clk`` (over both by less than 0.05 ns, inside the
limits of 2.7 and 0.6), and after repair setup was +0.05 ns and hold +0.03 ns with 1,007,255 um2 of
standard cells. The late end is now set by gates whose own stage takes 0.35 to 0.39 ns, on branches
of the tree above them that come late; the trim does not move those. Port buffers were tried in e1
to e6 only; the core clock mux's output came 0.03 ns earlier with them (0.70 ns in e5 against 0.73 ns
in the clean build of 6d154a4), so 82ff0b9 does not have them.

Clean build of 82ff0b9: global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of 82ff0b9, started at 02:47 on 2026-12-23, placed and built the tree
as the 120 um trial did (the same design area after each stage), then stopped in its global route:
the router used all 50 extra iterations, and the incremental route after the electrical repair kept
an overflow of 2. A trial of the same tree database (the 120 um trial's, at 7 threads) showed why:
the route converged after 42 extra iterations at 36.5% usage, but setup on the routed estimate was
-10.57 ns, because the router had detoured nets around a congested patch (net ``_27279_``, whose
pins span 460 um of half-perimeter, got 6.3 mm of route guides and 0.67 pF). The congestion report
of the clean build placed 84 of its 109 overflowing cells at x 700 to 800 um and y 100 to 500 um,
beside the lower-left local-memory bank, on nets of ``link_tx``'s pass-through storage and its gate
enables. The placed picture shows the logic packed in the middle of the core at the placer's
density of 0.62 with wide empty areas at the edges, since the gated design has less cell area than
release 1.1 in the same outline. Commit a6db8a6 places at a density of 0.52.

Clock wire estimate
~~~~~~~~~~~~~~~~~~~

At a density of 0.52 the tree stage's estimate got worse (``link_clk`` latest 3.005 ns, skew 0.849
ns, 3,969 trim buffers), but the routed extraction of the same build read the latest ``link_clk``
register at 2.397 ns and the latest ``core_clk`` register at 2.181 ns. The platform's estimate gives
every clock wire 2.49 ohm/um, while the clock nets are routed on Metal4 and Metal5 (0.63 and 0.68
ohm/um), and the tree builder, the skew trim and the stage's report all used that estimate. Commit
3db72b0 gives clock wires the two layers' resistance and capacitance at each corner. The tree stage
on a6db8a6's placed database, without repair, then read (trial g1):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - core_clk latest / skew (ns)
     - link_clk latest / skew (ns)
     - Trim buffers
   * - a6db8a6 (clean build)
     - 2.664 / 0.492
     - 3.005 / 0.849
     - 3,969
   * - with the clock wire estimate of 3db72b0 (trial g1)
     - 2.258 / 0.396
     - 2.245 / 0.450
     - 454

Commit 3db72b0 also counts the SRAM clock pins in the skew trim (in the clean build of a6db8a6 the
route table's clock pin alone took ``link_clk``'s routed skew from 0.587 ns over its registers to
0.672 ns), and keeps each scan lock-up latch on the clone of the gate that clocks the register before
it: in a6db8a6 three latches had landed on other clones of the same gate, which the floorplan
check fails. A placement with that change passed ``make check-floorplan``.

Clean build of 3db72b0
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of 3db72b0 (the clock wire estimate, SRAM pins in the trim and the
lock-up latches kept with their registers), started at 04:34 on 2026-12-23 and neither advanced nor
restarted, ended at 06:18 with **SIGNOFF FAIL** on the same two checks as a6db8a6: ``crossings``
(the four pointer bits, listed from d1c64f3 on) and ``clocks`` (typical-corner slew 252.58 ps,
1,544 of 8,454 pins over 150 ps; the gate buffering of 5934ff3 is not in this commit). The other 27
checks passed: setup +0.186 ns (``u_chan_switch.close_valid`` to ``u_chan_switch.io_rdata[2]``),
hold +0.018 ns, IR drop 0.114%.

.. list-table::
   :header-rows: 1

   * - Figure
     - a6db8a6
     - 3db72b0
   * - tree stage estimate, core_clk latest / skew (ns)
     - 2.664 / 0.492
     - 2.315 / 0.433
   * - tree stage estimate, link_clk latest / skew (ns)
     - 3.005 / 0.849
     - 2.252 / 0.450
   * - trim buffers
     - 3,969
     - 520
   * - routed, slow: core_clk min to max (skew), ns
     - 1.883 to 2.182 (0.298)
     - 1.768 to 2.139 (0.371)
   * - routed, slow: link_clk min to max (skew), ns
     - 1.808 to 2.395 (0.587)
     - 1.705 to 2.169 (0.464)
   * - clock tree buffers in the final database
     - 5,196
     - 1,745
   * - ``power_mw``
     - 65.350
     - 56.018
   * - clock power (mW)
     - 42.589
     - 33.284
   * - ``cell_area_um2``
     - 1,052,227
     - 1,013,781
   * - clock buffer area (um2)
     - 91,700
     - 60,229
   * - hold cells (um2)
     - 16,576
     - 9,357

The project's checks on its final views: the clock report passed at both corners, the scan shift
simulation, the hold-cell share (0.92%) and the floorplan check passed (the lock-up latches now sit
on their registers' clones), and the four-state reset check failed at its RTL stage as in a6db8a6.
Power is 56.0 mW against the target of 72 mW; the area is 13,781 um2 over 1,000,000 um2, with 2,001
clock gates (61,720 um2) and 60,229 um2 of clock buffers.

Clean build of df7d906
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of df7d906 (3db72b0 with the crossing list of d1c64f3 and the gate
buffering of 5934ff3), started at 06:53 and neither advanced nor restarted, gave **SIGNOFF PASS**
at 08:43: 29 checks passed, and frozen, rebuilt, levels, faults and record had nothing to judge.
This is the first signed-off build of the gated design. ``crossings`` passed 12 of 12, and
``clocks`` passed with a worst clock-pin slew of 132.04 ps at the typical corner. Setup was
+0.469 ns (``u_cfg_port.core_addr[0]`` to a thread's ``pc_q[2]``), hold +0.035 ns, IR drop
0.114%. Its synthesis, floorplan and placement were identical to those of 3db72b0 (doc/plan.rst,
section Repeatability).

``make signoff`` still ended with an error, from the project's four-state reset check, whose RTL
stage Icarus could not compile (mended in 0d55b83). The clock report passed at both corners:
``core_clk`` 1.696 to 2.083 ns (skew 0.387 ns) and ``link_clk`` 1.662 to 2.169 ns (0.507 ns) at the
slow corner. The hold cells were 0.90% of the cell area, and the scan, floorplan and hand-off checks
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3db72b0
     - df7d906
   * - ``power_mw``
     - 56.018
     - 55.963
   * - clock power (mW)
     - 33.284
     - 33.227
   * - ``cell_area_um2``
     - 1,013,781
     - 1,023,483
   * - clock buffers (cells, um2)
     - 1,751, 60,229
     - 2,162, 70,765
   * - typical-corner clock slew (ps)
     - 252.58
     - 132.04

The gate buffers cost 10,536 um2 of clock buffers and no measurable power. Area is 23,483 um2 over
the target.

Area at the tie cells, the gate clones and the gate buffers (0d55b83)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean build of 3db72b0 was 13,781 um2 over the area target, and the gate buffering of 5934ff3
adds about 11,000 um2 more (469 ``sg13g2_buf_8``). Its final database showed three places where
cells served little:

* 1,656 tie cells each held a single unused SRAM input (the test interface and the masks held open),
  12,022 um2, because the tie sharing left SRAM pins alone. 167 other tie cells held one register
  reset pin each, at the edges of the sharing's 40 um bins.
* Of the 2,001 register gates, 481 drove one register and 781 drove two. The clone split halves a
  group until its registers lie within 120 um, and a register gate (30.8 um2) costs more than the
  buffer (14.5 or 23.6 um2) that the skew trim now puts after a slow gate.
* Every gate buffer was an ``sg13g2_buf_8``.

Commit 0d55b83 shares SRAM tie cells by the pin's position, in bins of their own, widens the bins to
80 um, splits gate groups at 200 um, and starts each gate buffer at ``sg13g2_buf_4``, taking
``sg13g2_buf_8`` where the registers are still late or over 0.2 ns of slew. Counted on 3db72b0's
placed registers with the clone split's own grouping, 120, 160 and 200 um give 1,985, 1,600 and
1,375 gates. Trial placements and tree stages at 4 threads (standard cells are the design area less
the SRAMs' 1,122,370 um2):

.. list-table::
   :header-rows: 1

   * - Run
     - Tie cells
     - Gate clones added
     - Gate buffers (buf_4 / buf_8)
     - Standard cells placed / after the tree stage (um2)
     - Tree estimate core / link latest and skew (ns)
     - Setup / hold after the stage (ns)
   * - clean build of df7d906 (120 um, every buffer ``buf_8``)
     - 2,928
     - 1,651
     - 0 / 469
     - 932,526 / 1,011,374
     - 2.306 / 0.448, 2.242 / 0.450
     - +0.11 / +0.05
   * - trial at 160 um
     - 1,189
     - 1,432
     - 674 / 32
     - 913,377 / 986,909
     - 2.286 / 0.421, 2.219 / 0.454
     - +0.09 / +0.04
   * - trial at 200 um
     - 1,189
     - 1,197
     - 800 / 40
     - 905,792 / 979,339
     - 2.310 / 0.428, 2.317 / 0.470
     - +0.10 / +0.04

The 160 um trial first stopped in its skew trim with EST-0104 (inconsistent parasitics state), on a
cell resize between two reads of arrivals; commit df7a038 resizes at the end of each round, and the
figures above are from the trial run again with it. 200 um is kept. Its tree estimate stays within
the stage's targets of 2.6 ns and 0.5 ns, and the trim delays 320 early groups against 462. The clean
build of dd30361, at 8 threads and with df7a038's trim, gave the 200 um trial's tree stage again (the
same trim counts and estimate, a design area of 2,101,711 um2 against 2,101,709 um2).

Clean build of dd30361: the fourth ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of dd30361 (0d55b83's area changes, the flow items of
7455ceb and the trim fix of df7a038), started at 07:30, met setup and hold through the third ECO
round (+0.28 ns and +0.04 ns before the fourth), and stopped in the fourth at 08:28. That round
found three electrical misses on the flow's limits that its repairs did not change, so it kept the
routed database and skipped the router, the new path of 7455ceb, whose ``return`` at the script's
top level is an error in openroad. Commit f44f0ab ends such rounds with ``exit 0``, as the earlier
path for a round with no violation now does too; that path had not been taken in any build.

One of the three misses would also have failed sign-off: ``u_core_pipe.u_lmem_1.read_pending``
drives the enables of its SRAM output gate's eight clones and one register's scan input, a
fanout of 9 against 8. It was there from placement on, and ``repair_design`` reported it in every
stage without inserting a buffer. Placement now moves the loads farthest from such a driver behind
as few buffers as bring it to the limit, and marks them so that the resizer leaves them
(``flow/place_fanout_split.tcl``). On the placed database of this build, the split put two of the
nine loads behind one buffer and left no fanout miss outside the clock nets. The other two misses
were slews of 1.14 and 1.15 ns against the flow's own 1 ns bound, under the limits that sign-off
applies.

The clean build of f44f0ab stopped in its placement check, on the supply pins of the two split
buffers (``u_lmem_1`` and ``u_lmem_2``): the resizer's mark keeps ``global_connect`` off a cell too.
Commit e7d483c marks them after ``global_connect``.

The build of dd30361 was then taken on outside a clean run from its fourth round's database
(written before the error) to sign-off, to look ahead, and is not a clean build. Sign-off failed ``electrical`` on the
fanout above and ``clocks`` on 5 of 8,454 clock pins over 150 ps at the typical corner (162.93 ps at
``u_link_tx.winner_slot[1]``). Those five hang on one gate clone of ``u_link_tx.u_winner_clock_gate``
without a buffer, whose slew the tree stage had estimated at 0.182 ns and the routed extraction read
at 0.264 ns at the slow corner. Commit e7d483c buffers gates from 0.16 ns of estimated slew instead of
0.2 ns. On that build's tree database 535 clock pins were estimated over 0.16 ns and 22 over 0.2 ns.


Clean build of e7d483c
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of e7d483c (0d55b83's area changes, the flow items of 7455ceb,
the fanout split and gate buffers from 0.16 ns), started at 09:20 and neither advanced nor restarted,
gave **SIGNOFF FAIL**: 24 checks passed, and ``routing``, ``lvs``, ``parasitics``, ``slack`` and
``clocks`` failed.

* One net, ``cfg_link_wdata[11]``, was open (three pieces, ``u_link_tx.pass_storage[694]/SCD`` not
  reaching ``wire12662/A``). That one open failed ``routing``, ``lvs`` and ``parasitics``, and its
  partial parasitics gave the only hold miss, -0.250 ns at ``u_link_rx.u_route_table.u_sram/A_DIN[11]``
  (func, slow corner). The third ECO round's hold repair tried an edit on that net and took it back,
  counted no changed cell or net, and so skipped the router (7455ceb). The same round, run again
  outside make from the build's second-round database with the router, stopped in the incremental global
  route: the router routed the one touched net with no overflow but warned GRT-0115, which the stage
  took for a congested route without a report. Commit 750a037 routes every round that ran a
  repair, reads the congestion report in that case, and stops only on overflow. Run again with it
  on the same database, the round routed the one net and ended with no router or antenna
  violation. Whether the net is whole after it was not checked, and no full build of 750a037 was
  run.
* ``u_link_tx.ltx_start`` read 193.28 ps of clock slew at the typical corner (limit 150 ps, one pin).
  Its clock comes straight from a trunk leaf buffer (``clkbuf_trunk_leaf_26``, ``sg13g2_buf_16``,
  two loads) over a long wire; the gate buffering does not reach such a pin. Not mended.
* Every gate-driven clock pin stayed under the limit: the worst read 0.178 ns at the slow corner on
  the flow's extraction, where the build of dd30361 had five pins at 0.264 ns.
* Setup +0.266 ns (``u_cfg_port.core_addr[0]`` to a thread's ``pc_q[7]``). Hold in shift at the
  fast corner was +0.001 ns from ``scan_in[0]``; commit fd5aff4 gives the scan inputs 0.05 ns of
  early arrival for hold repair, and its clean build stopped in the first ECO round (below).

The project's own checks on the final views all passed: the four-state reset check on the RTL and
the final netlist (Icarus now compiles the RTL), the scan shift simulation, the hold share (0.93%),
the clock report at both corners (``core_clk`` 1.772 to 2.142 ns, skew 0.370 ns; ``link_clk`` 1.732
to 2.138 ns, skew 0.406 ns, slow corner), the floorplan check, and every bad input, the three new
ones included.

.. list-table::
   :header-rows: 1

   * - Figure
     - c37cea3 (release 1.1, clean build)
     - df7d906 (signed off)
     - e7d483c (not signed off)
   * - ``power_mw``
     - 80.326
     - 55.963
     - 51.585
   * - clock power (mW)
     - 36.037
     - 33.227
     - 28.869
   * - sequential power (mW)
     - 35.700
     - 15.903
     - 15.913
   * - combinational power (mW)
     - 3.633
     - 3.261
     - 3.232
   * - macro power (mW)
     - 4.956
     - 3.572
     - 3.572
   * - ``cell_area_um2``
     - 1,094,858
     - 1,023,483
     - 994,122
   * - scan flip-flops (um2)
     - 536,224
     - 536,435
     - 536,509
   * - logic (um2)
     - 306,991
     - 221,874
     - 221,326
   * - clock gates (cells, um2)
     - 43 with muxes and latches, 1,250
     - 2,001, 61,720
     - 1,547, 47,717
   * - clock buffers (cells, um2)
     - 1,615, 72,578
     - 2,162, 70,765
     - 2,424, 67,465
   * - repair and wire buffers (um2)
     - 100,159
     - 91,961
     - 92,877
   * - tie cells (cells, um2)
     - 7,729, 56,094
     - 2,928, 21,250
     - 1,189, 8,629
   * - hold cells (um2)
     - 12,011
     - 9,177
     - 9,215

Between the two gated builds the area fell by 29,361 um2: 12,621 um2 of tie cells, 14,003 um2 of
gate clones and 3,300 um2 of clock buffers, where the gate buffers start at ``sg13g2_buf_4``. Power
fell by 4.4 mW, nearly all of it clock power. e7d483c's area is under the target by 5,878 um2, but
the build is not signed off.

Clean build of fd5aff4: the first ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of fd5aff4 (e7d483c with the scan inputs' hold budget), started
at 09:31, stopped in the first ECO round: the round's route left two nets over the antenna rule,
and the antenna check that 7455ceb added to every round stopped it. Earlier builds left such nets
to the next round's antenna repair (the routed stage of 3db72b0 kept one). Since 750a037 the check
runs in the last round only. No later build was run.

Clean build of 16a43af
~~~~~~~~~~~~~~~~~~~~~~

Commit 16a43af mends the clock pin that failed e7d483c. The tree builder leaves a few registers on
trunk nets that also drive leaf buffers, and the flow gives those registers a leaf buffer of their
own (``flow/cts_trunk_registers.tcl``). It used to place one buffer at the centroid of every such
net's registers, so ``u_link_tx.ltx_start`` and ``u_link_rx.u_route_table.clock_enable_q``, 460 um
apart, shared one buffer with 230 um of wire to each. Now the registers of a net are grouped into
clusters whose box stays within 150 um of half perimeter, and each cluster gets its own buffer. On
the placement of e7d483c the tree stage then made 34 such buffers instead of 29, and the estimate at
``ltx_start``'s clock pin fell to 0.026 ns at the slow corner.

``make signoff`` in a fresh clone of 16a43af, with an empty build folder, started at 13:12 and was
neither advanced nor restarted. It ended at 14:56 with exit status 0 and **SIGNOFF PASS**: 29
checks passed, and frozen, rebuilt, levels, faults and record had nothing to judge (``record``
wrote the figures to runs/signoff.csv). The build includes 750a037's ECO change, but no round of
this build took the path that it added: all four rounds printed the router's rerouting line (91,
13, 6 and 4 nets, overflow 0 in each), so the route without that line is still exercised only in
the run on e7d483c's database described above.

* Worst setup +0.114 ns, ``u_cfg_port.core_addr[0]`` to ``u_core_pipe.u_thread_sched.gen_context[0].pc_q[2]``
  (func, slow corner). Worst hold +0.037 ns (func, fast corner). Shift hold at the fast corner read +0.042 ns, where e7d483c read
  +0.001 ns from ``scan_in[0]`` before the scan inputs' hold budget of fd5aff4.
* Worst clock-pin slew 107.6 ps at the typical corner (limit 150 ps), against 193.3 ps in e7d483c.
* The flow's own worst setup slack by stage: placement -0.01 ns, tree 0.10 ns, global route 0.27 ns,
  ECO rounds 0.24, 0.07, 0.18 and 0.15 ns, all with hold at 0.04 ns.

The project's own checks on the final views passed (``make final-checks`` in the same make run):
the four-state reset check on the RTL and the final netlist, the scan shift simulation through all
eight chains, the hold share (0.91%, 556 cells), the clock report, the floorplan check and every bad
input. From the clock report at the slow corner:

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - Insertion limit (ns)
   * - core_clk
     - 4540
     - 1.735
     - 2.116
     - 0.381
     - 2.70
   * - link_clk
     - 3301
     - 1.711
     - 2.100
     - 0.389
     - 2.70
   * - port_clk
     - 485
     - 1.337
     - 1.638
     - 0.302
     - 3.50
   * - cfg_clk
     - 110
     - 1.900
     - 2.061
     - 0.161
     - none

Power and area against release 1.1 and the earlier gated builds (sign-off figures, typical corner,
the workload run):

.. list-table::
   :header-rows: 1

   * - Figure
     - c37cea3 (release 1.1, clean build)
     - df7d906 (signed off)
     - e7d483c (not signed off)
     - 16a43af (signed off)
   * - ``power_mw``
     - 80.326
     - 55.963
     - 51.585
     - 51.609
   * - clock power (mW)
     - 36.037
     - 33.227
     - 28.869
     - 28.882
   * - sequential power (mW)
     - 35.700
     - 15.903
     - 15.913
     - 15.916
   * - combinational power (mW)
     - 3.633
     - 3.261
     - 3.232
     - 3.239
   * - macro power (mW)
     - 4.956
     - 3.572
     - 3.572
     - 3.572
   * - ``cell_area_um2``
     - 1,094,858
     - 1,023,483
     - 994,122
     - 994,150
   * - scan flip-flops (um2)
     - 536,224
     - 536,435
     - 536,509
     - 536,507
   * - logic (um2)
     - 306,991
     - 221,874
     - 221,326
     - 221,257
   * - clock gates (cells, um2)
     - 43 with muxes and latches, 1,250
     - 2,001, 61,720
     - 1,547, 47,717
     - 1,547, 47,717
   * - clock buffers (cells, um2)
     - 1,615, 72,578
     - 2,162, 70,765
     - 2,424, 67,465
     - 2,429, 67,692
   * - repair and wire buffers (um2)
     - 100,159
     - 91,961
     - 92,877
     - 93,041
   * - tie cells (cells, um2)
     - 7,729, 56,094
     - 2,928, 21,250
     - 1,189, 8,629
     - 1,189, 8,629
   * - hold cells (um2)
     - 12,011
     - 9,177
     - 9,215
     - 9,043

Against release 1.1's clean build, power fell by 28.7 mW (35.7%) and standard-cell area by 100,708
um2 (9.2%). The tile is 5,850 um2 under the area target. Half the power is still in the clock
buffers (26.28 mW, of which 15.28 mW on ``core_clk``), and 30.8% in the flip-flops (15.89 mW,
nearly all internal power), which the gates reduce only where a register group is idle (section
Clock gate activity).

I/O read at sign-off
~~~~~~~~~~~~~~~~~~~~

The die-crossing I/O read is no longer the worst path of a gated build. Sign-off's worst setup path
was ``u_cfg_port.core_addr[0]`` to ``pc_q`` in df7d906 (+0.469 ns), e7d483c (+0.266 ns) and
16a43af (+0.114 ns), so the I/O read has at least that slack there. The project's own STA
(ideal clocks, the slow-corner library, sign-off's slow-corner SPEF without its 1.12 scaling of
capacitance) times its worst paths as follows:

.. list-table::
   :header-rows: 1

   * - Build
     - To ``u_chan_switch.io_rdata`` (ns)
     - To ``u_port_block.io_rdata`` (ns)
   * - df7d906
     - +0.846
     - +1.088
   * - e7d483c
     - +0.518 (bit 12)
     - +0.810 (bit 5)
   * - 16a43af
     - +0.401 (bit 6)
     - +0.872 (bit 0)

In 16a43af the worst one starts at ``u_core_pipe.u_pipe_execute.ma_addr[7]`` (0.65 ns clock to
output), passes five fanout buffers of the address decode (``fanout14357``, ``fanout14354``,
``fanout13381``, ``fanout8768``, ``fanout8765``) and the decode and read-mux gates, and crosses the
die through five wire buffers (``wire8534``, ``wire8533``, ``wire8179``, ``wire8178``, ``wire8177``),
arriving at 7.666 ns against 8.067 ns required. The register stage of PR-3 is not built, and no
placement region holds the read muxes.

Antennas at the SRAM edges, a stricter deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM abstracts carry no antenna values, so the flow puts a diode beside every driven SRAM input
and every gate that an SRAM output drives. As a probe, the kit's antenna deck was run with its
diode credit changed so that a net counts as protected only where a diode of over 0.16 um2 sits on
it (the run's copy of the deck, outside the repository), on the final GDS of the clean build of
3db72b0: no item in any rule, in 9 minutes. The probe was not run on a GDS with a known violation,
so it has not been seen to fail.
