First routed tile (working folder, stages of commits b0fb57a to 0de1357)
========================================================================

This is the first run that went through the clock tree, routing, the ECO and the final stage to a
GDS, and the one that the sign-off report of :doc:`signoff_first_pass` judges. It did not come
from one clean checkout, so its inputs are listed stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Scripts as in
   * - synthesis, floorplan, placement
     - 9b4730a (the placed figures equal runs/place_9b4730a.rst); the read-data register move of
       6e951f3 is not in it
   * - clock tree
     - b0fb57a, with ``-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16}`` added to
       ``clock_tree_synthesis``, which b0fb57a then left out again
   * - global route, detailed route
     - 0de1357
   * - ECO, fill and GDS
     - 9bc1b15, less the ECO's antenna round and the layout picture, which were added after this
       run; the ECO already had its 1 ns setup bound and the flow SDC's late reset arrival counted
       from the port

A run of ``make signoff`` from a clean checkout of 0de1357 was started as well. Its global route
had not converged after 50 extra iterations with the trunk rule on 171 nets; the router then took
the rule off one net (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clknet_7_85_0_core_clock_regs``) and began another 50. It was stopped there, 70 minutes into the
route stage, because the working-folder run below had already shown the routed timing it would
reach.

Clock tree
----------

Slow corner, placement parasitics, from the tap step of ``flow/cts.tcl``:

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Mean arrival (ns)
     - Latest arrival (ns)
   * - core_clk
     - 4,537
     - 2.332
     - 2.455
   * - link_clk
     - 3,306
     - 2.577
     - 2.849
   * - port_clk
     - 485
     - 1.490
     - 1.674
   * - cfg_clk
     - 110
     - 0.748
     - 0.755

The larger buffers lengthened the link tree (latest arrival 2.849 ns against 2.705 ns in the
trial of runs/cts_trial_86ca249.rst), so b0fb57a dropped them again. Every SRAM clock but the
link port of ``u_rx_buffer`` (2.585 ns against a mean of 2.577 ns, three levels up, then blocked
by the fanout limit) arrives ahead of its domain's mean. After repair: setup -0.13 ns (core_clk,
the read-data register of ``u_lmem_0``, see :doc:`place_6e951f3`), hold +0.05 ns, design area
2,172,547 um2 with the SRAMs.

Routing
-------

Global route reached zero overflow after 41 extra iterations (about 25 minutes), with the trunk
rule on 162 clock nets and 1,242 antenna diodes at the SRAM edges. Antenna repair then needed four
rounds. Detailed route took 24,827, 4,109, 3,582, 46 and 0 violations over five iterations,
found 25 nets over the antenna rule, and after one more round of diodes ended at 0 violations.
The route stage took 103 minutes on six threads.

The timing did not survive. With parasitics estimated from global route the worst setup slack was
-5.09 ns, and after extraction of the routed database (``make route``, slow corner):

.. list-table::
   :header-rows: 1

   * - Group
     - After the tree (placement parasitics)
     - Routed, extracted
   * - core_clk setup WNS / TNS (ns)
     - -0.13 / -0.62
     - -10.39 / -3217.76
   * - link_clk setup WNS / TNS (ns)
     - 0.00 / 0
     - -3.84 / -79.57
   * - reset bounds (path_delay) setup WNS (ns)
     - 1.18
     - -0.47
   * - core_clk hold WNS, slow / fast (ns)
     - 0.14 / 0.05
     - -0.30 / -0.51
   * - shift scan_clk hold WNS, fast (ns)
     - 0.05
     - -0.51

The worst path is the wakeup path of the plan's known risks, from ``u_pipe_execute.ma_addr[8]``
to ``u_event_unit.event_flag[6]``. Two of its nets carry 0.38 and 0.40 pF::

  u_core_pipe.u_pipe_execute.ma_addr[8]$_DFF_P_/Q   2.63    5.36 ^
  _50027_/Y (sg13g2_nor2_2)                         3.04    8.40 v
  _87950_/Y (sg13g2_a21oi_1)                        5.21   16.91 ^
  _88036_/Y (sg13g2_nor2_1)                         3.35   20.26 v
                                                          -10.39   slack (VIOLATED)

The net from ``_87950_`` at (1556.6, 396.9) um to ``_88036_`` at (1559.0, 835.4) um should be a
440 um vertical wire, but its route guides run from x = 468 to 1562 um. The register-file pair
sat back to back in the middle of the core band (x 1008 to 1711 um, y 483 to 797 um with halos
from 463 to 817 um), a 314 um wall that neither vertical layer crosses, and the only other way
round in the band, between the pair and the transmit buffer, is a 273 um channel full of pipeline
logic. So the pipeline's north-south nets went round the west end of the pair.

The fix is in the floorplan, not in an ECO: the register files move to the west edge of the core
band, which leaves one open stretch of about 1,270 um between them and the transmit buffer (see
:doc:`floorplan_regfile_west`).

ECO and final stage
-------------------

A setup miss of 10 ns is not the ECO's work, so ``flow/eco.tcl`` now repairs setup only within
1 ns and otherwise repairs hold alone. Here it inserted 18 hold buffers, which took the worst hold
slack from -0.51 to +0.02 ns with the routed extraction on unchanged nets, and changed 665 nets for
the incremental route.
