Electrical repair at global route
=================================

The clean run of commit 632bec4 failed sign-off's electrical check with 112 slew pins at the
slow corner, the worst at SRAM inputs behind hold delay cells and SRAM antenna diodes
(:doc:`signoff_632bec4`). On that run's global-route database the flow's own
``report_check_types -violators`` with global-route parasitics already listed 22 slew misses at
SRAM inputs (worst ``u_tx_buffer.u_sram/A_DIN[20]``, 2.02 ns against 0.60) and, with placement
parasitics, fanouts of 97 and 65 on two repair buffers. No electrical repair ran after the tree
stage's hold repair and the SRAM diodes.

``flow/route_global.tcl`` now runs ``repair_design`` on the global-route estimate right after
global route, legalizes, and routes the changed nets again incrementally, before the antenna
repair. Placed after the antenna repair, ``repair_design`` stopped with ``EST-0104
(inconsistent parasitics state)``, so the load of the antenna diodes that the antenna repair
then adds is not repaired in this stage.

Run
---

Side folder, ``flow/route_global.tcl`` of this change on the tree-stage database of
:doc:`cts_chains` (placement of the clean run, tree stage with chain removal), 4 threads.
Electrical figures from ``report_check_types -violators`` with global-route parasitics on the
saved database, slow corner:

.. list-table::
   :header-rows: 1

   * - Point
     - Before (clean run's global-route database)
     - After (this change, side folder)
   * - repair at global route
     - none
     - 21 slew and 4 capacitance violations found, 24 buffers on 25 nets
   * - slew violations
     - 22, worst ``u_tx_buffer.u_sram/A_DIN[20]`` 2.02 ns
     - 1, ``u_core_pipe.u_lmem_1.u_sram/A_BM[7]`` 0.73 ns against 0.60
   * - fanout over 8
     - ``wire13678`` 97, ``load_slew13679`` 65 and others
     - 12 pins, at most 14 (``wire11080``); these counts include antenna diodes added after the
       repair, which sign-off does not count as fanout
   * - setup WNS / TNS, hold
     - -0.84 / -26.12 ns, -0.13 ns (without the chain removal)
     - -0.38 / -18.19 ns, -0.10 ns (-0.38 / -18.20 ns before the repair)

Not yet routed or judged by sign-off; the remaining slew pin and the diodes' load are open.
