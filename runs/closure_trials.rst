Closure trials before the closing run
=====================================

These runs were made in side folders while the closing run was prepared. Each judged one change
of the flow on a database of an earlier run, at the stage the change touches.

Timing ECO on the scaled extraction
-----------------------------------

The ECO of commit 649eb0e repairs electrical limits, setup and hold with no bound, on the routed
extraction as sign-off scales it. It was run on the routed database of the chain-removal side run
(runs/cts_chains.rst), with 3 threads. Its own lines::

  before the ECO:
  worst slack max -2.36
  tns max -172.47
  electrical violations before the ECO: 261
  [INFO RSZ-0038] Inserted 154 buffers in 172 nets.
      final |       0 |     264 |        0 |      0 |    78 |    +0.1% |   -0.287 | ...
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 3 hold buffers.
  ECO: 1611 nets new or changed

Setup repair on routed wires reached -0.29 ns by sizing alone (264 cells up): every buffering move
failed with RSZ-0075 (``makeBufferedNet failed``), since a routed net has no estimate to buffer
against. Detailed routing then converged to 0 violations, and the antenna check found 51 nets. The
run broke off in the antenna round with ``STA-0341 incomplete command at end of file``, because
``flow/eco.tcl`` had been edited while it ran (OpenROAD reads the script as it goes), so no timing
after the ECO was read. What it decided: one round leaves a few hundred picoseconds, so the ECO
now runs a second round from the first round's extraction (commit c9a464c).

Repair at global route
----------------------

The global-route stage of commit 7e772d7 (electrical repair, then setup repair on the estimate with
chain removal, then hold) was run on the tree database of the same side run, with 4 threads, in
15 minutes::

  after global route:          worst slack max -2.01   tns max -449.01
  after electrical repair:     worst slack max -1.75   tns max -402.81
  buffer chains of 4 or more: 1, 4 buffers, longest 4
  after repairing again:       worst slack max 0.03    tns max 0.00
  after timing repair:         worst slack max -0.15   worst slack min 0.05

The last figure is after hold repair and incremental routing. The stage ran to its end with no
error, so the closing run took it unchanged.

Placement with the fitted estimates
-----------------------------------

With the estimates scaled for the slow corner (commit 649eb0e), placement read -7.80 ns before
repair and -0.04 ns after it, but -0.80 ns once the chain removal had repaired the path again:
that second repair had strung 35 ``sg13g2_buf_1`` in series on the worst ``core_clk`` path
(``u_chan_switch.allocated`` to the thread states). The second repair now sizes and clones only
(commit 7e772d7), and the closing run's placement ended at -0.08 ns.

The same run's tree stage first balanced ``cfg_clk`` on the wrong figure. With ``test_mode`` free,
a register's clock pin also carries ``test_mode``'s data arrival through the clock mux, and the mean
read 4.76 ns for the other trees against 2.54 ns with ``test_mode`` held at 0. Commit 7e772d7 reads
the arrivals with the functional clocks selected.

A third ECO round on the closing run
-----------------------------------

Two variants of one more ECO round were run from the closing run's last ECO database
(``5_eco2.odb``, -0.56 ns), with 4 threads, as the third attempt at the last setup misses.

The first allowed no buffer or inverter below size 4 in the ECO's repairs, since the closing run's
first round had made ``core_clk`` worse (-0.70 to -1.42 ns) with an ``sg13g2_buf_1`` that its
electrical repair placed without a wire estimate (EST-0027). Its sizing reached -0.477 ns on the
estimate; it was stopped before routing for the second variant, which adds a 50% slew margin to
the electrical repair, so that single-load nets like the worst path's (1.40 and 2.16 ns slews
against a limit of 2.51) are buffered::

  [INFO RSZ-0034] Found 703 slew violations.
  [INFO RSZ-0038] Inserted 366 buffers in 282 nets.
      final |       0 |      18 |        0 |      0 |    16 |    +0.0% |   -0.620 | ...
  ECO: 4726 nets new or changed
  ECO: router violations 0, antenna violations on 4 nets

.. list-table::
   :header-rows: 1

   * - Figure, routed, sign-off's parasitics
     - Closing run
     - Third round
   * - ``core_clk`` WNS / TNS (ns)
     - -0.56 / -0.89
     - -0.52 / -2.02
   * - ``link_clk`` WNS / TNS (ns)
     - -0.02 / -0.02
     - +0.17 / 0
   * - slew misses, slow corner (flow's check)
     - 5
     - 0
   * - antenna nets after the ECO
     - 0
     - 4

The worst path moved from ``u_chan_switch.io_rdata[6]`` to ``u_port_block.io_rdata[7]``
(-0.52 ns), and more endpoints miss. With 4 antenna nets left, this database was not taken
further, and sign-off did not judge it.

Closing runs stopped and started again
--------------------------------------

The first closing run (commit 649eb0e) was stopped in placement when the bench's new reset test
found the stale-header fault in ``link_tx`` (runs/rtl_freeze.rst). The second (commit c9a464c) was
stopped in the tree stage for the ``cfg_clk`` figure above and started again from placement on
commit 7e772d7, in the same clean clone after ``git pull``, and once more a minute later on commit
708752c, which changed only the ``make signoff`` recipe. make restarts from the first stage whose
inputs changed, so every database of the closing run comes from the files of 708752c.
