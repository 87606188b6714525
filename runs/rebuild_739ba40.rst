Clean builds of commit 739ba40
==============================

Commit 739ba40 changes the flow where the clean rebuild of release 1.0 failed
(runs/rebuild_4e88351.rst). Every incremental global route now reads the router's final congestion
report. Before detailed routing a congested one is mended by routing every net again, and on a
routed database the stage stops with its own message. The ECO rounds lock every cell that repair
neither added nor resized while the detailed placer runs, and stop if an unchanged cell moved.
Every round gives the nets it adds the placement estimate. Setup repair at global route aims at
0.3 ns (the specification, section Margins by stage), and the route stages run on 8 threads.

Trial on the release build's routed database
--------------------------------------------

Before the builds, the first ECO round of 739ba40 was run on the routed database of the release-1.0
build (76b1d32), from a copy of the scripts, on 4 threads. The release flow's first round had taken
that database from -0.06 to -0.35 ns::

  electrical violations before the ECO: 395
  ECO: 114 new or resized cells legalized; 93 of them moved, 771.3 um in all, up to 86.5 um;
    0 unchanged cells moved
  ECO: 224 nets new or changed
  ECO incremental global route: 161 nets rerouted, overflow 0
  [INFO ANT-0002] Found 4 net violations.
  [INFO GRT-0015] Inserted 8 diodes.
  ECO: router violations 0, antenna violations on 0 nets

.. list-table::
   :header-rows: 1

   * - After the first round, extracted
     - Release flow (76b1d32)
     - Flow of 739ba40
   * - core_clk setup, slow (ns)
     - -0.35 / -1.84
     - +0.09 / 0
   * - link_clk setup, slow (ns)
     - +0.06
     - +0.06
   * - hold, fast (ns)
     - +0.02
     - +0.02
   * - nets rerouted
     - 714
     - 224
   * - electrical misses left
     - 88
     - 1 (``u_core_pipe.u_regfile_0.u_sram/A_ADDR[1]`` slew, 0.72 ns against 0.60)

The slew miss left is the one that the last round's targeted edit mends.

Repeatability
-------------

The release build's global-route database was routed in detail again at 12 threads, the release
flow's count. Its DEF sections (components, pins, special nets, nets with their wires) are identical
to the release build's route, with 4,968,296.6 um of wire and 486,993 vias in both
(``scripts/db_digest.tcl``). The floorplan of the build of 739ba40 is identical to the release
build's. Its placement has the same connectivity and cell positions, but two wire buffers
(``wire11479``, ``wire12416``) are mirrored the other way round, and after the clock tree four cells
differ in orientation only. ``optimize_mirroring`` run three times on one placed database gave the
same result each time, so the parting comes before it. Against 76b1d32, commit 739ba40 changes no
setting that placement uses.

Build 1: make signoff on a clean clone
--------------------------------------

``make signoff`` ran in a clean clone of commit 739ba40 with an empty build folder, from 22:18.
At 00:07, during the detailed route, the clone was fast-forwarded to commit becd0e4, which adds
the release-latency test and the mutant proofs and changes no file that a flow stage reads. The
third ECO round then stopped::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_61328_/Y' and net '_20034_'
    at grid (2012400, 486000): found route to 1 pins, expected 2
  Error: eco.tcl, 128 RSZ-0074
  make: *** [flow/Makefile.route.inc:57: build/flow/5_eco3.odb] Error 1

It was the round's second electrical repair, after setup repair had changed nothing. The fourth
round already repaired the limits again only where setup repair added a violation, for the same
message on the closing run of a05750a. Commit ce7ccc1 gives the third round the fourth round's
rules (the targeted edits, setup to 0.1 ns, and that conditional repair) and leaves the first two
rounds as they were. The clone was fast-forwarded to ce7ccc1 and ``make signoff`` ran again at
01:55. It restarted from the third round, the first stage whose inputs had changed.

