Register files out of the middle of the core band (commit 9bc1b15)
==================================================================

The first routed tile (:doc:`route_b0fb57a`) lost its timing to detours round the register-file
pair, which stood back to back in the middle of the core band. No vertical layer crosses a macro,
so the pair (703 x 314 um with its 40 um channel, 354 um high with halos) was a wall across the
band, and the only other way round was a 273 um channel between the pair and the transmit buffer.

Two placements of the pair were taken from the same synthesized netlist through placement, the
clock tree and global route, each in a side folder on six threads, with the clock-tree script of
b0fb57a (trunk rule of double width and spacing on nets of 400 um or more) and the placement of
6e951f3. Neither was routed in detail.

.. list-table::
   :header-rows: 1

   * - Run
     - Middle of the band (:doc:`route_b0fb57a`)
     - Against the west edge
     - East of the route table (9bc1b15)
   * - Pair's x range (um)
     - 1008 to 1711
     - 10 to 713
     - 287 to 990
   * - Placed setup WNS, slow (ns)
     - -0.22
     - -0.04
     - -0.01
   * - Setup WNS after the tree and repair (ns)
     - -0.13
     - -0.07
     - -0.70
   * - Latest clock arrival, core / link (ns)
     - 2.455 / 2.849
     - 2.728 / 2.635
     - 2.684 / 3.065
   * - Nets with the trunk rule
     - 162
     - 38
     - 32
   * - Extra global-route iterations to zero overflow
     - 41
     - 34
     - 8
   * - Setup WNS / TNS at global route (ns)
     - -5.09 / -967.1
     - -3.74 / -209.3
     - -0.84 / -26.1
   * - Hold WNS at global route (ns)
     - -0.51
     - -0.13
     - -0.13

The west-edge placement freed the pipeline, whose worst path at global route became -0.30 ns,
but it cut ``link_rx`` off from its route table: the worst path then ran from
``u_link_rx.link_enable`` to ``u_link_rx.buffer_wdata`` at -3.64 ns, with fanout buffers driving
0.24 pF. Standing the pair east of the route table keeps a 277 um corridor along the west edge
for ``link_rx`` and left the worst estimated paths at -0.82 ns (``u_chan_switch.tx_addr``,
core_clk) and -0.37 ns (``u_link_rx.buffer_wdata``, link_clk), which is in reach of repair after
extraction.

The CI run of a clean checkout of 9bc1b15 placed the chosen floorplan at, in the placement
report's func mode at the slow corner: core_clk -0.13 / -0.14 ns (WNS / TNS), link_clk +0.04 ns,
port_clk +8.59 ns, cfg_clk +18.45 ns, and shift +16.23 ns.

Still open from these runs:

* The link tree's latest arrival rose to 3.065 ns at placement parasitics in the chosen
  placement, against the 2.7 ns target. It has to be measured on the routed, extracted database
  before it is worked on.
* Setup after the tree fell to -0.70 ns. The paths were not read in this run.
* These runs used the double-width trunk rule, which the committed script no longer uses
  (:doc:`signoff_first_pass`).
