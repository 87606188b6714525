Flow timing against sign-off's
==============================

The routed and ECO stages used to extract once and read the nominal SPEF at both corners, so on
the clean run of 632bec4 the flow's final report read setup at -1.18 ns for ``link_clk`` where
sign-off read -2.20 ns on the same database. Sign-off extracts with the kit's OpenRCX rules after
setting the cut resistances (20 ohms for Via1 to Via4), and times the slow corner with the
extraction's capacitance times 1.12 and the fast corner with 0.88 (its SPEF headers carry
``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``).

``flow/extract.tcl`` now does the same in the flow's timing sessions: the same rules and cut
resistances, one nominal SPEF, and a copy for each corner with the scaled capacitance unit.
``flow/route_timing.tcl`` and the ECO read the copies by corner.

Check on the same database
--------------------------

``flow/route_timing.tcl`` of commit 649eb0e was run on the final
database of the clean run of 632bec4 (``6_final.odb``), in ``func`` mode, and its 20 worst
slow-corner setup endpoints were compared with sign-off's slack on the same endpoints from that
run's report (``timing/func/slow_1p08V_125C``). The flow's figure is printed to 10 ps.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Flow (ns)
     - Sign-off (ns)
   * - ``u_link_tx.pass_head[1]/D``
     - -2.20
     - -2.200
   * - ``u_chan_switch.tx_addr[7]/D``
     - -1.86
     - -1.858
   * - ``u_regfile_0.u_sram/A_DIN[23]``
     - -1.72
     - -1.722
   * - ``u_regfile_1.u_sram/A_DIN[23]``
     - -1.67
     - -1.669
   * - ``u_link_tx.pass_head[2]/D``
     - -1.53
     - -1.534
   * - ``u_lmem_3.u_sram/A_ADDR[1]``
     - -1.53
     - -1.527
   * - ``u_lmem_1.u_sram/A_ADDR[1]``
     - -1.46
     - -1.464
   * - ``u_pipe_fetch.if_pc[4]/D``
     - -1.45
     - -1.448
   * - ``u_regfile_0.u_sram/A_DIN[25]``
     - -1.38
     - -1.381
   * - ``u_regfile_1.u_sram/A_DIN[25]``
     - -1.38
     - -1.379
   * - ``u_lmem_0.u_sram/A_ADDR[1]``
     - -1.33
     - -1.330
   * - ``u_chan_switch.io_rdata[2]/D``
     - -1.26
     - -1.260
   * - ``u_chan_switch.io_rdata[3]/D``
     - -1.09
     - -1.091
   * - ``u_chan_switch.tx_addr[8]/D``
     - -1.06
     - -1.062
   * - ``u_chan_switch.tx_addr[6]/D``
     - -1.03
     - -1.033
   * - ``u_chanend[1].entry_slot[0][0]/D``
     - -0.99
     - -0.985
   * - ``u_lmem_2.u_sram/A_ADDR[1]``
     - -0.98
     - -0.985
   * - ``u_chan_switch.cap_drops[4]/D``
     - -0.96
     - -0.960
   * - ``u_chanend[1].entry_slot[0][2]/D``
     - -0.94
     - -0.944
   * - ``u_chanend[1].entry_slot[0][3]/D``
     - -0.93
     - -0.934

Every endpoint agrees within 5 ps, which is the rounding of the flow's report. The group figures
agree as closely: ``core_clk`` -1.860 ns (sign-off -1.858), ``link_clk`` -2.200 (-2.200), recovery
+1.380 (+1.379), and hold at the fast corner 0.000 (+0.001). The comparison was a one-off script
that read the flow's ``6_final_func_worst.rpt`` and sign-off's slack lines; it is not in the
repository.

Before routing
--------------

The estimates now take the factors derived in the plan's section on parasitics and margins (1.19
and 1.28 on capacitance at the slow corner for the placement and global-route estimates). On the
same synthesized netlist, placement read setup at -7.80 ns before repair with them, against -4.49
ns without, which is the correction the routed stage used to add after the repairs had finished.
