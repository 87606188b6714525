Buffer chains from setup repair after the clock tree
====================================================

The clean-checkout ``make signoff`` run of commit 632bec4 ended its clock-tree stage at -0.70 ns
(TNS -1.08 ns) of core_clk setup at the slow corner, with placement parasitics. The worst path,
read from ``flow/route_timing.tcl`` on the same database (side folder, ``FLOW_STAGE=4_cts``):

::

   Startpoint: u_chan_switch.order_read_pointer[3]$_DFFE_PN0P_
   Endpoint: u_chan_switch.tx_addr[7]$_DFF_P_
      1.10    5.23 v _51400_/Y (sg13g2_nand4_1)
      0.47    5.70 ^ _51410_/Y (sg13g2_nand4_1)
      0.22    5.92 ^ rebuffer15743/X (sg13g2_buf_1)
      0.12    6.04 ^ rebuffer15742/X (sg13g2_buf_1)
      ...     (29 more buf_1, each driving only the next)
      0.20    9.44 ^ rebuffer15646/X (sg13g2_buf_1)
     10.97   data arrival time
     -0.70   slack (VIOLATED)

Setup repair in ``flow/cts.tcl`` had strung 31 buffers on the path, 3.5 ns of it. The placement
stage already removes such chains (``flow/buffer_chains.tcl``: every run of four or more buffers
that starts at a repair buffer and in which each buffer drives only the next) and repairs the path
again; the placed database of this run had none. The clock-tree stage now sources the same script
after its setup repair and before hold repair.

Run
---

Side folder, ``flow/cts.tcl`` and then ``flow/route_global.tcl`` on the placed database of the
same floorplan (commit 9bc1b15 scripts up to placement, identical figures to the clean run's at
every line compared: -1.30 ns after the tree, -0.70 ns after repair, -0.84 ns at global route),
with 4 threads.

.. list-table::
   :header-rows: 1

   * - Point
     - Without chain removal (clean run of 632bec4)
     - With chain removal
   * - buffer chains after the clock-tree stage
     - 1 of 31 buffers
     - 0 (31 removed, 39 buffers added by repair_design on 8 nets, 1 by setup repair)
   * - setup after repair, slow, placement parasitics
     - -0.70 ns, TNS -1.08 ns
     - 0.00 ns, TNS 0.00 ns
   * - hold after repair (worst of both corners)
     - +0.04 ns
     - +0.04 ns (693 hold buffers)
   * - design area after the stage
     - 2,167,849 um2
     - 2,167,980 um2
   * - global route: overflow, extra iterations
     - 0, 7
     - 0, 7
   * - global route: setup WNS / TNS (all groups), hold
     - -0.84 / -26.12 ns, -0.13 ns
     - -0.38 / -18.20 ns, -0.10 ns

Worst paths at global route after the change (global-route parasitics, slow corner): core_clk
-0.38 ns from ``u_chan_switch.order_read_pointer[3]`` through the channel-end order logic to
``g_chanend[1].u_chanend.entry_slot[0][4]``, with launch clock 2.15 ns against capture 1.93 ns and
nine fanout buffers on the way; link_clk -0.36 ns from ``u_link_rx.in_data[5]`` through the
SEC-DED decode to ``buffer_wdata[3]``, launch 2.29 ns against capture 2.07 ns. The sign-off
command's closing notes (section "ihp-sg13g2, at size") report setup reading about 0.6 ns worse at
global route than once extracted; that has not been measured on this design, and these paths are
left for the routed extraction and the ECO. The fix is not yet in a full run.

Routed
------

The same side folder was then routed with ``flow/route_detail.tcl`` (4 threads; 0 violations
after the antenna round) and extracted with ``flow/route_timing.tcl`` (``FLOW_STAGE=5_route``,
func). Slow corner, extracted:

.. list-table::
   :header-rows: 1

   * - Group
     - Without chain removal (clean run of 632bec4)
     - With chain removal
   * - core_clk setup WNS / TNS
     - -1.32 / -28.64 ns
     - -1.14 / -26.94 ns
   * - link_clk setup WNS / TNS
     - -0.95 / -1.57 ns
     - -1.32 / -2.35 ns
   * - hold, slow corner (core_clk, link_clk)
     - +0.02, +0.06 ns
     - +0.04, +0.11 ns

The chain's path is gone from the routed report, but extraction reads both clocks about 0.8 to
0.9 ns worse than the global-route estimate. The worst routed core_clk path now runs from
``u_core_pipe.u_pipe_execute.ma_addr[10]`` to ``u_chan_switch.io_rdata[3]``, with 2.77 ns in one
``sg13g2_nand4_1`` (``_66084_``) and 1.55 ns in another (``_66127_``), each driving one load
across a long net (the half-perimeter of the pins is 775 um and 472 um, with no buffer); the
link_clk path is the pass-through FIFO read of ``u_link_tx`` (``pass_head``). Timing repair
sees these nets only through placement or global-route estimates, which is the next thing to mend.

