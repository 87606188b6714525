First sign-off run on a routed tile
===================================

``signoff run signoff/tsu_tile.toml -j 8 --record --out build/signoff/tsu_tile`` judged the routed
tile of :doc:`route_b0fb57a` in both modes at the slow, typical and fast corners. The RTL, bench,
constraints and configuration were those of commit 0de1357. The run took 80 minutes, most of it
in the DRC deck, and ended with **SIGNOFF FAIL** (19 checks passed, 10 failed); ``runs/signoff.csv`` holds its figures. Every failing item is a row of
``signoff/pending``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What failed, with the tool's own figures
   * - lock, design, size, structure, placement, crossings, grid, equiv, coverage, corners,
       exceptions, constrained, sdc, power, macros, mutants
     - pass
     -
   * - ir
     - pass
     - static drop 0.169% on VDD (2.02 mV) and 0.112% on VSS, fed over the 108 TopMetal1 pin
       shapes of each rail
   * - bench
     - pass, 19 of 19
     - every run on the RTL; workload figures in ``goals``
   * - gatesim
     - 23 of 24
     - ``final/test=reset_port`` from seeds 1, 3 and all ones: ``scan_out is 30 with scan_en low
       (115 checks failed)``
   * - slack
     - 38 of 42
     - setup func slow -12.559 ns (2,097 of 17,703 endpoints), setup func typical -3.285 ns
       (76 endpoints), hold func fast -0.024 ns (8), hold shift fast -0.024 ns (10)
   * - clocks
     - 14 of 16
     - clock-pin slew at the typical corner 1163.6 ps against 150 ps, 48 pins, in both modes
   * - electrical
     - 7 of 19
     - slew and capacitance at every corner in both modes, worst slew 10.47 ns (wire10344/A) and
       worst load 763.6 fF (_50027_/Y)
   * - parasitics
     - 0 of 3
     - 70 of 62,999 loaded nets without full parasitics, at each corner
   * - routing
     - 4 of 7
     - 70 of 63,099 signal nets open; Min_Area 52 on Metal4 and 90 on Metal5
   * - lvs
     - 12 of 13
     - 70 opens, for example ``clknet_1_0__leaf_scan_clk is in 3 pieces``
   * - antenna
     - 0 of 1
     - 8 nets, worst ratio 517.36 against 200 (net9585 on Metal3)
   * - rtl
     - 5 of 6
     - 123 of 8,551 registers' next states differ from the RTL, 93 registers without a partner,
       all in ``u_link_tx``'s pass-through FIFO
   * - drc
     - 3 of 5
     - M4.d (minimum Metal4 area 0.144 um2) 52 markers, M5.d 90 markers; density rules not run,
       since the configuration does not switch them on while the flow draws no metal fill
   * - goals
     - pass, 4 of 4
     - ipc 1000, receive 1000 and transmit 1000 bytes per 1000 cycles, pass-through 7 cycles
   * - record
     - N/A
     - 17 figures written to ``runs/signoff.csv``, among them power 79.59 mW and setup -12.559 ns
   * - frozen, rebuilt, levels, faults
     - N/A
     - nothing is frozen, rebuilt, hardened or planted

Causes and what followed
------------------------

Setup, slew and capacitance. The worst path is the wakeup path, with two nets of 0.38 and
0.40 pF. Global route had sent the pipeline's north-south nets round the
register-file pair in the middle of the core band. The register files now stand at the west end of
the band (:doc:`floorplan_regfile_west`).

Opens. Every open net that the routing and LVS reports name (12 of the 70) carries the clock
trunk rule of double width and double spacing, which 162 nets had, and all 142 Min_Area markers
lie on 67 nets that carry it. The router's own count was zero violations after the last round, so
the breaks show only in sign-off's trace of the wires, in LVS and in the deck's M4.d and M5.d
rules. The missing
parasitics and the clock-pin slew of 1.16 ns follow from the same nets. The trunk rule now doubles
spacing only.

Hold at the fast corner. The ECO repaired hold to +0.02 ns against the routed stage's extraction
with its 18 buffers. Sign-off, with the whole tile extracted again, found -0.024 ns, 44 ps below
that figure.

Antenna. The ECO's reroute broke the rule on 8 nets, and the ECO had no antenna round. It has one
now, as the detailed-route stage does.

Gate-level reset_port. The bench's check that ``scan_out`` stays low ran in every cycle, also while
the run visits scan shift with ``scan_en`` high, where the final netlist's chains drive the scan
outputs. On the RTL and the synthesized netlist the outputs are tied low, so the check never fired
there. The check now waits for ``scan_en`` low, as its message always said; it has not been rerun
on a final netlist.

RTL comparison. The differing and unpartnered registers are all in the pass-through FIFO of
``u_link_tx`` (``pass_head``, ``pass_storage``). The final netlist equals the synthesized one
(``equiv`` passes), and every bench run passes on the synthesized netlist, but the cause of the
mismatch against the RTL has not been found.

Own checks
----------

``make final-checks`` ran the project's scripts on the same final views:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - four-state reset check, RTL and final netlist (Icarus)
     - pass: every control output known from reset release at every sample
   * - scan shift simulation, final netlist
     - pass: 8 chains of 1,054 to 1,056 flops with 2 or 3 lock-up latches each
   * - hold cells and delay cells
     - pass: 722 cells, 11,790 um2, 1.11% of 1,060,214 um2 of standard cells (crossings 0.51%,
       macro pins 0.14%, scan chains 0.14%, other 0.32%)
   * - clock skew and insertion, slow corner
     - fail: core_clk 2.114 / 2.634 / 2.902 ns (min / mean / max), skew 0.788; link_clk 1.745 /
       2.243 / 2.387, skew 0.642; port_clk skew 0.064, insertion 1.437; cfg_clk skew 0.009
   * - clock skew and insertion, fast corner
     - fail: core_clk skew 0.663; link_clk 0.386, port_clk 0.036, cfg_clk 0.013
   * - utilization at the floorplan
     - pass: 53.00%
   * - bad inputs of each script
     - each fails as expected

The core_clk skew runs from the B port of ``u_regfile_1`` (2.114 ns, tapped early for its read
path) to a register behind context gate 7 (2.902 ns), whose clock pin also has the worst
clock-pin slew (1.16 ns at the typical corner). With 70 tree nets open, these figures are not yet
a measure of the tree.

Hand-off views
--------------

``make handoff`` then wrote every view from the same final database in 5 minutes and read each one
back: the abstract has 241 pins with obstructions on Metal1 to Metal5 and TopMetal1, the pin order
239 signal pins, and the two Liberty models 114 clock-to-output arcs each, the fast ones under 90%
of the slow. Each of the seven bad views in ``tests/cases`` failed its check. The views carry this
tile's timing, so they are for trying the hand-off, not for use.
