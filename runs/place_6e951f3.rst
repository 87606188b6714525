Read-data registers at their macro pins (commit 6e951f3)
========================================================

After the clock tree of the first route run (runs/route_b0fb57a.rst), the worst core_clk path still
ran from a local-memory macro to its read-data register::

  u_core_pipe.u_lmem_0.u_sram/A_DOUT[25]    6.85   8.88 ^
  _84505_/Y (sg13g2_nand2_2)                0.84   9.73 v   cap 0.24 pF, slew 1.16 ns
  _84506_/Y (sg13g2_o21ai_1)                0.60  10.33 ^
  u_core_pipe.u_lmem_0.rdata[25]$_DFFE_PP_/D                  slack -0.13

The first gate of the load-enable mux sat beside the macro at (1134.7, 1066.0) um, but the
register and the second gate were at (1838.4, 374.2) um, a millimetre away, where the register's
64 loads are. The global placer is not timing driven here, so nothing held the register at the
macro.

``flow/place_sram_outputs.tcl`` now runs right after global placement. From each macro output it
follows the loads, through at most four gates, to the scan flop whose D pin they reach, and moves
those cells beside the pin, just outside the halo; detailed placement legalizes them later. It
moved 1,178 cells at the nine macros (464 outputs).

The run was made on the floorplan database of the same RTL, in a side folder with four threads.
Slow corner, func, parasitics estimated from placement:

.. list-table::
   :header-rows: 1

   * - Group
     - 9b4730a (WNS / TNS, ns)
     - 6e951f3 (WNS / TNS, ns)
   * - core_clk
     - -0.22 / -1.47
     - +0.01 / 0
   * - link_clk
     - +0.05 / 0
     - +0.07 / 0
   * - port_clk
     - +8.59 / 0
     - +8.59 / 0
   * - cfg_clk
     - +18.27 / 0
     - +18.27 / 0
   * - shift, scan_clk
     - +16.28 / 0
     - +16.28 / 0
   * - Design area with the SRAMs (um2)
     - 2,088,471
     - 2,083,770

The worst core_clk paths are now logic paths, for example from ``u_pipe_execute.ma_addr`` to
``u_event_unit.event_flag`` (the wakeup path). The same change is in the full pass of commit
0de1357.
