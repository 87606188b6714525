Where the power and area of release 1.1 go
==========================================

The figures come from the clean build of c37cea3 (runs/rebuild_c37cea3.rst), read on 2026-12-22
with the commands of ``make power-area``: ``scripts/area_classes.tcl`` on its final database and
``scripts/power_groups.py`` on its sign-off power check's per-instance table. That build failed
sign-off on one hold endpoint (1.7 ps) and the project's clock report, so its power and area stand for the
release's as built, not for a signed-off run. Release 1.1's build 1 gave 80.52 mW and
1,094,384 um2 on the same workload, within 0.3% of the figures below.

Power
-----

Sign-off's power check, typical corner, on the workload run: 80.326 mW in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - ``clock_power_mw``
     - 36.037
   * - ``sequential_power_mw``
     - 35.700
   * - ``combinational_power_mw``
     - 3.633
   * - ``macro_power_mw``
     - 4.956
   * - ``internal_power_mw``
     - 64.361
   * - ``switching_power_mw``
     - 15.948
   * - ``leakage_power_mw``
     - 0.017

By class of cell, from the per-instance table:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Share
   * - Clock buffers
     - 1,614
     - 23.019
     - 12.894
     - 44.7%
   * - Flip-flops
     - 8,433
     - 35.339
     - 0.295
     - 44.4%
   * - SRAMs
     - 9
     - 4.944
     - 0.009
     - 6.2%
   * - Repair buffers
     - 7,427
     - 0.230
     - 1.334
     - 1.9%
   * - Wire buffers
     - 2,437
     - 0.360
     - 0.707
     - 1.3%
   * - Logic
     - 138,386
     - 0.282
     - 0.642
     - 1.2%
   * - Hold cells, clock gates, latches, port buffers, ties
     -
     - 0.187
     - 0.067
     - 0.3%

The cell counts of this table include fillers and other cells without power in the logic row.
The largest groups are the ``core_clk`` tree (21.0 mW) and the ``link_clk`` tree (13.3 mW), and
the flip-flops of ``u_chan_switch`` (11.1 mW), ``u_link_tx`` (10.8 mW), ``u_core_pipe`` (4.1 mW)
and ``u_port_block`` (3.5 mW). The SRAMs' 5.0 mW is nearly all the local-memory banks (4.4 mW).
So 89% of the power goes into the clock trees and the clock pins of flip-flops that they clock on
every edge, which is what register clock gating attacks. Switching power on signal nets is under
4 mW.

Area
----

Standard-cell area by class, 1,094,857.9 um2 in all:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share
   * - Scan flip-flops
     - 8,433
     - 536,224
     - 49.0%
   * - Flip-flops without scan
     - 0
     - 0
     - 0
   * - Logic
     - 35,608
     - 306,991
     - 28.0%
   * - Clock buffers
     - 1,615
     - 72,578
     - 6.6%
   * - Repair buffers
     - 7,427
     - 59,567
     - 5.4%
   * - Tie cells
     - 7,729
     - 56,094
     - 5.1%
   * - Wire buffers
     - 2,436
     - 40,592
     - 3.7%
   * - Hold cells
     - 737
     - 12,011
     - 1.1%
   * - Antenna diodes
     - 1,439
     - 7,833
     - 0.7%
   * - Port buffers
     - 234
     - 1,718
     - 0.2%
   * - Clock gates, clock muxes and lock-up latches
     - 43
     - 1,250
     - 0.1%
   * - Synthesis buffers
     - 0
     - 0
     - 0

The target of 1,000,000 um2 asks for 94,900 um2 less. The flip-flops cannot shrink without cutting
function. The recirculating multiplexers in the logic, the repair and wire buffers and the tie
cells are where area can go.
