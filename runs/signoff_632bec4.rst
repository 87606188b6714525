Clean-checkout make signoff of commit 632bec4
=============================================

``git clone`` of commit 632bec4 into an empty folder, then ``make signoff`` in it: every stage from
synthesis to the GDS, ``signoff run signoff/tsu_tile.toml -j 8 --record --out
build/signoff/tsu_tile``, ``make final-checks`` and ``make handoff``. The run started at 16:11 and
reached the verdict at 19:35 (3 h 24 min): stages 2 h, sign-off 85 min, most of it in the DRC deck.
It is the first run of the whole flow from one clean checkout; the earlier routed tile
(:doc:`route_b0fb57a`) was built in a working folder.

Verdict: **SIGNOFF FAIL**, 18 checks passed. Real misses: setup at the slow corner (-2.20 ns),
electrical limits, one port-skew item of scan_clk in shift, and the rtl register comparison.
Every other failing item was a pending row under which nothing failed any more. The
``lock`` check was N/A, since the clone's folder has no locked limits beside it; the run's
``runs/signoff.csv`` (written with ``--record``) is committed.

Stages
------

Slow-corner setup and worst hold, from each stage's own log; placement and tree with placement
parasitics, global route with global-route parasitics, routed and final with the flow's
extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Setup WNS / TNS (ns)
     - Hold (ns)
     - Notes
   * - synthesis, floorplan
     - 16:13
     -
     -
     - 57,688 cells at synthesis (44,099 logic cells); utilization at the floorplan 53.00%
   * - placement
     - 16:19
     - -0.01 / -0.01
     -
     - design area 2,084,478 um2, 60%
   * - clock tree and repair
     - 16:35
     - -0.70 / -1.08
     - +0.04
     - 693 hold buffers; the worst path ran through 31 chained repair buffers
       (:doc:`cts_chains`)
   * - global route
     - 16:41
     - -0.84 / -26.12
     - -0.13
     - overflow 0 after 7 extra iterations; 2 min of routing
   * - detailed route
     - 17:37
     - routed: core_clk -1.32 / -28.64, link_clk -0.95 / -1.57
     - +0.02
     - 0 violations after the antenna round (56 min on 7 threads)
   * - ECO
     - 18:05
     - -1.32 (not repaired: beyond the 1 ns bound)
     - +0.02
     - 2 hold buffers, 57 nets rerouted, 0 router and 0 antenna violations
   * - final
     - 18:10
     - core_clk -1.32 / -28.69, link_clk -1.18 / -1.80; shift met
     - +0.02 (scan_clk, fast)
     - fill, GDS, 6_final views

Global route, final congestion report (layer adjustments of ``flow/settings.tcl``):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          215941        115126           53.31%             0 /  0 /  0
   Metal3          377331        195074           51.70%             0 /  0 /  0
   Metal4          529167        164354           31.06%             0 /  0 /  0
   Metal5          624183        190257           30.48%             0 /  0 /  0
   Total          1746622        664811           38.06%             0 /  0 /  0

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What failed or was measured, with the tool's own figures
   * - design, size, structure, grid, placement, equiv, crossings, corners, constrained,
       exceptions, sdc, macros, goals
     - pass
     - placement: 63,734 cells, 1,054,221 um2 of standard cells, utilisation 62.74% after
       routing; crossings 8,005
   * - bench, coverage, mutants
     - pass
     - 19 of 19 runs; 100% lines and branches; mutants 90%, control 95%
   * - power, ir
     - pass
     - 79.62 mW (clock 35.73 mW); static drop 0.154% (1.84 mV)
   * - routing
     - pass but for two stale pending rows
     - 0 router violations, 4,827,963 um of wire, 468,255 vias, no opens
   * - drc
     - pass but for two stale pending rows
     - 0 violations (M4.d and M5.d gone with the single-width trunk rule); density not checked
   * - lvs, antenna, parasitics, gatesim
     - pass but for their stale pending rows
     - LVS clean; no antenna violation; every net annotated; gate-level reset_port passes on
       the final netlist
   * - slack
     - 41 of 45
     - setup func slow -2.200 ns, 395 of 17,703 endpoints, 170.8 ns in all; three stale rows
   * - clocks
     - 15 of 17
     - ``port_skew/shift/slow/scan_clk`` 1.263 ns against 1.2 ns, 60 of 2,684 port registers; one
       stale row
   * - electrical
     - 1 of 19 (open)
     - slew, capacitance and fanout at every corner in both modes (below)
   * - rtl
     - 5 of 6 (open)
     - 123 of 8,551 registers differ, 93 without a partner, all in u_link_tx (below)
   * - lock
     - N/A
     - no locked limits beside the clone's folder
   * - frozen, rebuilt, levels, faults, record
     - N/A
     - record: 17 figures written to ``runs/signoff.csv``

