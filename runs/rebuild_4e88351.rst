Clean rebuild of release 1.0 (commit 4e88351)
=============================================

``make signoff`` was run on a clean clone of commit 4e88351 in an empty build folder, on a fresh
machine of the same kind as the release build's (15 cores). It stopped after 3 h 02 min in the third
ECO round, so there is no GDS and no sign-off from it. The released tile did not rebuild from its
own committed flow.

What the run printed
--------------------

::

  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  ...
  [INFO ANT-0002] Found 2 net violations.
  [INFO GRT-0015] Inserted 2 diodes.
  ...
  [ERROR DRT-0352] Input route guides are congested.
  Error: eco.tcl, 165 DRT-0352
  make: *** [flow/Makefile.route.inc:57: build/flow/5_eco3.odb] Error 1

The first detailed route of the third round finished. The antenna check then found two nets,
``repair_antennas`` added two diodes, and the reroute refused the guides of an incremental global
route that had ended congested. ``-allow_congestion`` had let that route pass without its overflow
being read.

Stage by stage
--------------

Func mode, slow corner, with sign-off's scaled extraction from the routed stage on. The release
build is the closing run of 76b1d32 (runs/signoff_76b1d32.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Release build (76b1d32)
     - Clean rebuild of 4e88351
   * - placement
     - 9,565 buffers in 2,767 nets; -4.87 ns, then +0.01
     - the same
   * - clock trees
     - setup +0.04, hold +0.04
     - the same
   * - global route
     - -1.09 ns read, -0.00 after repair, hold +0.04
     - the same
   * - detailed route
     - 0 violations, 45 min
     - 0 violations, 47 min
   * - routed timing
     - core_clk -0.06 / -0.06, link_clk +0.06
     - core_clk -0.05 / -0.06, link_clk +0.17
   * - ECO round 1
     - 395 misses, 714 nets rerouted; core_clk -0.35 / -1.84
     - 382 misses, 614 nets; core_clk -0.50 / -2.59
   * - ECO round 2
     - 88 misses, 51 nets; -0.36 / -1.64
     - 88 misses, 233 nets; -0.35 / -1.31
   * - ECO round 3
     - 38 misses, 15 nets; +0.09
     - 50 misses; setup repair from -0.351 to +0.042 on its estimate; 224 nets; congested
       incremental route; DRT-0352

Slack is worst / total negative in ns, and a miss is an electrical violation counted at the start
of the round. The two builds agree through global route and part at the detailed route. A closure
that stood at +0.05 ns after four ECO rounds did not survive that difference.

After the second round of the rebuild the worst endpoints were ``u_chan_switch.io_rdata[12]``
(-0.35 ns), ``[15]`` and ``[7]`` (-0.29), ``u_port_block.io_rdata[7]`` (-0.18),
``u_chan_switch.io_rdata[11]`` (-0.12) and ``[17]`` (-0.08), then ``u_event_unit.event_flag[0]``
(+0.04) and ``u_core_pipe.u_lmem_1.u_sram/A_MEN`` (+0.09), followed by many ``u_link_tx.read_row``,
``read_column`` and ``search_slot`` endpoints within 0.5 ns. The ``io_rdata`` endpoints have been
the worst in every closing run since 708752c.

Causes
------

* The incremental global routes of the ECO ran with ``-allow_congestion`` and their overflow was
  never read, so a congested route reached the detailed router.
* The third round's detailed placement moved cells that repair had not touched (681 um in all, up
  to 21 um), which ripped up 224 nets against 15 in the release build.
* The first and second rounds gave the nets that repair added no parasitic estimate, so the
  resizer took them for bare pins and the first round made setup worse.
* The routed database missed setup before any ECO round, so the closure rested on the rounds.

The fixes and the builds that followed are in runs/rebuild_739ba40.rst.
