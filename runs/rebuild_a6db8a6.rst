Clean build of commit a6db8a6 (release 1.2 work)
=================================================

``make signoff`` in a fresh clone of commit a6db8a6 with an empty build folder, started at 03:17 on
2026-12-23 and ended at 05:15, neither advanced nor restarted. The stages ran at the committed thread
counts (6 for placement, 8 from the tree on, 8 sign-off jobs). It is the first gated build of the
release 1.2 work to reach sign-off. It builds the RTL of 78dec12 (register and SRAM clock gates) with
the tree of 82ff0b9 (no tree below a register gate, gate clones split by spread, trunk buffers 500 um
apart, the skew trim) at a placement density of 0.52 (runs/power_recovery.rst, sections Tree through
the gates and Clean build of 82ff0b9).

Result: SIGNOFF FAIL
--------------------

Sign-off failed two checks, ``crossings`` and ``clocks``; 27 passed, among them ``slack`` (42 of
42), ``electrical``, ``drc``, ``lvs``, ``antenna``, ``ir``, ``power``, ``bench``, ``gatesim``,
``equiv``, ``rtl``, ``coverage`` and ``mutants``::

    FAIL  crossings    11 of 12 items passed, 89 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: u_rx_desc_fifo.write_binary[2]
            (link_clk) to u_rx_desc_fifo.u_write_pointer_sync.stage1[2] (core_clk), ... and 1 more
    FAIL  clocks       14 of 16 items passed, 298 s
            fail slew/func/typ_1p20V_25C: 229.94 ps (at most 150),
            u_chan_switch.g_chanend[2].u_chanend.fifo_storage[87]$_DFF_P_/CLK; 1572 of 8454 pins over
            fail slew/shift/typ_1p20V_25C: (the same)
    SIGNOFF FAIL tsu_tile (not signed off): 27 passed; failed: crossings, clocks; not applicable:
    frozen, rebuilt, levels, faults, record

* ``crossings``: the FIFOs' top Gray pointer bit equals the binary count's top bit, and synthesis
  keeps one register for both. Release 1.1's netlist named it by the Gray pointer, which the
  crossing entry lists; the gated RTL's netlist names it by the binary count. Commit d1c64f3 lists
  the four top binary bits by name; ``signoff run --only crossings`` on this build's database with
  that configuration passed (12 of 12).
* ``clocks``: a register gate (``sg13g2_slgcp_1``, one drive strength) drives its registers'
  clock pins directly, and with eight registers and up to 120 um of spread its output slew was
  230 ps at the typical corner (0.370 ns at the slow corner). Commit 5934ff3 puts a buffer after
  every gate whose registers' slow-corner slew is over 0.2 ns; on this build's placed database the
  tree stage then leaves no register clock pin over 0.2 ns on its estimate (469 gates buffered).

Neither fix has been through a full build.

Figures
-------

From sign-off's report of this build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow
     - +0.248 ns, ``u_core_pipe.u_pipe_execute.ma_addr[3]`` to ``u_chan_switch.io_rdata[17]``
   * - hold slack, worst (func, fast)
     - +0.025 ns
   * - setup slack, shift, slow
     - +15.991 ns
   * - ``power_mw``
     - 65.350 (clock 42.589, sequential 15.901, combinational 3.288, macro 3.572, leakage 0.017;
       internal 49.660, switching 15.673)
   * - ``cell_area_um2``
     - 1,052,227
   * - IR drop
     - 0.116% (1.39 mV)
   * - die area
     - 3,556,387 um2
   * - bench figures
     - IPC 1000, link receive 1000, link transmit 1000, pass-through 7 cycles

The I/O read is still the worst path: from the memory stage's address register through seven
fanout buffers of the address decode and one wire buffer to ``io_rdata[17]`` in ``chan_switch``,
+0.248 ns (release 1.1: +0.145 ns at ``io_rdata[7]``).

