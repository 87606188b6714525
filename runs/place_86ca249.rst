Placement with timing repair, commit 86ca249
============================================

This is the run that meets the specification's placement bound of 5% of the period. The RTL has all four restructurings (EX
stage and wakeup pick, staged I/O writes, channel-end decisions, the east output's local choice
and FIFO read). The flow is the one in the repository: the power grid with Metal5 across the rows,
tracks on the cells' grid, global placement without routability rounds, scan stitching, crossing
bounds searched again after stitching, ``repair_design``, ``repair_timing -setup`` at the slow
corner with the fast corner loaded, removal of buffer chains, detailed placement and the placement
checks. Synthesis gave 43,911 cells before scan on a core of 2698.08 x 1285.20 um at 53.00%.
After placement the block holds 59,953 cells (8,284 of them buffers) and the nine SRAMs.

Timing
------

.. list-table::
   :header-rows: 1

   * - Group (slow corner)
     - WNS (ns)
     - TNS (ns)
     - Specification's bound, 5% of the period (ns)
   * - core_clk, func
     - -0.27
     - -1.71
     - -0.43
   * - link_clk, func
     - 0.02
     - 0
     - -0.50
   * - port_clk, func
     - 8.55
     - 0
     - -1.00
   * - cfg_clk, func
     - 18.34
     - 0
     - -2.00
   * - crossing bounds (path delay), func
     - 1.59
     - 0
     -
   * - recovery, func
     - 2.15
     - 0
     -
   * - scan_clk, shift
     - 16.23
     - 0
     - -2.00
   * - recovery, shift
     - 21.58
     - 0
     - -2.00

All 12 failing endpoints are read-data registers of local memory 0 (``u_core_pipe.u_lmem_0.rdata``).
An earlier run of the same commit in a scratch folder, whose placement came out slightly different,
had 36, on ``u_lmem_0`` and ``u_lmem_1``. The worst path is all SRAM and load enable::

  Startpoint: u_core_pipe.u_lmem_0.u_sram
  Endpoint: u_core_pipe.u_lmem_0.rdata[26]$_DFFE_PP_
     6.82    6.82 ^ u_core_pipe.u_lmem_0.u_sram/A_DOUT[26] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     0.87    7.69 v _85115_/Y (sg13g2_nand2_2)
     0.62    8.31 ^ _85116_/Y (sg13g2_o21ai_1)
            -0.27   slack (VIOLATED)

The read output is meant to land in a register at the macro's pins with nothing in between, but
``sram_lmem`` loads ``rdata`` only after a read (``if (read_pending) rdata <= macro_dout``), so
synthesis puts a two-gate hold mux between the macro and the register. That mux is 1.49 ns against
a miss of 0.27 ns. This one is for the RTL: load ``rdata`` on every cycle, or keep the held value
in a register behind it. No sizing can take it out, and sweeping repair settings would only hide
it. The worst link_clk paths (``u_link_tx.search_last`` to ``u_link_tx.search_slot``) meet with
20 ps to spare, so ``link_tx`` has no margin left for the tree and the routing.

Repair ran in these steps:

.. list-table::
   :header-rows: 1

   * - Point in the run
     - WNS (ns)
     - TNS (ns)
   * - after ``repair_design``
     - -9.14
     - -2,548
   * - after ``repair_timing`` (1,237 failing endpoints at the start)
     - -0.26
     - -1.8
   * - after removing one chain of 22 buffers
     - -0.37
     - -2.19
   * - after ``repair_timing`` again
     - -0.26
     - -1.74
   * - after detailed placement
     - -0.27
     - -1.73

The first run of this commit removed the chain and went straight on to detailed placement, which
left core_clk at -0.35 ns (TNS -2.15). The chain was isolating loads from a critical net, so the
flow now repairs again once the chains are gone, which gives back 0.08 ns. Note that
``remove_buffers`` took out 68 buffers for the 22 names it was given::

  buffer chains of 4 or more: 1, 22 buffers, longest 22
  [INFO RSZ-0026] Removed 68 buffers.

Which other buffers went is not known, and the second repair hides the effect. Until that
is understood, removal stays the only step of the flow that changes more than it was asked to.

The shift-mode reset miss of the first placement is gone. In shift the reset pins are tester inputs
on scan_clk with the scan ports' budget (10 ns), which the specification's shift timing covers,
instead of a bound of one functional period that shift never runs at. The flow SDC keeps the
functional bound through the bypass, so the reset trees are still repaired to it.

Congestion and power grid
-------------------------

The trial global route of this database had no overflow, with Metal2 at 53.7%, Metal3 at 47.7%,
Metal4 at 27.4% and Metal5 at 26.0% of their adjusted capacity. ``make route-trial`` writes the
router's map as ``3_route_trial_routing.png`` beside the database. The busiest area is the ring of
logic around the register-file pair, where both copies' pins meet the pipeline, and the pin gaps
north and south come next. The placement checks passed: every endpoint constrained, every path
between two functional clocks bounded, ``check_placement`` clean, every supply pin on its net, and
``check_power_grid`` clean on VDD and VSS.

Bad inputs
----------

``make check-floorplan`` now runs ``place-cases`` first, which feeds the placement checks four bad
inputs from tests/cases and requires each to fail with its own line. On this database they gave::

  FAIL constraints: 2 warnings while reading tests/cases/place_unmatched_constraint.sdc, first: [WARNING STA-0363] pin 'u_link_rx.west_byte_q*/D' not found.
  FAIL constraints: Warning: There are 160 unconstrained endpoints.
  FAIL macro u_tx_buffer.u_sram is placed R90, not R0 or MX
  FAIL macros u_core_pipe.u_regfile_0.u_sram and u_core_pipe.u_regfile_1.u_sram overlap
  FAIL supply pin scan_lockup_0_0/VDD is not on VDD
  place-cases: every bad input failed its check

Each case loads the whole placed database, so the four take about seven minutes of CI time, and the
floorplan check then passed as before.

Sign-off on this database: ``crossings`` passed, 12 of 12 items, and ``signoff run --early``
passed lock, sdc (26 of 26), constrained (19 of 19) and exceptions (3 of 3).

After this run the crossing constraints gave the scan hops between domains a reason of their own
instead of sharing that of the held data. The bounds are the same: the placement checks and both
timing reports, run again by hand on this database with the new file, gave the same figures.

Run time on 6 threads: 602 s for synthesis to the timing reports, and 530 s for placement and the
reports alone.

Not checked here: hold (after the clock tree), the fast corner's setup, detailed routing, and the
equivalence of the placed netlist with the RTL.
