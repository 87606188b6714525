Placement from a clean checkout (commit 9b4730a)
================================================

This is the CI run of the flow through placement on a fresh clone of commit 9b4730a, with the RTL
after all the timing restructures and bench fixes, and the SRAM output registers loaded after a
read. It took about ten minutes from synthesis to the timing reports on 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells at synthesis, before scan (ABC buffers left out)
     - 44,101 (57,697 instances with them)
   * - Core, die (um)
     - 2699.52 x 1285.20, 2719.68 x 1307.88
   * - Utilization at the floorplan, placed
     - 53.00%, 60%
   * - Cell area after placement (um2)
     - 966,101

.. list-table::
   :header-rows: 1

   * - Group (slow corner, placed)
     - WNS (ns)
     - TNS (ns)
     - Endpoints
   * - func core_clk
     - -0.22
     - -1.47
     - 9,774
   * - func link_clk
     - 0.05
     - 0
     - 6,685
   * - func port_clk
     - 8.59
     - 0
     - 1,026
   * - func cfg_clk
     - 18.27
     - 0
     - 247
   * - func crossing bounds (path_delay)
     - 1.17
     - 0
     - 915
   * - func recovery (asynchronous)
     - 1.04
     - 0
     - 2,388
   * - shift scan_clk
     - 16.28
     - 0
     - 16,857

Both clocks are within the specification's bound of 5% of the period (-0.43 ns on core_clk, -0.50 ns
on link_clk). The failing core_clk endpoints are the local-memory output registers, whose
load-after-read mux follows the macro's 6.81 ns clock-to-output::

   6.81    6.81 ^ u_core_pipe.u_lmem_0.u_sram/A_DOUT[25] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.85    7.66 v _84505_/Y (sg13g2_nand2_2)
   0.60    8.26 ^ _84506_/Y (sg13g2_o21ai_1)
  -0.22   slack (VIOLATED)

``repair_timing`` stopped on them (RSZ-0062), because no sizing shortens the macro's output. The
record place_sram_output_load says why loading these registers every cycle waits for the clock-tree
work. Not measured here: hold, the clock tree, routing and the fast corner.
