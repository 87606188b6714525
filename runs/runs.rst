Runs
====

Every run of the flow that decided something, newest last. Slacks are setup at the slow corner,
with 5% OCV and the specification's uncertainty, in the functional mode for each clock and in
shift for the worst path, at the stage that the third column names: after placement with
parasitics estimated from placement, at global route with parasitics estimated from the route, or
routed with extracted parasitics. Overflow is that of a global route with the flow's layer
adjustments. Hold is the worst hold slack at either corner, and DRC is counted by sign-off after
detailed routing. Cell area is the standard cells' area without the SRAMs. Each run's record is
named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS / TNS (ns)
     - link_clk WNS / TNS (ns)
     - port_clk WNS / TNS (ns)
     - cfg_clk WNS / TNS (ns)
     - Worst shift slack (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - :doc:`place_5943a5b`
     - 5943a5b
     - placement
     - -14.08 / -9032.37
     - -16.32 / -11266.17
     - 2.09 / 0
     - 1.44 / 0
     - -2.34
     - not yet
     - 0 (placer's estimate: 27.7% of tiles)
     - not yet
     - 960,237
     - 53.00% at the floorplan, 60% placed
   * - :doc:`place_bb2d411`
     - bb2d411
     - timing repair, stopped
     - -13.25 / -16,114 (all clocks, before timing repair)
     -
     -
     -
     - not measured
     - not yet
     - not measured
     - not yet
     - not measured
     - not measured
   * - :doc:`place_2366f7c`
     - 2366f7c
     - placement
     - -3.53 / -134.60
     - -6.30 / -506.19
     - 8.60 / 0
     - 18.31 / 0
     - 16.15
     - not yet
     - 0
     - not yet
     - 987,702
     - 53.00% at the floorplan, 60% placed
   * - :doc:`place_86ca249`
     - 86ca249
     - placement
     - -0.27 / -1.71
     - 0.02 / 0
     - 8.55 / 0
     - 18.34 / 0
     - 16.23
     - not yet
     - 0
     - not yet
     - 965,257
     - 53.00% at the floorplan, 60% placed
   * - :doc:`place_sram_output_load`
     - 0dfccba (reverted)
     - placement; shift report stopped
     - -0.02 / -0.03
     - -0.02 / -0.02
     - 8.65 / 0
     - 18.41 / 0
     - 432 unconstrained endpoints
     - not yet
     - not measured
     - not yet
     - not measured
     - 53.00% at the floorplan
   * - :doc:`place_9b4730a`
     - 9b4730a
     - placement (CI, clean clone)
     - -0.22 / -1.47
     - 0.05 / 0
     - 8.59 / 0
     - 18.27 / 0
     - 16.28
     - not yet
     - not measured
     - not yet
     - 966,101
     - 53.00% at the floorplan, 60% placed
   * - :doc:`place_6e951f3`
     - 6e951f3 (side folder)
     - placement
     - 0.01 / 0
     - 0.07 / 0
     - 8.59 / 0
     - 18.27 / 0
     - 16.28
     - not yet
     - not measured
     - not yet
     - 961,400
     - 53.00% at the floorplan, 60% placed
   * - :doc:`route_b0fb57a`
     - 9b4730a to 9bc1b15 (working folder)
     - routed, ECO, GDS, sign-off run
     - -10.32 / -3238.95 (sign-off: -12.56)
     - -3.90 / -81.71
     - 8.59 / 0
     - 18.27 / 0
     - 14.29
     - -0.03 (sign-off: -0.024, fast corner)
     - 0 (41 extra iterations)
     - 142 (M4.d 52, M5.d 90)
     - 1,060,214
     - 53.00% at the floorplan
   * - :doc:`floorplan_regfile_west`
     - 9bc1b15 (side folder)
     - global route
     - -0.82 (all groups: TNS -26.1)
     - -0.37
     - not read
     - not read
     - not read
     - -0.13
     - 0 (8 extra iterations)
     - not yet
     - 1,053,949
     - 53.00% at the floorplan
   * - :doc:`signoff_632bec4`
     - 632bec4 (clean checkout, ``make signoff``)
     - routed, ECO, GDS, sign-off run
     - -1.32 / -28.69 (sign-off: -1.86)
     - -1.18 / -1.80 (sign-off: -2.20)
     - 8.56 / 0
     - 18.45 / 0
     - 15.28 (sign-off: 15.11)
     - +0.02 (sign-off: +0.001, fast corner)
     - 0 (7 extra iterations)
     - 0
     - 1,054,221
     - 53.00% at the floorplan
   * - :doc:`cts_chains`
     - 632bec4 placement, tree stage of dff84a0 (side folder)
     - routed, not finished
     - -1.14 / -26.94 (global route: -0.38 / -18.20, all groups)
     - -1.32 / -2.35
     - 8.56 / 0
     - 18.44 / 0
     - not read
     - +0.04 (slow corner, routed)
     - 0 (7 extra iterations)
     - not run
     - not read
     - 53.00% at the floorplan
   * - :doc:`closure_trials`
     - side folders on the databases of cts_chains and of the closing run
     - global route, ECO
     - global route: -1.75 before repair, -0.15 after; ECO on routed: -2.36 to -0.29 estimated
     - included in the first column
     - not read
     - not read
     - not read
     - +0.05 (global route)
     - 0
     - 0 router violations after the ECO
     - not read
     - 53.00% at the floorplan
   * - :doc:`signoff_708752c`
     - 708752c (clean checkout, ``make signoff``, the previous closing run)
     - routed, two ECO rounds, GDS, sign-off run
     - -0.56 / -0.89 (sign-off: -0.563)
     - -0.02 / -0.02 (sign-off: -0.023)
     - 8.47 / 0
     - 18.40 / 0
     - 15.58 (sign-off: 15.58)
     - +0.03 (sign-off: +0.021, shift fast corner)
     - 0 (7 extra iterations)
     - 0 (density rules not run)
     - 1,061,368
     - 53.00% at the floorplan
   * - :doc:`signoff_a05750a`
     - a05750a (clean clone moved forward, sign-off at fb60ba9, the closing run)
     - routed, three ECO rounds, GDS, sign-off run
     - -0.02 / -0.02 (sign-off: -0.022)
     - +0.22 / 0
     - +8.49 / 0
     - +18.41 / 0
     - 15.80 (sign-off: 15.80)
     - +0.03 (sign-off: +0.026, func fast corner)
     - 0 (extra iterations)
     - 0 (density rules not run)
     - 1,093,323
     - 53.00% at the floorplan
   * - :doc:`signoff_76b1d32`
     - 76b1d32 (clean clone, ``make signoff`` unchanged; release 1.0, :doc:`release_1_0`)
     - routed, four ECO rounds, GDS, sign-off run and release run
     - +0.09 / 0 (sign-off: +0.051, at ``link_clk``)
     - +0.05 / 0
     - +8.49 / 0
     - +18.41 / 0
     - 15.82 (sign-off: 15.818)
     - +0.03 (sign-off: +0.029, func and shift fast corner)
     - 0 (extra iterations)
     - 0 (density rules not run)
     - 1,093,432
     - 53.00% at the floorplan
   * - :doc:`rebuild_4e88351`
     - 4e88351 (clean clone, ``make signoff``, release 1.0 rebuilt)
     - stopped in the third ECO round (DRT-0352 after a congested incremental route)
     - routed -0.05 / -0.06; -0.35 / -1.31 after the second round
     - routed +0.17
     - not reached
     - not reached
     - not reached
     - not reached
     - 0 at global route; congested in the third round's incremental route
     - not reached
     - not reached
     - 53.00% at the floorplan
   * - :doc:`rebuild_739ba40`
     - 739ba40, advanced to becd0e4 and ce7ccc1 (clean clone, ``make signoff``; release 1.1, :doc:`release_1_1`)
     - routed, four ECO rounds, GDS, sign-off run and release run
     - +0.15 / 0 (routed before the ECO: +0.12; sign-off: +0.145, at ``core_clk``)
     - +0.33 / 0
     - +8.49 / 0
     - +18.42 / 0
     - 15.79 (sign-off: 15.793)
     - +0.02 (sign-off: +0.028, shift fast corner)
     - 0 (extra iterations), 0 in every incremental route
     - 0 (density rules not run)
     - 1,094,384
     - 53.00% at the floorplan
   * - :doc:`rebuild_c37cea3`
     - c37cea3 (clean clone, ``make signoff``, not advanced)
     - routed, three ECO rounds and a fourth with nothing to mend, GDS, sign-off run (SIGNOFF FAIL)
     - +0.13 / 0 (routed before the ECO: -0.11; sign-off: +0.134)
     - +0.20 / 0
     - +8.53 / 0
     - +18.43 / 0
     - 15.94
     - -0.0017 (sign-off, shift fast corner, ``scan_in[5]``)
     - 0
     - 0 (density rules not run)
     - 1,094,858
     - 53.00% at the floorplan
   * - :doc:`power_recovery` (78dec12 in the branch's working tree)
     - 78dec12
     - placement, then four tree attempts judged on the tree stage's estimate
     - +0.03 / 0 at placement
     - at placement, in the same figure
     -
     -
     - placement report clean
     -
     -
     -
     - 891,263 at placement
     - 50.89% at the floorplan
   * - :doc:`power_recovery` (clean build of 82ff0b9)
     - 82ff0b9
     - global route, stopped: overflow 2 after the electrical repair
     - worst of all groups -10.57 (``link_tx``, nets detoured by the congested route), TNS of all -1206.68
     -
     -
     -
     -
     - -0.24
     - 2
     -
     - 1,007,255 after the tree stage
     - 50.89% at the floorplan
   * - :doc:`rebuild_a6db8a6`
     - a6db8a6
     - routed, signed off: SIGNOFF FAIL (crossings, clocks)
     - 0.248 / 0
     - 0.350 / 0
     - 8.500 / 0
     - 18.350 / 0
     - 15.991
     - 0.025
     - 0
     - 0
     - 1,052,227
     - 50.89% at the floorplan
   * - :doc:`power_recovery` (clean build of 3db72b0)
     - 3db72b0
     - routed, signed off: SIGNOFF FAIL (crossings, clocks)
     - 0.19 / 0
     - 0.65 / 0
     - 8.43 / 0
     - 18.36 / 0
     - 16.256
     - 0.018
     - 0
     - 0
     - 1,013,781
     - 50.89% at the floorplan
   * - :doc:`power_recovery` (clean build of df7d906)
     - df7d906
     - routed, signed off: SIGNOFF PASS
     - 0.47 / 0
     - 0.97 / 0
     - 8.38 / 0
     - 18.34 / 0
     - 16.142
     - 0.035
     - 0
     - 0
     - 1,023,483
     - 50.89% at the floorplan
   * - :doc:`power_recovery` (clean build of e7d483c)
     - e7d483c
     - routed, signed off: SIGNOFF FAIL (one open net, one clock pin's slew)
     - 0.27 / 0
     - 0.99 / 0
     - 8.53 / 0
     - 18.25 / 0
     - 16.144
     - -0.250 (the open net)
     - 0
     - 0
     - 994,122
     - 50.89% at the floorplan
   * - :doc:`power_recovery` (clean build of 16a43af), :doc:`release_1_2`
     - 16a43af
     - routed, signed off: SIGNOFF PASS, and the release run
     - 0.11 / 0
     - 0.87 / 0
     - 8.50 / 0
     - 18.24 / 0
     - 16.271
     - 0.037
     - 0
     - 0
     - 994,150
     - 50.89% at the floorplan
   * - :doc:`release_1_3`
     - ab04ab9, ECO rounds from a3f7a70 (the earlier build)
     - routed; the build's sign-off run failed on one crossing entry (mended in f1fe521), and the
       release run with f1fe521's configuration gave SIGNOFF PASS
     - 0.58 / 0
     - 1.04 / 0
     - 8.51 / 0
     - 18.11 / 0
     - 16.722
     - 0.043
     - 0
     - 0
     - 986,954
     - 50.90% at the floorplan
   * - :doc:`release_1_3`
     - f0288dd
     - routed, signed off: one uninterrupted ``make signoff`` from a clean clone, SIGNOFF PASS,
       and the release run
     - 0.33 / 0
     - 0.99 / 0
     - 8.49 / 0
     - 18.11 / 0
     - 16.719
     - 0.041
     - 0
     - 0
     - 987,037
     - 50.90% at the floorplan
   * - :doc:`release_1_4`
     - 88606f2
     - routed, signed off: one uninterrupted ``make signoff`` from a clean clone, SIGNOFF PASS,
       and the release run
     - 0.31 / 0
     - 1.05 / 0
     - 8.50 / 0
     - 18.11 / 0
     - 16.703
     - 0.043
     - 0
     - 0
     - 986,999
     - 50.90% at the floorplan

The power grid's own record is :doc:`floorplan_power_grid`, the first sign-off run's is
:doc:`signoff_first_pass` (on the working-folder tile) and the RTL freeze's is :doc:`rtl_freeze`.
:doc:`rtl_names` records the register names of the synthesized arrays and
:doc:`parasitics_correlation` the flow's estimated against extracted wire capacitance, and
:doc:`route_electrical` the electrical repair at global route, judged there in a side folder.
:doc:`timing_correlation` compares the flow's timing with sign-off's on one database. The picture
``routed.png`` is the final layout of build 1 of run rebuild_739ba40, with supply straps hidden,
as ``flow/finish.tcl`` saves it, and ``link_tx_placed.png`` shows the placed ``link_tx`` of run
signoff_708752c (``flow/module_picture.py``). ``placed.png`` is the placed layout of run place_86ca249, and ``placed_6d154a4.png`` that of the
clean build of 6d154a4 (:doc:`power_recovery`). ``routed_a6db8a6.png`` is the final layout of the
clean build of a6db8a6 (:doc:`rebuild_a6db8a6`), ``routed_e7d483c.png`` that of the clean build
of e7d483c (:doc:`power_recovery`), ``routed_16a43af.png`` that of the clean build of 16a43af,
the release 1.2 build (:doc:`release_1_2`), ``routed_a3f7a70.png`` that of the earlier,
resumed release 1.3 build, ``routed_f0288dd.png`` that of the release 1.3 build of f0288dd
(:doc:`release_1_3`), and ``routed_88606f2.png`` that of the release 1.4 build of 88606f2
(:doc:`release_1_4`).

.. image:: routed.png
