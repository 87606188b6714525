Release 1.4
===========

Release 1.4 is release 1.3 with one RTL mend: from 17 channel ends on, queued local packets may
hold at most 32 - ``NUM_CHANENDS`` transmit slots, so that every channel end can always open a
packet. The tile is laid out at 8 channel ends, where the mend changes no logic, and was built anew
by one uninterrupted ``make signoff`` of commit 88606f2 in a fresh clone with an empty build folder,
from 19:04 to 23:27 on 2026-12-24. The build's own sign-off run gave **SIGNOFF PASS**, the
project's final checks and the hand-off checks all passed, and ``make signoff`` exited with status
0. ``signoff run --release`` on that build gave **SIGNOFF PASS** as well (30 checks passed). The commit that records it changes only
records and documents against 88606f2 (this file, runs/runs.rst, runs/signoff.csv, the routed
picture, the README, the integration guide and a correction to the release 1.3 record); commit
580957c between them changes only the interface and the plan.

The mend and its runs
---------------------

From 17 channel ends on, release 1.3 let 16 queued local packets and one open packet per channel
end take all 32 transmit slots. A thread that had to send before anything was read then waited for
ever in state 3. Release 1.4 bounds the transmit slots that queued local packets may hold at 16,
or at 32 - ``NUM_CHANENDS`` from 17 channel ends on (8 at 24), so that open packets and queued
local packets hold at most 31 slots whenever a channel end with no open packet writes. The receive
bound stays at 16 (Interface of tsu_tile, section Channel ends). At 8 channel ends neither bound
can be reached and the counter is not built, as in release 1.3.

The new run ``open_slots`` follows the failing case: a client queues 16 local packets to channel
ends 0 to 7, a writer opens one packet to the far node on every channel end from 2 up and writes
their words across the channel ends in turn, and 5,000 core cycles later a server reads one request
at channel end 0 and replies east from channel end 1. It checks the drop count, that the server and
the writer halt, the request that the server read, and that the reply and every writer packet leave
east once and unaltered. ``local_slots`` now takes its transmit bound from the same rule.

The failing runs used the release 1.4 testbench (commit 88606f2) with ``rtl/chan_switch.sv`` of
release 1.3 (f0288dd), in a copy of the work tree; the passing runs are those of 88606f2 itself,
each through ``make bench-extra``. CI's dry run of 88606f2 (a clean clone, an empty ``HOME``,
``.ci/run``, from 19:05 to 20:06 beside the build) passed all ten runs of ``make bench-extra`` and
gave ``ci: 8 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of release 1.3
     - RTL of release 1.4
   * - ``open_slots`` at 24 channel ends
     - FAIL, 28 checks: ``CORE_DROPS`` 0 after the client, expected 8; 30,000 core cycles after the
       server's start the server and the writer are in state 3, 17 of the writer's 132 words are
       written and nothing has left east; ``threads 00000101 still not halted``; none of the 23
       packets leaves east
     - pass: writer done, 23 packets east, ``CORE_DROPS`` 8
   * - ``open_slots`` at 17 channel ends
     - FAIL, 2 checks: ``CORE_DROPS`` 0 after the client and at the end, expected 1; no hang, since
       15 open packets and 16 queued ones leave one slot
     - pass
   * - ``open_slots`` at 8 and 16 channel ends
     - pass
     - pass
   * - ``local_slots`` at 24 channel ends
     - FAIL, 1 check: ``CORE_DROPS reads 52 with the client's request count at 24 to 24, expected
       36 more``
     - pass
   * - ``local_slots`` at 17 channel ends
     - FAIL, 1 check: ``CORE_DROPS reads 54 with the client's request count at 36 to 36, expected
       19 more``
     - pass
   * - ``local_slots`` at 8 and 16 channel ends, ``pc_write`` and ``reset_local`` at 8
     - pass
     - pass

The locked testbench is unchanged. The RTL's generate takes the same branch at 8 channel ends as
in release 1.3, so the laid-out tile's logic is that of release 1.3. Its synthesized netlist
differs from that of f0288dd only in source-line attributes and in which of nine buffer instances
drives which of ``scan_out[7:0]`` and one adder net (``diff`` of the two ``1_synth.v`` without
their ``src`` attributes: 22 lines, all in those buffers).

Build
-----

