First placement (commit 5943a5b)
================================

The first run of the flow through placement, on the RTL of commit 5943a5b, gave 44,210 cells before
scan on a core of 2692.32 x 1285.20 um at 53.00%. Placement ran without timing repair, so the
slacks below are those of ``repair_design`` alone. Its database was read afterwards for the three
questions it raised: the two failing clocks, the congestion that the placer reported, and the reset
bound in shift.

.. list-table::
   :header-rows: 1

   * - Group (func, slow)
     - WNS (ns)
     - TNS (ns)
   * - core_clk
     - -14.08
     - -9032.37
   * - link_clk
     - -16.32
     - -11266.17
   * - port_clk
     - 2.09
     - 0
   * - cfg_clk
     - 1.44
     - 0
   * - shift, path delay (reset pins)
     - -2.34
     - -57.86

Failing paths
-------------

The worst core_clk path runs from ``u_core_pipe.u_pipe_execute.ma_addr[6]`` to
``u_chan_switch.tx_addr[0]`` through 34 cells, 16 of them ``sg13g2_buf_1`` fanout buffers that
``repair_design`` strung one after another. The RTL owners have since shortened the EX stage, staged
the I/O writes, and taken the channel-end decisions from registers (commits c51381d, bb2d411 and
2366f7c).

The worst link_clk path was not a link path at all. It started at
``u_tx_desc_fifo.storage[0][1]``, clocked by core_clk, and ended at
``u_link_tx.table_words[20][1]``, so it was a crossing that the crossing constraints had missed::

  Startpoint: u_tx_desc_fifo.storage[0][1]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_link_tx.table_words[20][1]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by link_clk)
  Path Group: link_clk
   199.98  199.98   clock core_clk (rise edge)
   200.00  200.00   clock link_clk (rise edge)
           -16.32   slack (VIOLATED)

With no bound on it, the timer compared edges 20 ps apart. Those constraints found crossings by
register name patterns, and this one slipped through. They now find every crossing from the
netlist's structure, and the placement checks fail if any path between two functional clocks is
left without a bound. The path is still long under its proper bound (one link period): the FIFO's
read data passes 27 cells of table logic before its first link register, which the
``link_tx`` restructuring addresses.

The shift miss is the reset of the core domain, which reaches every core register through the
bypass in ``u_core_reset_sync`` and then a chain of ``sg13g2_buf_1`` fanout buffers::

  core_rst_n (in) -> input7631 (buf_1) -> _55228_ (inv_1) -> _55231_ (a21oi_1)
    -> fanout12075 (buf_1) -> max_cap12076 (buf_8) -> fanout11898 -> fanout11829
    -> fanout11816 -> fanout11815 (buf_1) -> ... -> cfg_rdata[1]/D     10.48 ns against 8.14

Congestion
----------

Routability-driven global placement ran seven rounds and gave up::

  [INFO GPL-0042] Number of overflowed tiles: 24687 (27.74%)
  [INFO GPL-0047] Routability iteration weighted routing congestion: 1.2072
  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The placer's estimate is RUDY, which spreads each net's wire over its bounding box. The
same map was dumped from the placed database (430 x 207 bins of 6.3 um): 20,895 bins are over 100%, and
20,886 of them lie on an SRAM or its 20 um halo, where Metal1 to Metal4 are blocked. Only 9 bins
in the cell area are over. A trial global route of the same database (in a scratch copy) routed
with no overflow at all:

.. list-table::
   :header-rows: 1

   * - Trial global route
     - Overflow
     - Use of Metal2 / Metal3 / Metal4 / Metal5
     - Wire length (um)
   * - platform tracks, adjustment 0.05 on every layer
     - 0
     - 29% / 36% / 5% / 10%
     - 4,963,152
   * - platform tracks, 0.65 / 0.5 / 0.15 / 0.15
     - 0
     - 50% / 49% / 20% / 27%
     - 5,270,013
   * - tracks on the cells' grid, 0.65 / 0.5 / 0.15 / 0.15
     - 0
     - 54% / 47% / 24% / 24%
     - 5,406,847

So the routability rounds chased the SRAM footprints, which no inflation of cells can clear, and
only cost run time and area. Placement now runs without them, and the trial global route is the
judge. The later runs keep the tighter adjustments, which leave the detailed router room on Metal2
and Metal3, and tracks on the cells' grid (0.48 um across, 0.42 um up, nine tracks to a row) in
place of the platform's, whose Metal2 and Metal4 pitches of 0.42 um miss the 0.48 um sites.
