Release 1.2
===========

Release 1.2 is the gated tile that ``make signoff`` built in a fresh clone of commit 16a43af, with
an empty build folder, from 13:12 to 14:56, neither advanced nor restarted. It keeps release 1.1's
function, pins, outline and timing targets, and draws 51.61 mW on the workload against 80.33 mW in
the clean build of release 1.1 (c37cea3), with 994,150 um2 of standard cells against 1,094,858 um2.
How each step got there is in runs/power_recovery.rst. The commit that records this release
changes only records and documents against 16a43af (``README.md``, ``doc/``, ``runs/``, with
``runs/signoff.csv`` as that build's ``--record`` wrote it). Later commits add only checks that
``make signoff`` does not run (the mutant proofs and the gate enable check, with their test files
and CI steps), so a ``make signoff`` of any of them builds and judges the same files as the release
build.

Build
-----

``make signoff`` ran every stage to the GDS, four ECO rounds on the routed database, the hand-off
views, the project's own checks and the sign-off run, and exited with status 0. Its sign-off run
gave **SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt, levels, faults and record had nothing
to judge (record wrote the 17 figures to ``runs/signoff.csv``). ``make handoff`` wrote every view and
read each one back at both modes and every corner, and every bad view of ``handoff-cases`` failed
its check. The four-state reset check, the scan shift simulation, the hold share, the clock report
at both corners, the floorplan check and every bad input of ``make final-checks`` passed.

Release run
-----------

``signoff run signoff/tsu_tile.toml --release -j 8 --out build/signoff/release`` ran once, in the
clone's root, on the build of that ``make signoff``, from 15:14 to 15:25, with the figures that the
build had just recorded. The lock check compared the limits, the locked testbench and the locked
model with the locked copies beside the clone. The command printed (notes left out)::

  signoff 1.6d: tsu_tile (block, ihp-sg13g2); logs in build/signoff/release
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    7 of 7 items passed, 18 s
  PASS  placement    3 of 3 items passed, 44 s
  PASS  crossings    12 of 12 items passed, 56 s
  PASS  antenna      1 of 1 items passed, 56 s
  PASS  equiv        6 of 6 items passed, 59 s
  PASS  grid         7 of 7 items passed, 106 s
  PASS  bench        19 of 19 items passed, 167 s
  PASS  parasitics   3 of 3 items passed, 177 s
  PASS  electrical   19 of 19 items passed, 187 s
  PASS  corners      12 of 12 items passed, 188 s
  PASS  slack        42 of 42 items passed, 188 s
  PASS  clocks       16 of 16 items passed, 319 s
  PASS  constrained  19 of 19 items passed, 319 s
  PASS  sdc          26 of 26 items passed, 321 s
  PASS  exceptions   3 of 3 items passed, 322 s
  PASS  coverage     4 of 4 items passed, 327 s
  PASS  routing      6 of 6 items passed, 333 s
  PASS  power        6 of 6 items passed, 408 s
  PASS  macros       19 of 19 items passed, 491 s
  PASS  drc          3 of 3 items passed, 554 s
  PASS  gatesim      24 of 24 items passed, 564 s
  PASS  ir           2 of 2 items passed, 578 s
  PASS  rtl          6 of 6 items passed, 652 s
  PASS  lvs          13 of 13 items passed, 682 s
  PASS  mutants      2 of 2 items passed, 691 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tsu_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

``equiv`` noted that it compared the netlists only with ``scan_en`` low and left the eight
``scan_out`` pins out of the comparison. ``drc`` noted that the kit's extra rules were not run, since
this is a release of over 10,000 cells, and that density was not checked. The clean build's own
sign-off ran the extra rules (``drc`` 3 of 3, in 1,684 s of that run). ``mutants`` passed its bars
(28 of 30 over all modules, 19 of 20 in control logic) with three survivors, listed below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (build 1 of ce7ccc1)
     - Release 1.2 (16a43af)
   * - Instructions per 1000 core cycles, link bytes received and sent per 1000 link cycles
     - 1000, 1000, 1000
     - 1000, 1000, 1000
   * - Pass-through latency (link cycles)
     - 7
     - 7
   * - Worst setup, slow corner (ns)
     - +0.145 (``u_chan_switch.io_rdata[7]``)
     - +0.114 (``u_cfg_port.core_addr[0]`` to a thread's ``pc_q[2]``)
   * - Worst setup in shift, slow corner (ns)
     - +15.793
     - +16.271
   * - Worst hold (ns)
     - +0.028 (shift, fast corner)
     - +0.037 (func, fast corner); shift +0.042
   * - Worst clock-pin slew, typical corner (ps)
     - not recorded
     - 107.6 (limit 150)
   * - Static IR drop, VDD / VSS
     - 0.12% / 0.15%
     - 0.10% / 0.10% (1.2 mV each)
   * - ``power_mw`` (typical corner, the workload run)
     - 80.52
     - 51.61
   * - ``cell_area_um2``
     - 1,094,384
     - 994,150
   * - Logic cells at synthesis, buffers and ties aside (``size``)
     - 44,058
     - 33,624
   * - Die area (um2)
     - 3,556,387
     - 3,556,387

The logic cell count is 24% under the corrected plan of about 44,000 cells, because the clock gates
replaced the recirculating muxes of every enabled register. The count is reported as it came out,
and nothing was added to meet the plan.

Not checked or open
-------------------

* Mutants 18, 20 and 101 survive the sign-off command's mutant check, which runs only the locked
  testbench (runs/mutants.rst). Mutant 18 is caught by ``make header-test`` outside the locked
  testbench, and 20 and 101 are proved equivalent to the RTL by ``make mutant-proofs``, which was
  added after the build and reads only the RTL and its own test files.
* The kit's density rules were not run, since the block draws no fill.
* The I/O read register stage of design review PR-3 is not built; the read has +0.401 ns on the
  project's own STA (runs/power_recovery.rst, section I/O read at sign-off).
* The ECO path added in 750a037 for an incremental route without the router's rerouting line was
  not taken in this build, so it has been run only on the second-round database of e7d483c.
* An ECO round with nothing to mend keeps the routed database without starting the router, but no
  round of this build took that path, since each began with electrical violations (136, 19, 7 and
  6 on the flow's own constraints). A round that ran repairs always routes, even when they changed
  no cell or net, since the skip that 7455ceb added for that case left a net open in the build of
  e7d483c and was taken out in 750a037.