The build ran with CI's dry run of 88606f2 beside it until about 20:15. Its stages and rounds:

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
     - 0 router violations; 15 antenna nets after the first pass and 1 after the antenna round,
       which the first ECO round's antenna repair takes; extracted setup +0.31 ns
   * - ECO round 1
     - 179 electrical violations, 3 after the first repair and after setup repair, so the second
       electrical repair was skipped; 16 hold buffers; 59 cells new or resized, 115 nets, 104
       rerouted, overflow 0; 5 antenna diodes; router 0, antenna 0
   * - ECO round 2
     - 15 electrical violations, 3 after repair; 4 cells new or resized, 4 nets rerouted; router 0,
       antenna 0
   * - ECO round 3
     - the targeted edits: three sg13g2_buf_4 in front of SRAM inputs over their slew limit
       (``u_regfile_0`` A_DIN[12] and A_DIN[15], ``u_tx_buffer`` A_ADDR[2]), as in release 1.3; 5
       electrical violations before, 0 after repair; 10 nets rerouted, router 0, antenna 0;
       extracted setup +0.31 ns, hold +0.04 ns
   * - ECO round 4
     - 0 electrical violations: the round kept the routed database and did not start the router

The clock-tree and global-route figures equal those of the release 1.3 build of f0288dd; the two
builds part at detailed routing.

The sign-off run of ``make signoff`` printed (notes left out)::

  signoff 1.6d: tsu_tile (block, ihp-sg13g2); logs in build/signoff/tsu_tile
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  structure    7 of 7 items passed, 66 s
  PASS  placement    3 of 3 items passed, 145 s
  PASS  antenna      1 of 1 items passed, 231 s
  PASS  crossings    12 of 12 items passed, 239 s
  PASS  equiv        6 of 6 items passed, 262 s
  PASS  parasitics   3 of 3 items passed, 398 s
  PASS  electrical   19 of 19 items passed, 398 s
  PASS  slack        42 of 42 items passed, 405 s
  PASS  corners      12 of 12 items passed, 406 s
  PASS  bench        19 of 19 items passed, 685 s
  PASS  grid         7 of 7 items passed, 744 s
  PASS  exceptions   3 of 3 items passed, 883 s
  PASS  constrained  19 of 19 items passed, 886 s
  PASS  clocks       16 of 16 items passed, 886 s
  PASS  sdc          26 of 26 items passed, 891 s
  PASS  routing      6 of 6 items passed, 995 s
  PASS  coverage     4 of 4 items passed, 1000 s
  PASS  power        6 of 6 items passed, 1036 s
  PASS  ir           2 of 2 items passed, 1575 s
  PASS  gatesim      24 of 24 items passed, 1688 s
  PASS  macros       19 of 19 items passed, 1704 s
  PASS  lvs          13 of 13 items passed, 2086 s
  PASS  rtl          6 of 6 items passed, 2220 s
  PASS  mutants      2 of 2 items passed, 2323 s
  PASS  drc          3 of 3 items passed, 4376 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tsu_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``drc`` ran the kit's extra rules. ``record`` wrote the build's figures to ``runs/signoff.csv``,
which is committed as the build wrote it.

The project's final checks all passed: the four-state reset check on the RTL and the final
netlist, the scan shift simulation through all eight chains (8,445 scan flops, 18 lock-up
latches), the hold share (493 cells, 8,030.5 um2, 0.81%), the clock report at both corners, the
floorplan check (utilization 50.90% at the floorplan), and every bad input. The hand-off views
were written by the same ``make signoff`` and read back: timed again from the hand-off netlist,
SPEF and SDC, every mode and corner gave sign-off's worst setup and hold slack (func slow +0.314 /
+0.147, func fast +3.821 / +0.043, shift slow +16.703 / +0.201, shift fast +17.930 / +0.049 ns),
and every bad view failed its check.

Release run
-----------

``signoff run signoff/tsu_tile.toml --release -j 8 --out build/signoff/release`` ran on that build
in the same clone, with the figures that the build had recorded (``runs/signoff.csv``), beside the
build's hand-off step.

