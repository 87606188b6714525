Closing run of commit 708752c
=============================

``make signoff`` ran in a clean clone of the repository. It started on commit 649eb0e and was
stopped twice (runs/closure_trials.rst): for the ``link_tx`` fault that the new reset test found,
and for a wrong ``cfg_clk`` balance. Its make then restarted from placement on commit 7e772d7 and,
a minute later, on 708752c, which changed only the ``make signoff`` recipe. Every database comes
from the files of 708752c. The sign-off command read ``signoff/tsu_tile.toml`` and
``signoff/pending`` as they stood at 708752c.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figure
   * - synthesis and floorplan
     - 22:17
     - 
   * - placement (restarted 22:51)
     - 23:01
     - setup -0.08 ns, estimated for the slow corner
   * - clock trees and repair
     - 23:27
     - setup -0.16 ns, hold +0.05 ns; ``cfg_clk`` balance 17 buffers, mean 2.482 ns against 2.547
   * - global route and repair
     - 23:34
     - 0 overflow after 7 extra iterations; setup -1.18 ns read on the route, +0.03 after repair
   * - detailed route
     - 00:32
     - 0 violations after one antenna round (39 nets)
   * - routed timing, sign-off's parasitics
     - 00:34
     - ``core_clk`` -0.70 / -6.94 ns, ``link_clk`` -0.64 / -1.31 ns
   * - ECO round 1
     - 01:07
     - 78 buffers and 24 resized cells; 638 nets routed again, 0 violations
   * - ECO round 1, timing
     - 01:09
     - ``core_clk`` -1.42 / -8.96 ns, ``link_clk`` -0.30 / -0.30 ns
   * - ECO round 2
     - 01:33
     - 2 buffers and 5 resized cells; 49 nets routed again, 0 violations
   * - final views and timing
     - 01:36
     - ``core_clk`` -0.56 / -0.89 ns, ``link_clk`` -0.02 / -0.02 ns, hold +0.03 ns
   * - sign-off verdict
     - 03:04
     - DRC took 84 minutes of the 87

Sign-off
--------

``signoff run signoff/tsu_tile.toml -j 8 --record``::

  SIGNOFF FAIL tsu_tile (not signed off): 23 passed; failed: rtl, crossings, clocks; open: slack,
  electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Passed: design, size (44,058 logic cells), structure, antenna, placement, grid, bench (19 of 19),
equiv, parasitics, corners, coverage, constrained, exceptions, sdc, power (79.94 mW), gatesim (24
of 24), routing, macros, ir (0.12% on VDD, 0.14% on VSS), mutants (28 of 30, 19 of 20), lvs, drc
(density not checked) and goals. The failures:

- ``rtl``: ``nothing fails under the pending row tsu_tile:rtl:registers``. The register comparison
  itself passes on the final netlist.
- ``crossings``: ``synchroniser/u_*_fifo.write_gray: u_*_fifo.write_binary: matches no crossing``.
  This synthesis keeps each FIFO pointer's shared top bit under the Gray name, so the entry's
  binary names matched nothing. Every crossing was found and bounded.
- ``clocks``: the stale port-skew row (port skew in shift now passes), and clock-pin slew at the
  typical corner, 174.64 ps against 150 at 2 of 8,451 pins in each mode.

The closing commit removes the two stale rows, lists the clock-pin slew, and drops the binary
names from the crossing entry. The same views were then judged again in a clone of that commit
whose ``build/flow`` is this run's (``signoff run signoff/tsu_tile.toml -j 8 --only
crossings,clocks,rtl,slack,electrical``)::

  PASS  crossings    12 of 12 items passed, 64 s
  OPEN  electrical   15 of 19 items passed, 236 s
  OPEN  slack        41 of 42 items passed, 238 s
  PASS  rtl          6 of 6 items passed, 344 s
  OPEN  clocks       14 of 16 items passed, 415 s

So with the closing commit's configuration nothing fails, and three checks stay open under
their rows in ``signoff/pending``. That is not a sign-off.

The flow's final timing and sign-off's agree: ``core_clk`` at -0.560 ns in the flow against
-0.563 ns in sign-off, on the same endpoint.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func slow
     - -0.563 (5 endpoints, 0.911 in all)
     - +0.039
   * - func typical
     - +3.074
     - +0.061
   * - func fast
     - +4.456
     - +0.030
   * - shift slow
     - +15.576
     - +0.170
   * - shift typical
     - +16.810
     - +0.074
   * - shift fast
     - +17.522
     - +0.021

