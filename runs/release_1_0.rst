Release 1.0
===========

Release 1.0 is the tile that ``make signoff`` built on a clean clone of commit 76b1d32
(runs/signoff_76b1d32.rst). The tag ``v1.0`` is on the commit that records the run; it changes only
records and documents against 76b1d32 (``README.md``, ``doc/``, ``runs/``, ``runs/signoff.csv``), so
its ``make signoff`` builds and judges the same files.

Release run
-----------

``signoff run signoff/tsu_tile.toml --release -j 6 --out build/signoff/release`` ran once, in the
clone's root, on the build of that ``make signoff``, from 15:09 while that run's own sign-off was in
progress beside it. Every check read the same final database, GDS, netlists and SPEF. The command
printed (notes left out)::

  signoff 1.6d: tsu_tile (block, ihp-sg13g2); logs in build/signoff/release
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    7 of 7 items passed, 65 s
  PASS  crossings    12 of 12 items passed, 228 s
  PASS  antenna      1 of 1 items passed, 288 s
  PASS  bench        19 of 19 items passed, 294 s
  PASS  equiv        6 of 6 items passed, 300 s
  PASS  placement    3 of 3 items passed, 557 s
  PASS  parasitics   3 of 3 items passed, 580 s
  PASS  electrical   19 of 19 items passed, 580 s
  PASS  corners      12 of 12 items passed, 586 s
  PASS  slack        42 of 42 items passed, 586 s
  PASS  coverage     4 of 4 items passed, 868 s
  PASS  grid         7 of 7 items passed, 930 s
  PASS  exceptions   3 of 3 items passed, 1224 s
  PASS  clocks       16 of 16 items passed, 1226 s
  PASS  constrained  19 of 19 items passed, 1236 s
  PASS  sdc          26 of 26 items passed, 1244 s
  PASS  routing      6 of 6 items passed, 1403 s
  PASS  lvs          13 of 13 items passed, 2066 s
  PASS  drc          3 of 3 items passed, 2201 s
  PASS  macros       19 of 19 items passed, 2212 s
  PASS  power        6 of 6 items passed, 2266 s
  PASS  gatesim      24 of 24 items passed, 2306 s
  PASS  rtl          6 of 6 items passed, 2397 s
  PASS  mutants      2 of 2 items passed, 2570 s
  PASS  ir           2 of 2 items passed, 2591 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_core_ipc_milli=1000 bench_link_rx_bytes_per_kcycle=1000
    bench_link_tx_bytes_per_kcycle=1000 bench_passthrough_cycles=7 synth_cells=57659
    die_area_um2=3.5564e+06 core_area_um2=3.4688e+06 cell_area_um2=1.0934e+06
    wire_length_um=4.9797e+06 power_mw=80.519 period_ns=8.695 setup_slack_ns=0.05103
    hold_slack_ns=0.028605 timed_endpoints=39446 exceptions=15 excepted_endpoints=2004
    max_delays_ns=78.695
  SIGNOFF PASS tsu_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run finished before the ``--record`` run beside it had written its figures, so its
record check compared the figures with ``runs/signoff.csv`` as committed at 76b1d32, which the
closing run of a05750a had recorded (setup -0.022 ns there, +0.051 ns here, within 2% of the
period). The file committed with this record is the one that the ``--record`` run wrote.

Notes the command printed, and what they leave out:

* drc: density was not checked, and "the kit's extra rules were not run: this is a release of over
  10,000 cells". The block draws no fill, and fill is the chip's (Integrating tsu_tile, section
  Supplies, routing over the block and fill). The sign-off run of ``make signoff`` on the same GDS
  did run the extra rules (runs/signoff_76b1d32.rst).
* drc and lvs: the SRAMs are black boxes, not checked inside (the kit's macros).
* equiv and rtl: compared only with ``scan_en`` = 0; the ``scan_out`` outputs were not compared.
  The scan shift script of ``make final-checks`` shifts every chain on the final netlist.
* bench: no run toggles ``scan_clk``.
* crossings: the crossings inside the two-port SRAMs are not seen, mode ``shift`` was not searched,
  and the core reset's "other" entry is listed with its reason and not verified.
* power: the activity comes from a run without cell delays, so glitch power is left out.
* ir: static, with ideal supplies on the 108 TopMetal1 pin shapes of each rail.
* coverage: one point in ``link_rx`` is excluded, a case default that ``cfg_port`` never selects.
* mutants: survivors 4, 17 and 103, as listed below.

Still open
----------

* Mutants 4, 17 and 103 survive (runs/mutants.rst). Mutant 4 passed all twelve runs, and no proof
  of its equivalence was obtained. Mutant 17 holds ``test_mode`` at 1 in the port domain's reset
  synchronizer (the reset that ``u_port_block.u_core_open_sync`` takes), so that the port domain
  leaves reset two ``port_clk`` cycles early; ``reset_port`` measures and prints each domain's release latency, but
  the specification states no number for the port domain, so nothing is asserted on it. Mutant 103
  passes the after-grant reset test of ``reset_port`` as the RTL does.
* The cell count, 44,058 logic cells at ``NUM_CHANENDS`` = 8, is about 42% over the planned 31,000
  (runs/cell_count.rst). It is reported, not padded or cut.
* The DRC density rules and the kit's extra rules in the release run, as above.
