Release 1.3
===========

Release 1.3 is the tile with three RTL mends and the outline of the RTL freeze (core 2699.52 x
1285.20 um, die 2719.68 x 1307.88 um, one placement site wider than release 1.2's). It was built by
one uninterrupted ``make signoff`` of commit f0288dd in a fresh clone with an empty build folder,
from 11:49 to 15:48 on 2026-12-24. The build's own sign-off run gave **SIGNOFF PASS**, the
project's final checks and the hand-off checks all passed, and ``make signoff`` exited with status
0. ``signoff run --release`` on that build gave **SIGNOFF PASS** as well (30 checks passed).
The commit that records it changes only records and documents against f0288dd (this file,
runs/runs.rst, runs/signoff.csv, the routed picture, the README and the integration guide).

An earlier build of the same RTL, resumed once, is described at the end of this record.

Build
-----

The build ran with CI's dry run of f0288dd beside it until 14:00. Its stages and rounds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - setup +0.01 ns on the placement estimate
   * - Clock trees
     - estimates core_clk 2.224 ns (skew 0.415), link_clk 2.265 ns (0.451), port_clk 1.888 ns
       (0.328), against 2.6 and 0.5; 9 ``cfg_clk`` root buffers
   * - Global route
     - overflow 0 after electrical (335 nets rerouted) and timing repair (462 nets); setup
       +0.15 ns, hold +0.05 ns on the route's estimate
   * - Detailed route
     - 0 router violations; 18 antenna nets after the first pass, 0 after the antenna round;
       extracted setup +0.33 ns, hold +0.01 ns
   * - ECO round 1
     - 168 electrical violations, 3 after the first repair and after setup repair, so the second
       electrical repair was skipped; hold repair added 15 buffers; 57 cells new or resized, 102
       nets, 96 rerouted, overflow 0; router 0, antenna 0; hold +0.04 ns
   * - ECO round 2
     - 9 electrical violations, 3 after repair; 2 cells new or resized, 2 nets rerouted; router 0,
       antenna 0
   * - ECO round 3
     - the targeted edits: three sg13g2_buf_4 in front of SRAM inputs over their slew limit
       (``u_regfile_0`` A_DIN[12] and A_DIN[15], ``u_tx_buffer`` A_ADDR[2]); 0 electrical
       violations after repair; 9 nets rerouted, router 0, antenna 0
   * - ECO round 4
     - 6 electrical violations, 0 after repair; 4 cells new or resized, 3 nets rerouted, router 0,
       antenna 0; extracted setup +0.33 ns, hold +0.04 ns

The sign-off run of ``make signoff`` printed (notes left out)::

  signoff 1.6d: tsu_tile (block, ihp-sg13g2); logs in build/signoff/tsu_tile
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 16 s
  PASS  structure    7 of 7 items passed, 56 s
  PASS  antenna      1 of 1 items passed, 161 s
  PASS  equiv        6 of 6 items passed, 190 s
  PASS  crossings    12 of 12 items passed, 300 s
  PASS  grid         7 of 7 items passed, 444 s
  PASS  placement    3 of 3 items passed, 615 s
  PASS  bench        19 of 19 items passed, 648 s
  PASS  coverage     4 of 4 items passed, 961 s
  PASS  routing      6 of 6 items passed, 967 s
  PASS  parasitics   3 of 3 items passed, 1028 s
  PASS  electrical   19 of 19 items passed, 1028 s
  PASS  corners      12 of 12 items passed, 1032 s
  PASS  slack        42 of 42 items passed, 1032 s
  PASS  power        6 of 6 items passed, 1066 s
  PASS  constrained  19 of 19 items passed, 1513 s
  PASS  exceptions   3 of 3 items passed, 1513 s
  PASS  clocks       16 of 16 items passed, 1513 s
  PASS  sdc          26 of 26 items passed, 1514 s
  PASS  macros       19 of 19 items passed, 1590 s
  PASS  gatesim      24 of 24 items passed, 1609 s
  PASS  ir           2 of 2 items passed, 1797 s
  PASS  lvs          13 of 13 items passed, 1844 s
  PASS  rtl          6 of 6 items passed, 2156 s
  PASS  mutants      2 of 2 items passed, 2272 s
  PASS  drc          3 of 3 items passed, 4079 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tsu_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``drc`` ran the kit's extra rules. ``record`` wrote the build's figures to ``runs/signoff.csv``,
which is committed as the build wrote it.

The project's final checks all passed: the four-state reset check on the RTL and the final
netlist, the scan shift simulation through all eight chains (8,445 scan flops, 18 lock-up
latches), the hold share (492 cells, 8,014.2 um2, 0.81%), the clock report at both corners, the
floorplan check (utilization 50.90% at the floorplan), and every bad input. The hand-off views
were written by the same ``make signoff`` and read back: timed again from the hand-off netlist,
SPEF and SDC, every mode and corner gave sign-off's worst setup and hold slack (func slow +0.334 /
+0.138, func fast +3.821 / +0.041, shift slow +16.719 / +0.202, shift fast +17.936 / +0.045 ns),
and every bad view failed its check.

