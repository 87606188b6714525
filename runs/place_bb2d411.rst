Placement with timing repair, commit bb2d411 (stopped)
======================================================

This was the first run with ``repair_timing`` after the electrical repair, on the RTL with the
shortened EX stage and the staged I/O writes. The channel-end and ``link_tx`` changes had not
landed yet.

After ``repair_design`` the design stood at a WNS of -13.25 ns and a TNS of -16,114 ns, with
2,345 failing endpoints. Repair then spent 530 rounds on the link side::

  [INFO RSZ-0094] Found 2345 endpoints with setup violations.
       530* | ... |   -7.944 |    -3209.5 |    -9485.4 |   2345 | u_link_tx.group_priority\[2\]\[7\]$_DFF_P_/D

Every one of the worst endpoints was in ``link_tx`` (``table_age``, ``group_priority``), which no
sizing or buffering can bring within 5% of the link period. The run was stopped after 8.6 minutes
in favour of the next commit instead of repairing RTL that was about to change.

.. list-table::
   :header-rows: 1

   * - Point in the run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - after ``repair_design``
     - -13.25
     - -16,114
     - 2,345
   * - after 530 rounds of ``repair_timing``
     - -7.94
     - -9,485
     - 2,345

Not measured: per-clock slack, shift mode, the placement checks and the trial global route,
because the run never wrote its database.