Slack is worst / total negative in ns, func mode at the slow corner unless named otherwise: from the
global route's estimate at that stage, and from sign-off's scaled extraction from the routed stage
on. Electrical misses are counted at the start of each ECO round against the flow's constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Done
     - Figures
   * - synthesis, floorplan
     - 22:22
     - 44,060 standard cells, utilization 53.00%; floorplan identical to the release build's
   * - placement
     - 22:55
     - same positions as the release build, two buffers mirrored (above)
   * - clock trees
     - 23:15
     - four cells mirrored against the release build, positions equal
   * - global route
     - 23:30
     - -1.09 / -52.25 read; setup repair to +0.225 on the estimate, -0.05 after the buffer-chain
       removal, 0.00 after the repair that follows it, -0.04 / -0.10 at the end of the stage;
       incremental routes of 513 and 1,019 nets, overflow 0
   * - detailed route
     - 00:35
     - 0 violations; 30 antenna nets, 32 diodes; 4,970,161 um of wire, 487,641 vias
   * - routed
     - 00:37
     - core_clk +0.12 / 0, link_clk +0.30 / 0; hold +0.02 (fast); 349 electrical misses
   * - ECO round 1
     - 01:15
     - 97 new or resized cells (81 moved, 578.6 um in all, up to 77.5 um), 0 unchanged cells
       moved; 200 nets, 130 rerouted, overflow 0; 7 diodes; core_clk +0.15, link_clk +0.33, hold
       +0.03
   * - ECO round 2
     - 01:36
     - 25 misses; 3 cells, 4 nets, 2 rerouted, overflow 0; slack as before
   * - ECO round 3, first try
     - 01:53
     - stopped with RSZ-0074 (above)
   * - ECO round 3
     - 02:18
     - 6 misses; 2 buffers before early SRAM clock pins, one before
       ``u_core_pipe.u_regfile_0.u_sram/A_ADDR[1]`` (0.717 to 0.082 ns of slew); 7 nets, overflow
       0; slack as before
   * - ECO round 4
     - 02:35
     - 5 misses, none that the resizer changed; nothing to reroute
   * - final views
     - 02:35
     - func: core_clk +0.15, link_clk +0.33, hold +0.03 (fast); shift: +15.79, hold +0.02

Setup on sign-off's parasitics was met at the routed stage, before any ECO round, and no round
lowered it.

Build 2: the same global-route database at 6 threads
----------------------------------------------------

A second clean clone of 739ba40 took build 1's databases up to global route (copied with their
times, so that make took them as built) and ran the detailed route and the ECO rounds at 6
threads against build 1's 8, then ``signoff run --only slack,electrical``. It too was
fast-forwarded to ce7ccc1 before its third round.

.. list-table::
   :header-rows: 1

   * - Stage
     - Done
     - Against build 1
   * - detailed route
     - 00:55
     - identical database (DEF sections equal, 4,970,161 um of wire, 487,641 vias); the same
       violation count at every router iteration and the same 30 antenna nets
   * - routed
     - 00:57
     - core_clk +0.12, link_clk +0.30, hold +0.02 (fast), as in build 1
   * - ECO rounds 1 and 2
     - 01:39, 02:04
     - identical database after round 2; +0.15 and +0.33 after each round
   * - ECO rounds 3 and 4
     - 02:34, 03:04
     - the same edits and counts as build 1 (7 nets in round 3, none in round 4)
   * - final views
     - 03:05
     - identical database; the GDS differs from build 1's only in the date fields of its library
       and structure records (8,470,567 records compared)

The old make of this clone was stopped after round 2 and started again on ce7ccc1, so its third
round ran the new rules. ``signoff run signoff/tsu_tile.toml -j 6 --only slack,electrical --out
build/signoff/b2`` on its final views::

  PASS  electrical   19 of 19 items passed, 369 s
  PASS  slack        42 of 42 items passed, 371 s
  figures: period_ns=8.695 setup_slack_ns=0.14546 hold_slack_ns=0.027504

The verdict line is SIGNOFF PARTIAL, as for any run with ``--only``. Worst setup at the slow corner
in func is +0.145 ns (``u_core_pipe.u_pipe_execute.ma_addr[5]`` to ``u_chan_switch.io_rdata[7]``),
and the worst hold +0.028 ns (shift, fast corner, a scan path). No pin is over its slew,
capacitance or fanout limit.

Sign-off of build 1
-------------------