Worst slack per mode and corner (sign-off, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup / hold
     - Typical setup / hold
     - Fast setup / hold
   * - func
     - -2.200 / 0.072
     - 2.403 / 0.024
     - 3.944 / 0.001
   * - shift
     - 15.108 / 0.185
     - 16.520 / 0.100
     - 17.332 / 0.028

Worst setup, func slow: ``u_link_tx.read_column[13]`` to ``u_link_tx.pass_head[1]``, -2.200 ns.
The pass-through FIFO's read runs through one gate a stage over long nets: ``fanout11755``
(buf_1, 229 fF, 1.31 ns), ``_81436_`` (nor4_2, 155 fF, 1.68 ns), ``_81452_`` (nand4_1, 97 fF,
2.33 ns), ``_81524_`` (nor4_1, 73 fF, 2.18 ns), ``_81525_`` (a22oi_1, 61 fF, 1.32 ns). The worst
core_clk path, -1.858 ns, is ``u_chan_switch.close_valid`` to ``tx_addr[7]`` through the 31 chained
buffers. Worst hold, func fast: +0.001 ns into ``u_rx_buffer.u_sram`` from
``u_chan_switch.rx_addr[6]``; shift fast: +0.028 ns from ``u_rx_crossing.core_ready`` to its
synchronizer.

Electrical, slow corner: 112 slew pins, worst ``u_tx_buffer.u_sram/A_DIN[19]`` 2.741 ns against
0.595, driven by a hold delay cell (``sg13g2_dlygate4sd3_1``) over a net of 738 um half-perimeter
that also carries an antenna diode; 136 capacitance pins, worst
``u_core_pipe.u_pipe_fetch.id_thread[1]`` 487.5 fF against 300; fanout 97 at ``wire13678/X`` and
65 at ``load_slew13679/X``, buffers of electrical repair.

Causes and what followed
------------------------

- Setup. Three causes were read from the paths. The tree stage's setup repair strung 31
  buffers on a side branch; that stage now removes such chains as placement does, which took the
  tree stage from -0.70 to 0.00 ns and the routed core_clk from -1.32 to -1.14 ns in a side run
  (:doc:`cts_chains`). The flow's global-route estimate reads long nets low (median 0.65 of the
  extracted capacitance, :doc:`parasitics_correlation`), so repair leaves single gates on 400 to
  800 um nets. And sign-off's slow corner takes 12% more capacitance than the flow's extraction,
  which turned the flow's -1.18 ns on the FIFO path into -2.20 ns. Not yet mended: the repair
  before routing does not see the long nets as they route.
- Electrical. Hold repair at the SRAM pins put delay cells far from the pins they drive, and the
  SRAM antenna diodes added later load those nets after electrical repair has run. The flow can
  see both before routing: on this run's global-route database, ``report_check_types -violators``
  with global-route parasitics lists 16 slew violations on ``u_tx_buffer.u_sram`` inputs (worst
  ``A_DIN[20]`` 2.02 ns against 0.60), four on ``u_regfile_0`` and one each on ``u_lmem_1`` and
  ``u_lmem_2``, and already with placement
  parasitics the fanout of ``wire13678`` (97) and ``load_slew13679`` (65). This run's flow ran no
  electrical repair after the tree stage's timing repair, the SRAM diodes and global route; the
  global-route stage now repairs on its estimate (:doc:`route_electrical`).
- Port skew in shift. In scan shift every domain runs on scan_clk, and the port registers of the
  register port sit on the cfg_clk tree, 0.72 ns deep against 2.31 to 2.44 ns for the others.
- rtl. Synthesis widened link_tx's arrays into row-wide words named by row and bit; a synthesis
  hook now maps them first, and the check passes on the new synthesized netlist
  (:doc:`rtl_names`). This run's netlist predates the hook.
- Fixed since the first pass, as this run shows: the clock trunks route without opens or
  minimum-area errors with the spacing-only rule; hold passes at every corner (+0.001 ns at the
  fast corner, against -0.024 ns); the ECO's antenna round leaves no antenna violation; the
  gate-level ``reset_port`` run passes with the bench's corrected scan_out check.

Own checks
----------

``make final-checks`` on the same final views:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - four-state reset check, RTL and final netlist (Icarus)
     - pass: every control output known from reset release at every sample
   * - scan shift simulation, final netlist
     - pass: 8 chains of 1,054 to 1,056 flops with 2 or 3 lock-up latches each
   * - hold cells and delay cells
     - pass: 695 cells, 11,349 um2, 1.08% of 1,054,221 um2 (crossings 0.35%, macro pins 0.14%,
       scan chains 0.07%, other 0.51%)
   * - clock skew and insertion, slow corner
     - pass: core_clk 1.992 / 2.309 / 2.442 ns (min / mean / max), skew 0.450; link_clk 2.067 /
       2.435 / 2.582, skew 0.515; port_clk skew 0.241, insertion 1.466; cfg_clk skew 0.014
   * - clock skew and insertion, fast corner
     - pass: skew core_clk 0.254, link_clk 0.306, port_clk 0.139, cfg_clk 0.014 ns
   * - bad inputs of each script
     - each fails as expected
   * - utilization at the floorplan and the floorplan check
     - pass: 53.00% (cells 716,561 um2, SRAMs 1,122,370 um2, core 2,699.5 x 1,285.2 um); every
       bad setting and bad placement case fails

Hand-off views
--------------

``make handoff`` then wrote every view from the same final database in 5 minutes and read each one
back: the abstract has 241 pins with obstructions on Metal1 to Metal5 and TopMetal1, the pin order
239 signal pins, and the two Liberty models, each written in a session of its own corner, 114
clock-to-output arcs each, the fast ones under 90% of the slow. Each of the seven bad views in
``tests/cases`` failed its check. The views carry this tile's timing, which misses setup, so they
are for trying the hand-off, not for use.

``make signoff`` ended with exit status 1, as it does whenever the sign-off verdict is not a pass;
its other parts (final checks and hand-off) all passed.

Pending rows checked again
--------------------------

After ``signoff/pending`` was rewritten from this report (stale rows removed, the port-skew row
added), the same views were judged again with the new file by ``signoff run
signoff/tsu_tile.toml --only slack,clocks,parasitics,electrical,routing,antenna,gatesim,lvs,rtl
-j 6`` in the run's folder (drc, 85 minutes, was left out; its only failures were its two stale
rows).

Result: ``SIGNOFF PARTIAL`` with no failing check. antenna, parasitics, routing, gatesim (24 of
24) and lvs (13 of 13) pass; slack, clocks, electrical and rtl are open, each only on its row of
``signoff/pending``.
