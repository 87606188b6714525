Placement with timing repair, commit 2366f7c
============================================

The second run with timing repair, with the channel-end changes in and ``link_tx`` still as it was.
It also had the new power grid, tracks on the cells' grid and global placement without the
routability rounds. It took two attempts.

Scan hops without a bound
-------------------------

The first attempt stalled in ``repair_timing`` on a scan data pin::

  1088* | ... |   -6.458 |    -1716.2 |    -2979.2 |   1981 | u_port_block.snapshot_port\[2\]\[29\]$_DFFE_PP_/SCD

The crossing constraints are searched when the SDC is read, before the scan chains exist, so the
hops from one domain into a lock-up latch and on into another domain had no bound. In the flow SDC
``scan_en`` is free, so they were timed as ordinary paths between two unrelated clocks. The flow
now reads the crossing constraints again after stitching, and the search passes over endpoints that
already have their bound. The attempt was stopped after 14 minutes. The second attempt found 11
fewer failing endpoints (1,970) and no scan data pin among the worst.

Supply pins of the repair cells
-------------------------------

Running the placement checks on the first placement's database showed 17,510 supply pins off their
nets: every buffer that ``repair_design`` added after the last ``global_connect``. Note that
``check_power_grid`` passed on both nets, because it looks only at what is connected::

  FAIL supply pin fanout14037/VDD is not on VDD
  FAIL 17510 supply pins are off their nets
  PASS check_power_grid on VDD

The flow now runs ``global_connect`` after the last repair, and the check of every cell's supply
pins stays in the placement checks.

Timing
------

.. list-table::
   :header-rows: 1

   * - Point in the run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - after ``repair_design``
     - -17.00
     - -6,055
     - 1,970
   * - after ``repair_timing``
     - -6.08
     - -639
     - 371
   * - after removing 8 buffer chains (108 buffers, longest 27)
     - -6.21
     - -645
     -
   * - after detailed placement
     - -6.30
     - -642
     -

``repair_timing`` built eight chains of lone buffers, the longest 27 buffers, all on ``link_tx``
paths that no repair could close. Removing them cost 0.13 ns there, which does not matter on a path
6 ns short, and this run cannot tell whether the removal helps on a path that can close.

By clock, in func at the slow corner: core_clk -3.53 ns (TNS -134.60), link_clk -6.30 ns
(-506.19), port_clk 8.60 ns, cfg_clk 18.31 ns. The worst core_clk paths were RTL:

- ``u_core_pipe.u_pipe_execute.ma_addr[2]`` to ``u_event_unit.event_flag[7]`` (-3.53 ns), the I/O
  address decode into the event flags in one cycle, with weak cells of 1.4 and 2.1 ns on it.
- ``u_chan_switch.allocated_slot[2]`` to ``u_chan_switch.io_rdata[19]`` (-3.46 ns), the slot
  allocation read back on the I/O bus.

Both closed in the next run once repair was no longer stuck on ``link_tx``, so they need no RTL
change. Shift had its worst path at 16.15 ns (scan_clk).

The trial global route of this database had no overflow (Metal2 53.9%, Metal3 47.4%, Metal4
24.6%, Metal5 22.6%), and the ``crossings`` check passed on it, 12 of 12 items.

``signoff run --early`` on this database failed in ``sdc``: the shift SDC now gives the reset pins
an input delay on scan_clk, and no port budget named them::

  fail input_delay/shift: cfg_rst_n, core_rst_n, link_rst_n and 1 more: no [[timing.port]] gives input_ns

The sign-off configuration now gives them the scan ports' budget in shift (10 ns). The other
early checks passed: constrained 19 of 19, exceptions 3 of 3.