``signoff run signoff/tsu_tile.toml -j 8 --record --out build/signoff/tsu_tile``, as ``make
signoff`` started it at 02:38, printed (notes left out)::

  signoff 1.6d: tsu_tile (block, ihp-sg13g2); logs in build/signoff/tsu_tile
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  structure    7 of 7 items passed, 72 s
  PASS  placement    3 of 3 items passed, 289 s
  PASS  equiv        6 of 6 items passed, 320 s
  PASS  bench        19 of 19 items passed, 320 s
  PASS  crossings    12 of 12 items passed, 334 s
  PASS  antenna      1 of 1 items passed, 467 s
  PASS  coverage     4 of 4 items passed, 539 s
  PASS  parasitics   3 of 3 items passed, 726 s
  PASS  electrical   19 of 19 items passed, 726 s
  PASS  slack        42 of 42 items passed, 734 s
  PASS  corners      12 of 12 items passed, 734 s
  PASS  grid         7 of 7 items passed, 999 s
  PASS  constrained  19 of 19 items passed, 1170 s
  PASS  clocks       16 of 16 items passed, 1170 s
  PASS  exceptions   3 of 3 items passed, 1170 s
  PASS  sdc          26 of 26 items passed, 1171 s
  PASS  power        6 of 6 items passed, 1666 s
  PASS  gatesim      24 of 24 items passed, 1749 s
  PASS  routing      6 of 6 items passed, 1870 s
  PASS  macros       19 of 19 items passed, 2011 s
  PASS  ir           2 of 2 items passed, 2286 s
  PASS  rtl          6 of 6 items passed, 2402 s
  PASS  mutants      2 of 2 items passed, 2425 s
  PASS  lvs          13 of 13 items passed, 2644 s
  PASS  drc          3 of 3 items passed, 6686 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tsu_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote runs/signoff.csv. Its DRC ran 862 rules, the kit's extra rules among them, with no
violation, in 6,686 s; density was not checked. The slack and electrical figures are the release
run's below, from the same views.

The release run on the same build gave SIGNOFF PASS with 30 checks passed (runs/release_1_1.rst).
Worst setup at the slow corner in func is +0.145 ns, on the I/O read from
``u_core_pipe.u_pipe_execute.ma_addr[5]`` to ``u_chan_switch.io_rdata[7]``, and the worst hold is
+0.028 ns (shift, fast corner, a scan path). The func hold at the fast corner is +0.029 ns.

``make final-checks`` on the final views, run by ``make signoff`` beside the sign-off run, passed
every check: the four-state reset check and the scan shift through all eight chains on the final
netlist, hold cells at 1.01% of standard-cell area (678 cells, 11,038.8 um2), the clock report at
both corners, the placement and floorplan checks, and the congested-route stop, each with its bad
input failing as it should::

  domain    registers  srams   min_ns  mean_ns   max_ns  skew_ns insertion_limit skew_limit  result
  core_clk       4537     10    2.186    2.388    2.622    0.436       2.70     0.60  PASS
  link_clk       3301      3    2.225    2.493    2.642    0.418       2.70     0.60  PASS
  port_clk        485      0    1.372    1.401    1.509    0.137       3.50     0.60  PASS
  cfg_clk         110      0    2.460    2.464    2.471    0.011          -     0.60  PASS

That is the slow corner; at the fast corner the largest skew is 0.241 ns (``link_clk``). The bad
input of the incremental-route check stopped it with ``the incremental global route ended
congested, overflow 124 (4 horizontal, 4 vertical)``.

``make handoff HANDOFF_DIR=build/handoff_release HANDOFF_SIGNOFF=build/signoff/release`` wrote
every hand-off view of build 1 into a side folder and read it back (239 pins, 114 clock-to-output
arcs compared), and every bad view failed its check. Timed from the hand-off netlist, SPEF and SDC,
one mode and corner per session, it gave the release run's worst slack in every case::

  mode   corner    setup  signoff     hold  signoff  result
  func   slow     0.145    0.145    0.110    0.110  PASS
  func   fast     3.915    3.915    0.029    0.029  PASS
  shift  slow    15.793   15.793    0.187    0.187  PASS
  shift  fast    17.562   17.562    0.028    0.028  PASS

``make signoff`` then ran ``make handoff`` into build/handoff; it was still running when this
record was written, so its result is not given here.

Still open
----------

* The I/O read from the memory stage's address to ``io_rdata`` stays the worst path. On the release
  build it ran about 5.3 ns from the launching register through the address decode and its fanout
  buffers to the read gates, then 1.16 ns through five single-load wire buffers and 0.70 ns through
  three more, and the routed extraction read it up to 0.54 ns worse than the global route's
  estimate. A thread issues once in eight cycles, so a
  register stage at the read muxes would cost no throughput. It is not made in this build.
* The repair after the buffer-chain removal at global route aims at zero rather than at the stage's
  margin (the specification, section Margins by stage).
* Placement parts between runs by a few cells' orientation (above). Two clean clones therefore
  give different databases, though each closed here with margin.
* An ECO round with nothing to change still starts the detailed router (the fourth round here).
