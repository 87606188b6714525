Closing run of commit 76b1d32
=============================

The run is ``make signoff`` on a fresh clone of commit 76b1d32 in an empty build folder, started at
11:47 on 15 cores, with nothing pulled or changed during the run. It builds every stage from the
committed files: synthesis, floorplan, power grid, scan, placement, the clock trees, global and
detailed routing, four ECO rounds on the routed database, fill and the GDS, then the sign-off
command (``signoff run signoff/tsu_tile.toml -j 8 --record --out build/signoff/tsu_tile``) beside
``make final-checks``, and ``make handoff`` last. ``signoff/pending`` is empty at this commit.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figure
   * - synthesis and floorplan
     - 11:49
     - 
   * - placement
     - 12:11
     - setup -4.87 ns after electrical repair (9,565 buffers in 2,767 nets), +0.01 ns after timing
       repair
   * - clock trees and repair
     - 12:26
     - setup +0.04 ns, hold +0.04 ns after repair; clock trunk rule on 42 nets
   * - global route and repair
     - 12:37
     - 0 overflow after extra iterations; setup -1.09 ns read on the route, -0.00 after repair, hold
       +0.04 ns
   * - detailed route
     - 13:22
     - 0 violations; 45 minutes on 12 threads
   * - routed timing, sign-off's parasitics
     - 13:23
     - ``core_clk`` -0.06 / -0.06 ns (worst / total), ``link_clk`` +0.06 ns
   * - ECO round 1
     - 13:53
     - 395 electrical misses against the flow's 1 ns bound; 47 buffers and 62 resized cells in
       electrical repair, 2 cells upsized for setup, 3 hold buffers; 714 nets routed again, 0
       violations; ``core_clk`` -0.35 / -1.84 ns
   * - ECO round 2
     - 14:22
     - 88 electrical misses; 6 buffers and 10 resized cells; 51 nets routed again, 0 violations;
       ``core_clk`` -0.36 / -1.64 ns
   * - ECO round 3
     - 14:41
     - 38 electrical misses; 1 buffer and 4 resized cells, then setup repair removed one buffer
       (-0.36 to +0.05 ns on its estimate); 15 nets routed again, 0 violations; ``core_clk`` +0.09
       ns, ``link_clk`` +0.05 ns
   * - ECO round 4
     - 15:03
     - 2 buffers in front of local-memory bank 1's clock pin, 1 in front of an SRAM address pin; 2
       cells resized in electrical repair, 1 upsized for setup, 1 hold buffer; 36 nets routed again,
       0 violations, 0 antenna nets
   * - final views and timing
     - 15:07
     - ``core_clk`` +0.09 ns, ``link_clk`` +0.05 ns, ``port_clk`` +8.49 ns, ``cfg_clk`` +18.41 ns;
       shift +15.82 ns; hold +0.03 ns (func and shift, fast corner)
   * - sign-off verdict
     - 16:49
     - SIGNOFF PASS; DRC took 6,073 s of the run
   * - own checks
     - 15:51
     - every check passes, every bad input fails its check
   * - hand-off views
     - 16:58
     - every view written and read back; slack equal to sign-off's in every mode and corner

As in the earlier closing runs, the first round made setup worse. The worst path after it and after
the second round ran to ``u_chan_switch.io_rdata[7]`` through a buffer that the first round's
electrical repair had added on a net without extraction. The third round gives every net an
estimate before it repairs, and its setup repair removed that buffer.

The fourth round is the one that commit c7d631b added. It puts ``sg13g2_buf_4`` cells in front of
the SRAM clock pins that lead their domain's latest register by more than 0.45 ns (local-memory
bank 1: two buffers, from 1.995 to 2.277 ns against a latest register at 2.637 ns), buffers the
SRAM inputs that are over their slew limit (``u_core_pipe.u_regfile_0.u_sram/A_ADDR[1]``, 0.716
ns before and 0.083 ns after), and repairs setup to a margin of 0.1 ns.

Sign-off
--------

``signoff run signoff/tsu_tile.toml -j 8 --record --out build/signoff/tsu_tile``, as ``make
signoff`` started it at 15:07, printed the lines below (notes left out). The lock line, which named
a folder outside the project, is given in words: lock was not applicable, because the clone's
folder held no locked limits beside it, so nothing was compared::

  signoff 1.6d: tsu_tile (block, ihp-sg13g2); logs in build/signoff/tsu_tile
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  structure    7 of 7 items passed, 47 s
  PASS  crossings    12 of 12 items passed, 223 s
  PASS  placement    3 of 3 items passed, 236 s
  PASS  coverage     4 of 4 items passed, 269 s
  PASS  antenna      1 of 1 items passed, 355 s
  PASS  bench        19 of 19 items passed, 406 s
  PASS  grid         7 of 7 items passed, 490 s
  PASS  equiv        6 of 6 items passed, 771 s
  PASS  parasitics   3 of 3 items passed, 868 s
  PASS  electrical   19 of 19 items passed, 869 s
  PASS  slack        42 of 42 items passed, 1025 s
  PASS  corners      12 of 12 items passed, 1035 s
  PASS  power        6 of 6 items passed, 1236 s
  PASS  gatesim      24 of 24 items passed, 1343 s
  PASS  exceptions   3 of 3 items passed, 1425 s
  PASS  constrained  19 of 19 items passed, 1425 s
  PASS  clocks       16 of 16 items passed, 1426 s
  PASS  sdc          26 of 26 items passed, 1426 s
  PASS  routing      6 of 6 items passed, 1428 s
  PASS  macros       19 of 19 items passed, 1430 s
  PASS  ir           2 of 2 items passed, 1732 s
  PASS  rtl          6 of 6 items passed, 1832 s
  PASS  mutants      2 of 2 items passed, 2019 s
  PASS  lvs          13 of 13 items passed, 2069 s
  PASS  drc          3 of 3 items passed, 6073 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tsu_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone sat in a folder without the locked limits beside it, so this run compared no lock; the