Release run
-----------

``signoff run signoff/tsu_tile.toml --release -j 8 --out build/signoff/release`` ran on that build
in the same clone, with the figures that the build had recorded (``runs/signoff.csv``).

It ran from 15:52 to 16:21 and gave **SIGNOFF PASS**. The command printed (notes left out)::

  signoff 1.6d: tsu_tile (block, ihp-sg13g2); logs in build/signoff/release
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  structure    7 of 7 items passed, 53 s
  PASS  placement    3 of 3 items passed, 106 s
  PASS  antenna      1 of 1 items passed, 170 s
  PASS  crossings    12 of 12 items passed, 175 s
  PASS  equiv        6 of 6 items passed, 228 s
  PASS  bench        19 of 19 items passed, 242 s
  PASS  grid         7 of 7 items passed, 277 s
  PASS  parasitics   3 of 3 items passed, 386 s
  PASS  electrical   19 of 19 items passed, 387 s
  PASS  corners      12 of 12 items passed, 390 s
  PASS  slack        42 of 42 items passed, 390 s
  PASS  exceptions   3 of 3 items passed, 848 s
  PASS  clocks       16 of 16 items passed, 849 s
  PASS  constrained  19 of 19 items passed, 850 s
  PASS  sdc          26 of 26 items passed, 856 s
  PASS  coverage     4 of 4 items passed, 865 s
  PASS  routing      6 of 6 items passed, 883 s
  PASS  macros       19 of 19 items passed, 1284 s
  PASS  lvs          13 of 13 items passed, 1384 s
  PASS  drc          3 of 3 items passed, 1391 s
  PASS  power        6 of 6 items passed, 1413 s
  PASS  gatesim      24 of 24 items passed, 1473 s
  PASS  rtl          6 of 6 items passed, 1582 s
  PASS  mutants      2 of 2 items passed, 1697 s
  PASS  ir           2 of 2 items passed, 1720 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tsu_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

