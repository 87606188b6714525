SRAM output registers loaded every cycle (commit e45c1a7, reverted)
===================================================================

On commit 86ca249 the last twelve failing core_clk endpoints after placement were the local-memory
output registers (``u_core_pipe.u_lmem_0.rdata``). Their load-after-read enable puts a two-gate mux,
1.49 ns at the slow corner, between the macro output and the register. Because the macros hold
their outputs between reads, commit e45c1a7 loaded the registers every cycle instead; all twelve
bench runs and the four-state reset check still passed.

The clean-checkout CI run of commit 0dfccba (which carries e45c1a7) gave:

.. list-table::
   :header-rows: 1

   * - Group (func, slow, placed)
     - 86ca249 (enable)
     - 0dfccba (every cycle)
   * - core_clk WNS / TNS (ns)
     - -0.27 / -1.71
     - -0.02 / -0.03
   * - link_clk WNS / TNS (ns)
     - 0.02 / 0
     - -0.02 / -0.02

but the shift report then stopped the flow::

  Error: report_timing.tcl, 20 constraints in shift: Warning: There are 432 unconstrained endpoints.

The endpoints were the output registers' data pins (``u_tx_buffer.b_rdata[*]`` and the rest). In
shift the SRAM clock gates are held off, so the macros' outputs have no launching clock, and the
register's data input is timed from nothing. With the enable, the mux's select comes from a
clocked register and the endpoint is constrained.

The change was reverted, so the placed design is back at the 86ca249 figures, within the
specification's bound of 5% of the period (-0.43 ns). Taking the 0.25 ns back needs the shift
constraints to treat the stopped macros' outputs (for example a case value or a disabled arc on the stopped clock gates,
with its reason), which belongs with the clock-tree work.