release run on the same build, from a folder that had them, passed the lock check
(runs/release_1_0.rst). This run's DRC ran 862 rules of the kit's deck and its extra rules, with 0
violations; density was not checked, and the SRAMs are black boxes. ``runs/signoff.csv`` is the file
that this run wrote.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func slow
     - +0.051 (``u_link_tx.search_slot[1]``)
     - +0.098
   * - func typical
     - +3.372
     - +0.062
   * - func fast
     - +3.914
     - +0.029
   * - shift slow
     - +15.818
     - +0.184
   * - shift typical
     - +16.926
     - +0.101
   * - shift fast
     - +17.567
     - +0.029

Electrical: no slew, capacitance or fanout miss in either mode at any corner; the worst slew is
``u_core_pipe.u_lmem_0.u_sram/A_DIN[41]`` at 0.577 ns against 0.595 at the slow corner. Clocks: the
clock-pin slew is at most 34.5 ps against 150 at the typical corner, and the scan port registers in
``shift`` sit within 0.883 ns of the mean ``scan_clk`` arrival against 1.2. IR drop: VDD 0.118%
(1.41 mV), VSS 0.150% (1.80 mV). Power: 80.52 mW. Mutants: 28 of 30 over all modules and 19 of 20 in
control logic, survivors 4, 17 and 103 (runs/mutants.rst). Coverage: 100% of 1,763 lines and 789
branches.

Against the closing run of a05750a:

.. list-table::
   :header-rows: 1

   * - Class
     - a05750a
     - 76b1d32
   * - Verdict
     - SIGNOFF OPEN (slack and electrical under pending rows)
     - SIGNOFF PASS, pending empty
   * - Setup, func slow
     - -0.022 ns, 1 endpoint
     - +0.051 ns
   * - Hold
     - +0.026 ns (func fast)
     - +0.029 ns (func and shift fast)
   * - Slew / capacitance / fanout, slow corner
     - 1 / 0 / 0 pins
     - 0 / 0 / 0 pins
   * - Own clock report, ``core_clk`` slow skew / insertion
     - 0.645 / 2.651 ns (fail)
     - 0.436 / 2.637 ns (pass)
   * - Hold cells
     - 1.01% (678 cells)
     - 1.01% (679 cells)

Own checks
----------

``make final-checks``, run beside sign-off: the four-state reset check on the RTL and the final
netlist, the scan shift simulation through all eight chains of the final netlist, the hold report
(679 cells, 11,055.1 um2, 1.01% of standard-cell area, under 8%), the clock report at both corners
(slow: ``core_clk`` skew 0.436 ns and insertion 2.637 ns, ``link_clk`` 0.419 and 2.634 ns; fast:
at most 0.245 ns of skew), the placement checks and the floorplan check all pass, and every bad
input of ``tests/cases`` failed its check. The figures are in Integrating tsu_tile, sections Clocks
and Hold buffers.

Hand-off views
--------------

``make handoff``, last in ``make signoff``, wrote every view from the final database and read each
back (239 pins, 114 clock-to-output arcs compared, obstructions on Metal1 to Metal5 and TopMetal1,
both SDCs read without a warning), and every bad view failed its check. Timed from the hand-off
netlist, SPEF and SDC, one mode and corner per session, against sign-off's worst slack::

  mode   corner    setup  signoff     hold  signoff  result
  func   slow     0.051    0.051    0.098    0.098  PASS
  func   fast     3.914    3.914    0.029    0.029  PASS
  shift  slow    15.818   15.818    0.184    0.184  PASS
  shift  fast    17.567   17.567    0.029    0.029  PASS

The same views were also built into a side folder and timed against the release run's report,
with the same figures (``make handoff HANDOFF_DIR=build/handoff_release
HANDOFF_SIGNOFF=build/signoff/release``). The worst slack of each interface's ports is in
Integrating tsu_tile, section Port budgets.

Release run
-----------

``signoff run signoff/tsu_tile.toml --release`` ran once on this build, beside this run's own
sign-off, and gave SIGNOFF PASS (runs/release_1_0.rst).