It ran from 23:25 to 23:58 and gave **SIGNOFF PASS**. The command printed (notes left out)::

  signoff 1.6d: tsu_tile (block, ihp-sg13g2); logs in build/signoff/release
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  structure    7 of 7 items passed, 64 s
  PASS  equiv        6 of 6 items passed, 219 s
  PASS  crossings    12 of 12 items passed, 274 s
  PASS  placement    3 of 3 items passed, 289 s
  PASS  grid         7 of 7 items passed, 303 s
  PASS  bench        19 of 19 items passed, 305 s
  PASS  parasitics   3 of 3 items passed, 392 s
  PASS  electrical   19 of 19 items passed, 392 s
  PASS  slack        42 of 42 items passed, 397 s
  PASS  corners      12 of 12 items passed, 397 s
  PASS  antenna      1 of 1 items passed, 536 s
  PASS  constrained  19 of 19 items passed, 883 s
  PASS  exceptions   3 of 3 items passed, 883 s
  PASS  clocks       16 of 16 items passed, 884 s
  PASS  sdc          26 of 26 items passed, 889 s
  PASS  power        6 of 6 items passed, 893 s
  PASS  coverage     4 of 4 items passed, 992 s
  PASS  routing      6 of 6 items passed, 996 s
  PASS  macros       19 of 19 items passed, 1518 s
  PASS  lvs          13 of 13 items passed, 1581 s
  PASS  gatesim      24 of 24 items passed, 1684 s
  PASS  drc          3 of 3 items passed, 1706 s
  PASS  ir           2 of 2 items passed, 1760 s
  PASS  rtl          6 of 6 items passed, 1934 s
  PASS  mutants      2 of 2 items passed, 1974 s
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
     - Release 1.3 (f0288dd)
     - Release 1.4 (88606f2)
   * - Instructions per 1000 core cycles, link bytes received and sent per 1000 link cycles
     - 1000, 1000, 1000
     - 1000, 1000, 1000
   * - Pass-through latency (link cycles)
     - 7
     - 7
   * - Worst setup, slow corner (ns)
     - +0.334 (``u_chan_switch.allocated_slot[3]`` to ``u_chan_switch.io_rdata[12]``)
     - +0.314 (the same path)
   * - Worst setup in shift, slow corner (ns)
     - +16.719
     - +16.703
   * - Worst hold (ns)
     - +0.041 (func, fast corner); shift +0.045
     - +0.043 (func, fast corner, ``u_cfg_port.link_wdata[0]`` to the route table's A_DIN[0]);
       shift +0.049
   * - Clock skew, slow corner (core / link / port / cfg, ns)
     - 0.404 / 0.431 / 0.324 / 0.342
     - 0.408 / 0.428 / 0.327 / 0.334
   * - Clock skew, fast corner, largest (ns)
     - 0.247
     - 0.246
   * - Insertion, slow corner (core / link / port, ns)
     - 2.158 / 2.121 / 1.733
     - 2.142 / 2.111 / 1.767
   * - Worst clock-pin slew, typical corner (ps)
     - 110.0
     - 113.3
   * - Static IR drop
     - 0.15%
     - 0.15% (1.77 mV on ``VDD``; ``VSS`` 0.14%, 1.71 mV)
   * - Hold cells
     - 0.81% (492 cells)
     - 0.81% (493 cells, 8,030.5 um2)
   * - ``power_mw`` (typical corner, the workload run)
     - 49.63
     - 49.63 (49.6251 in ``runs/signoff.csv``)
   * - ``cell_area_um2``
     - 987,037
     - 986,999
   * - Logic cells at synthesis, buffers and ties aside (``size``)
     - 33,719
     - 33,719
   * - Die area (um2)
     - 3,557,015 (2719.68 x 1307.88 um)
     - 3,557,015 (2719.68 x 1307.88 um)

Every release 1.3 target is kept. The scan chain report and the pin file equal release 1.3's.

Not checked or open
-------------------

* Settings other than 8, 16, 17 and 24 channel ends are not simulated; the bound's argument for
  them is the slot count in the Interface of tsu_tile, section Channel ends.
* Mutants 18, 20 and 101 survive the sign-off command's mutant check, as in release 1.3.
* The kit's density rules were not run, since the block draws no fill.
* The I/O read register stage of design review PR-3 is not built; the I/O read is again the worst
  setup path.
* The ECO path for an incremental route without the router's rerouting line was not taken in this
  build. The path that keeps the routed database when a round finds nothing to mend was taken in
  its fourth round.