Worst setup path (sign-off's slow corner, read again in the flow with ``-fields {cap slew}``)::

  Startpoint: u_chan_switch.allocated$_DFF_PN0_
  Endpoint: u_chan_switch.io_rdata[6]$_DFF_PN0_
     8    0.205    0.097    0.175    6.690 ^ fanout8162/X (sg13g2_buf_16)
     4    0.095    0.097    0.171    6.862 v _63303_/Y (sg13g2_inv_8)
     4    0.057    0.095    0.217    7.079 v fanout8139/X (sg13g2_buf_4)
     1    0.069    1.395    1.175    8.253 ^ _65669_/Y (sg13g2_a221oi_1)
     1    0.117    2.163    2.311   10.564 v _65767_/Y (sg13g2_nand4_1)
                                    -0.563   slack (VIOLATED)

The last two gates exist in one size only in the kit, and each drives a single load over a long
wire. The global-route estimate read these nets short, and on routed nets every buffering move of
the ECO failed (RSZ-0075), so the ECO could only resize the cells around them.

Misses by class, before and after
---------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Clean run of 632bec4
     - This run
   * - setup, func slow
     - -2.200 ns, 395 endpoints, 170.8 ns in all
     - -0.563 ns, 5 endpoints, 0.911 ns in all
   * - hold, every corner and mode
     - met, worst +0.001 ns
     - met, worst +0.021 ns (shift fast)
   * - slew, slow corner
     - 112 pins, worst 2.741 ns against 0.595 (SRAM data input)
     - 5 pins, worst 3.686 ns against 2.507
   * - capacitance, slow corner
     - 136 pins, worst 487.5 fF against 300
     - 1 pin, 300.05 fF against 300
   * - fanout
     - 3 pins, worst 97
     - 1 pin, 9
   * - port skew of ``scan_clk`` in shift
     - 1.263 ns against 1.2
     - passes
   * - clock-pin slew at typical
     - passes
     - 2 pins at 174.64 ps against 150
   * - rtl register comparison
     - 123 registers differ, 93 without partner
     - passes (its only failure is the stale pending row)
   * - crossings
     - passes
     - one entry names registers that this synthesis merged away (the toml is corrected in the
       closing commit)
   * - hold cells
     - 1.08% of standard-cell area
     - 0.86% (558 cells, 9,111.9 um2)

Own checks
----------

``make final-checks`` ran beside the sign-off command.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset check, RTL and final netlist
     - pass
   * - scan shift, 8 chains of 1,053 to 1,055 flops
     - pass
   * - hold cells
     - pass, 0.86%
   * - clock report, slow
     - fail: ``core_clk`` skew 0.794 ns against 0.6 and insertion 2.705 ns against 2.70
       (earliest ``u_rx_buffer.u_sram/B_CLK`` 1.911, latest ``u_pipe_memory.wb_rd[4]/CLK``
       2.705); ``link_clk`` 0.479 / 2.598, ``port_clk`` 0.251 / 1.524, ``cfg_clk`` 0.009 / 2.515
   * - clock report, fast
     - pass, skew at most 0.425 ns
   * - bad inputs
     - every bad input failed its own check (reset, scan, hold, clock, placement and floorplan cases)

The clock tree left ``u_pipe_memory.wb_rd[1]`` on the trunk net ``clknet_7_0_0_core_clock_regs``,
with four leaf buffers over 316 x 411 um, instead of under a leaf buffer. That pin and one more
carry the 174.64 ps clock slew.

Hand-off views
--------------

``make handoff`` wrote every view from the final database, and the read-back check passed (239
pins, 241 in the LEF with the supplies, obstructions on Metal1 to TopMetal1, 114 clock-to-output
arcs compared). The timing read-back, one session per mode and corner from the hand-off netlist,
SPEF and SDC, against sign-off's worst slack::

  mode   corner   setup  signoff     hold  signoff  result
  func   slow    -0.563   -0.563   -0.038    0.039  FAIL
  func   fast     3.912    3.912    0.013    0.030  FAIL
  shift  slow    15.576   15.576    0.170    0.170  PASS
  shift  fast    17.522   17.522    0.021    0.021  PASS

Setup agrees exactly, and so does hold in shift, but func hold reads 77 ps low at the slow corner
and 17 ps low at the fast one. The hand-off netlist leaves out the 2,002 antenna diodes, whose pin
capacitance the SPEF then cannot place, and 174 drivers are unannotated; which of these moves the
func hold path was not found. It is listed in ``signoff/pending`` as ``handoff-timing``.
``make signoff`` stopped at that failure, so the bad-view cases were run afterwards with ``make -k
handoff-cases`` in the same clone, and every bad view failed its check.

The cause was found afterwards on the same views. The worst func hold path of the read-back ends at
``u_rx_buffer.u_sram/A_DIN[3]`` (-0.04 ns), a net with an SRAM antenna diode. read_spef reported the
diode pins as not found and left 123 drivers partly unannotated, which drops their nets' wire
capacitance. Writing the netlist from the same final database with the diodes kept (only fill
removed), ``make handoff`` with its views in a scratch folder then gave, against the same sign-off
folder::

  mode   corner   setup  signoff     hold  signoff  result
  func   slow    -0.563   -0.563    0.039    0.039  PASS
  func   fast     3.912    3.912    0.030    0.030  PASS
  shift  slow    15.576   15.576    0.170    0.170  PASS
  shift  fast    17.522   17.522    0.021    0.021  PASS

The final netlist now keeps the antenna diodes, and the timing read-back fails when the SPEF names
an instance pin that the netlist lacks. A bad view with one diode taken out of the netlist fails
that check (``FAIL timing: tsu_tile_slow.spef names 1 instance pins that tsu_tile.v lacks``). The
flattening of the port budgets was ruled out first: SDCs written with one corner loaded pick other
reference registers but gave the same worst slack at both corners.