``drc`` left out the kit's extra rules, as it does for a release of over 10,000 cells; the build's
own run above ran them (``drc`` 3 of 3). Density was not checked, since the block draws no fill.
``equiv`` compared the netlists only with ``scan_en`` low. ``record`` compared the release's
figures with those that the build recorded and passed 19 of 19.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (16a43af)
     - Release 1.3 (f0288dd)
   * - Instructions per 1000 core cycles, link bytes received and sent per 1000 link cycles
     - 1000, 1000, 1000
     - 1000, 1000, 1000
   * - Pass-through latency (link cycles)
     - 7
     - 7
   * - Worst setup, slow corner (ns)
     - +0.114 (``u_cfg_port.core_addr[0]`` to a thread's ``pc_q[2]``)
     - +0.334 (``u_chan_switch.allocated_slot[3]`` to ``u_chan_switch.io_rdata[12]``)
   * - Worst setup in shift, slow corner (ns)
     - +16.271
     - +16.719
   * - Worst hold (ns)
     - +0.037 (func, fast corner); shift +0.042
     - +0.041 (func, fast corner, ``u_link_tx.buffer_addr[8]`` to ``u_tx_buffer``'s B_ADDR[8]);
       shift +0.045
   * - Clock skew, slow corner (core / link / port / cfg, ns)
     - 0.381 / 0.389 / 0.302 / 0.161
     - 0.404 / 0.431 / 0.324 / 0.342
   * - Clock skew, fast corner, largest (ns)
     - 0.221
     - 0.247
   * - Insertion, slow corner (core / link / port, ns)
     - 2.116 / 2.100 / 1.638
     - 2.158 / 2.121 / 1.733
   * - Worst clock-pin slew, typical corner (ps)
     - 107.6
     - 110.0
   * - Static IR drop
     - 0.10%
     - 0.15% (1.78 mV on ``VDD``; ``VSS`` 0.14%, 1.71 mV)
   * - Hold cells
     - 0.91%
     - 0.81% (492 cells, 8,014.2 um2)
   * - ``power_mw`` (typical corner, the workload run)
     - 51.61
     - 49.63
   * - ``cell_area_um2``
     - 994,150
     - 987,037
   * - Logic cells at synthesis, buffers and ties aside (``size``)
     - 33,624
     - 33,719
   * - Die area (um2)
     - 3,556,387 (2719.20 x 1307.88 um)
     - 3,557,015 (2719.68 x 1307.88 um)

The logic cell count is 23% under the corrected plan of about 44,000 cells, for the reason given in
the release 1.2 record. It is reported as it came out.

Mends and their runs
--------------------

Each mend has a run of ``make bench-extra`` that fails on the RTL of release 1.2 and passes on the
release 1.3 RTL. The failing runs used the release 1.3 testbench with ``rtl/`` taken from d92f83b,
in a clone of e1c2bf9, whose testbench and RTL equal those of ab04ab9; the passing runs are those
of the same testbench and RTL on e1c2bf9, and CI's dry run of a3f7a70. The locked testbench passes
unchanged on both.

.. list-table::
   :header-rows: 1

   * - Mend
     - Run
     - RTL of release 1.2
     - RTL of release 1.3
   * - A ``THREAD_PC`` write to a running thread loads the PC at its next fetch (``thread_sched``:
       a write at or after the thread's last issue stops that instruction's retire from loading
       the PC)
     - ``pc_write`` at 8 channel ends: 32 writes spread over the thread's issue period, 8 writes
       to a halted thread
     - FAIL, 54 checks, first ``thread 5 state after a THREAD_PC write 0 cfg cycles into the
       loop: got 1, expected 0``
     - pass
   * - Queued packets hold at most 16 slots of each packet buffer above 8 channel ends
       (``chan_switch``); a packet over the bound is dropped and counted in ``CORE_DROPS``
     - ``local_slots`` at 8, 16 and 24 channel ends
     - pass at 8; FAIL at 16 (11 checks: ``threads 00000001 still not halted after 300 us``,
       ``server reply never left east``) and at 24 (14 checks, the same hang)
     - pass at 8, 16 and 24
   * - A local packet cut off by a core reset is counted in ``LINK_DROPS`` when it ends, or its
       descriptor is written, with the crossing not open (``link_rx``)
     - ``reset_local`` at 8 channel ends: cuts from 8 to 63 bytes, resets of 100 link cycles and
       of 100 ns, and whole packets in between
     - FAIL, 41 checks, first ``core reset of 100 link cycles after 8 bytes, phase 0: LINK_DROPS
       increase: got 0, expected 1``
     - pass

The halted-thread part of ``pc_write`` passes on both RTLs: a register-port write reaches a halted
thread at least 33 core cycles after its last issue, so its last instruction has always retired,
and no run shows the in-flight case of a halted thread failing. The ``local_slots`` run at 8
channel ends passes on both, since two packets for each of 8 channel ends fill only 16 slots.

At 8 channel ends the bound of ``chan_switch`` is switched off by its parameter, so the laid-out
tile's channel-end logic is that of release 1.2. The bound is shared by all channel ends of a
buffer: at 16 or 24 channel ends, eight channel ends that are never read fill it, and packets for
the others are then dropped and counted until one is read. This record said that no thread hangs;
that holds only up to 16 channel ends. From 17 on, 16 queued local packets and one open packet per
channel end could take all 32 transmit slots, which release 1.4 mends (runs/release_1_4.rst,
section The mend and its runs). A descriptor that has
already entered the crossing when the core resets is cleared with the channel ends and not
counted, like a packet waiting in a channel end's FIFO.

The earlier build
-----------------

Before this build, ``make signoff`` of ab04ab9 ran in a fresh clone from 04:24 and stopped at
06:53 in the second ECO round with RSZ-0074, in that round's second electrical repair. Commit
a3f7a70 changed ``flow/eco.tcl`` alone, so that an ECO round repairs the electrical limits a
second time only where setup repair added a violation, and ``make signoff`` was started again in
that clone from 07:04 to 09:29; make kept every stage up to detailed routing. Its sign-off run
failed one item of ``crossings``: the top Gray bit of ``u_rx_desc_fifo``'s write pointer, which
synthesis keeps as one register with the binary count's top bit, was named by the Gray pointer in
that netlist, and the entry that listed it as ``u_rx_desc_fifo.write_binary[2]`` matched nothing.
Commit f1fe521 lets the pointers' top bit through under either name; ``signoff run --only
lock,crossings`` on that build then passed (12 of 12), and a release run with that configuration
gave SIGNOFF PASS (30 checks). That build had setup +0.578 ns, hold +0.043 ns (shift +0.046 ns),
49.62 mW and 986,954 um2, and its fourth ECO round found nothing to mend and kept the routed
database without starting the router. Its routed picture is ``routed_a3f7a70.png``. Its stage
figures agree with the build above through global routing; they part at detailed routing (16
antenna nets after the first pass there, 18 here), and the ECO rounds then differ (140 electrical
violations in the first round there, 168 here).

Not checked or open
-------------------

* Mutants 18, 20 and 101 survive the sign-off command's mutant check, as in release 1.2
  (``mutants`` passed its bars, 93% over all modules and 95% in control logic).
* The kit's density rules were not run, since the block draws no fill.
* The I/O read register stage of design review PR-3 is not built.
* The ECO path for an incremental route without the router's rerouting line was not taken in this
  build. The path that keeps the routed database when a round finds nothing to mend was taken
  only in the earlier build.
