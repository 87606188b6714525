Release 1.1
===========

Release 1.1 is the tile that ``make signoff`` built on a clean clone of commit 739ba40, advanced to
becd0e4 during the detailed route and to ce7ccc1 before the third ECO round, as
runs/rebuild_739ba40.rst (build 1) describes. ce7ccc1 holds every file that the build read. The
commit that records this release changes only records and documents against ce7ccc1 (``README.md``,
``doc/``, ``runs/``, ``runs/signoff.csv``), so a ``make signoff`` of it builds and judges the same
files. Release 1.0 was commit 4e88351, whose clean rebuild stopped in the third ECO round
(runs/rebuild_4e88351.rst).

Release run
-----------

``signoff run signoff/tsu_tile.toml --release -j 6 --out build/signoff/release`` ran once, in the
clone's root, on the build of that ``make signoff``, from 02:40 while that run's own sign-off was in
progress beside it. Every check read the same final database, GDS, netlists and SPEF. The lock
check compared the limits with the locked copy beside the clone. The command printed (notes left
out)::

  signoff 1.6d: tsu_tile (block, ihp-sg13g2); logs in build/signoff/release
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 7 s
  PASS  size         2 of 2 items passed, 35 s
  PASS  structure    7 of 7 items passed, 78 s
  PASS  crossings    12 of 12 items passed, 359 s
  PASS  equiv        6 of 6 items passed, 503 s
  PASS  antenna      1 of 1 items passed, 515 s
  PASS  placement    3 of 3 items passed, 799 s
  PASS  bench        19 of 19 items passed, 1030 s
  PASS  parasitics   3 of 3 items passed, 1073 s
  PASS  electrical   19 of 19 items passed, 1074 s
  PASS  grid         7 of 7 items passed, 1124 s
  PASS  slack        42 of 42 items passed, 1162 s
  PASS  corners      12 of 12 items passed, 1162 s
  PASS  exceptions   3 of 3 items passed, 1591 s
  PASS  constrained  19 of 19 items passed, 1627 s
  PASS  clocks       16 of 16 items passed, 1629 s
  PASS  sdc          26 of 26 items passed, 1635 s
  PASS  coverage     4 of 4 items passed, 1775 s
  PASS  routing      6 of 6 items passed, 1827 s
  PASS  power        6 of 6 items passed, 1934 s
  PASS  lvs          13 of 13 items passed, 2672 s
  PASS  drc          3 of 3 items passed, 2759 s
  PASS  macros       19 of 19 items passed, 2836 s
  PASS  gatesim      24 of 24 items passed, 2914 s
  PASS  ir           2 of 2 items passed, 3052 s
  PASS  rtl          6 of 6 items passed, 3112 s
  PASS  mutants      2 of 2 items passed, 3178 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  figures: (below)
  SIGNOFF PASS tsu_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the figures ``bench_core_ipc_milli=1000 bench_link_rx_bytes_per_kcycle=1000
bench_link_tx_bytes_per_kcycle=1000 bench_passthrough_cycles=7 synth_cells=57659
die_area_um2=3.5564e+06 core_area_um2=3.4688e+06 cell_area_um2=1.0944e+06 wire_length_um=4.978e+06
power_mw=80.518 period_ns=8.695 setup_slack_ns=0.14546 hold_slack_ns=0.027504 timed_endpoints=39446
exceptions=15 excepted_endpoints=2004 max_delays_ns=78.695``.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func slow
     - +0.145 (``u_core_pipe.u_pipe_execute.ma_addr[5]`` to ``u_chan_switch.io_rdata[7]``)
     - +0.110
   * - func typical
     - +3.538
     - +0.068
   * - func fast
     - +3.915
     - +0.029
   * - shift slow
     - +15.793
     - +0.187
   * - shift typical
     - +16.914
     - +0.094
   * - shift fast
     - +17.562
     - +0.028

The record check compared the figures with ``runs/signoff.csv`` as committed at ce7ccc1, which the
closing run of 76b1d32 had recorded (setup +0.051 ns there, +0.145 ns here, within 2% of the
period), because the ``--record`` run beside it had not yet written its own. The file committed
with this record is the one that the ``--record`` run wrote.

Notes the command printed, and what they leave out:

* drc: density was not checked, and "the kit's extra rules were not run: this is a release of over
  10,000 cells" (590 rules ran). The block draws no fill, and fill is the chip's (Integrating
  tsu_tile, section Supplies, routing over the block and fill). The sign-off run of ``make signoff``
  on the same GDS ran the extra rules (runs/rebuild_739ba40.rst).
* drc and lvs: the SRAMs are black boxes, not checked inside (the kit's macros).
* equiv and rtl: compared only with ``scan_en`` = 0; the ``scan_out`` outputs were not compared.
  The scan shift script of ``make final-checks`` shifts every chain on the final netlist.
* bench: no run toggles ``scan_clk``.
* crossings: the crossings inside the two-port SRAMs are not seen, mode ``shift`` was not searched,
  and the core reset's "other" entry is listed with its reason and not verified.
* power: the activity comes from a run without cell delays, so glitch power is left out.
* ir: static, with ideal supplies on the 108 TopMetal1 pin shapes of each rail.
* coverage: one point in ``link_rx`` is excluded, a case default that ``cfg_port`` never selects.
* mutants: 29 of 30 caught over all modules and 19 of 20 in control logic. The survivors are 4 and
  103, which the project's own k-induction proofs show equivalent to the RTL (runs/mutants.rst); the
  command's own proof does not decide them, so it counts them as survivors.

Still open
----------

* The I/O read from the memory stage's address to ``io_rdata`` is the worst path (+0.145 ns). The
  register stage at the read muxes that would cut it is not made.
* The density rules, as above, and the cell count against the first plan of 31,000 cells.