Slack by stage (setup, slow corner, worst over the functional clocks; the flow's own reports):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold (ns)
     - Standard cells (um2)
   * - placement, after repair
     - +0.02 / -
     - 932,535
   * - tree stage, after repair
     - +0.09 / -0.00
     - 1,039,880
   * - global route, after repair
     - +0.23 / +0.05
     - 1,051,231
   * - detailed route, extracted
     - core_clk +0.29, link_clk +0.65 / +0.03
     - 1,051,367
   * - after the fourth ECO round
     - +0.25 / +0.04
     - 1,052,236
   * - final, extracted (sign-off)
     - +0.248 / +0.025
     - 1,052,227

Standard-cell area at each stage is the stage's design area less the SRAMs' 1,122,361 um2. The
global route needed 5 extra iterations and ended at 34.3% usage with no overflow; the detailed route
ended with no violations.

The tree stage's own estimate read ``core_clk`` at 2.664 ns and 0.492 ns of skew and ``link_clk``
at 3.005 ns and 0.849 ns, after its skew trim had put 3,969 buffers ahead of early register groups.
The routed tree was far better than that estimate (next section), which led to the clock wire
estimate of commit 3db72b0 (runs/power_recovery.rst, section Clock wire estimate).

The project's own checks
------------------------

``make final-checks`` on the final views:

* clock report, slow corner: PASS. ``core_clk`` 1.883 to 2.182 ns (skew 0.298 ns),
  ``link_clk`` 1.808 to 2.395 ns (skew 0.587 ns), ``port_clk`` 1.488 to 1.704 ns (0.216 ns),
  ``cfg_clk`` 2.098 to 2.276 ns (0.178 ns). Fast corner: PASS, skew at most 0.221 ns. The
  insertion limit (2.7 ns) is met on both large domains with 0.3 ns to spare.
* scan shift simulation through all eight chains: PASS.
* hold cells: PASS, 1.58% of standard-cell area.
* four-state reset check: FAIL. The netlist stage passed (every control output known after
  reset), but Icarus 13 stopped on the RTL stage with 20 errors: it does not take a loop
  variable as an array index inside a ``case`` item in ``port_block`` (lines 515 to 526) nor in a
  concatenation on the left of an assignment in ``link_tx`` (lines 575 to 578), both written with
  the gated RTL. Not mended.
* floorplan check: FAIL, because its bad-input case for an unconnected supply looked for a tie
  cell by a name that the shared tie cells remove, so the check itself did not run. With that
  case mended (commit 3db72b0), the check of the same placement (CI run of a6db8a6) failed on
  three scan lock-up latches that the gate clones had put on another clone of their register's
  gate; 3db72b0 keeps each latch with its register.
* bad-input cases of the other checks (``checks-cases``, ``route-cases``): every bad input failed
  its check.
* hand-off views: written and read back, and every bad view failed its check.

Power and area
--------------

Sign-off's power (typical corner, the workload run) is 65.350 mW, against 80.326 mW for the clean
build of c37cea3 (release 1.1). The area is 1,052,227 um2 against 1,094,858 um2.

.. list-table::
   :header-rows: 1

   * - Power class (mW)
     - a6db8a6
     - c37cea3
   * - clock
     - 42.589
     - 36.037
   * - sequential
     - 15.901
     - 35.700
   * - combinational
     - 3.288
     - 3.633
   * - macro
     - 3.572
     - 4.956
   * - leakage
     - 0.017
     - 0.017
   * - total
     - 65.350
     - 80.326

From ``make power-area`` on this build: clock buffers 39.171 mW (5,209 cells, of which 3,969 are the
trim's delay buffers), flip-flops 15.877 mW, SRAMs 3.572 mW, clock gates 3.389 mW (2,001 cells).

.. list-table::
   :header-rows: 1

   * - Area class (um2)
     - a6db8a6
     - c37cea3
   * - scan flip-flops
     - 536,442
     - 536,224
   * - logic
     - 221,905
     - 306,991
   * - clock buffers
     - 91,700
     - 72,578
   * - clock gates
     - 61,720
     - 1,250 (with the clock muxes and lock-up latches)
   * - repair buffers
     - 54,690
     - 59,567
   * - wire buffers
     - 37,589
     - 40,592
   * - ties
     - 21,250
     - 56,094
   * - hold cells
     - 16,576
     - 12,011
   * - antenna diodes
     - 8,034
     - 7,833
   * - total
     - 1,052,227
     - 1,094,858

The power target (at most 72 mW) is met by this build, but the build is not signed off. The area
target (at most 1,000,000 um2) is missed by 52,227 um2; the 3,969 trim buffers and 2,001 gates are
the largest additions.

.. image:: routed_a6db8a6.png
