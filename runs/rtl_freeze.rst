RTL freeze
==========

The RTL is frozen at the content of ``rtl/`` in commit c95d6ed, which is unchanged in every later
commit up to the one that declares the freeze. From here on an RTL change needs a reason from a
report, a review finding or a failing test, and its commit message names that reason. CI runs
coverage from the freeze on, together with the bench and mutants.

State at the freeze
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Bench runs passing
     - 12 of 12
     - ``make coverage``, commit f6cf3b6 with the new reset_cfg case (runs/coverage.rst)
   * - Coverage, lines and branches
     - 100% and 100%, one unreachable case default excluded
     - the same run
   * - Mutants, all modules and control logic
     - 27 of 30, 19 of 20
     - the same run; the four survivors are in runs/mutants.rst
   * - Standard cells at synthesis, ``NUM_CHANENDS`` = 8
     - 44,101 (about 42% over the planned 31,000)
     - runs/place_9b4730a.rst

Fixed outline
-------------

The outline joins the limits at the freeze. It comes from the floorplan script and the settings of
the flow (utilization 0.53, aspect ratio 2.1, 10 um core margin). The floorplan of commit 9bc1b15,
which moved the register files, kept it exactly.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Die
     - 2719.68
     - 1307.88
   * - Core
     - 2699.52
     - 1285.20

Utilization at the floorplan, as the plan defines it (standard-cell and SRAM area over core area,
synthesized netlist before scan), is 53.00%.

Why no RTL change came from the first full pass
-----------------------------------------------

The clock-tree trials left the local-memory read path short by 0.13 to 0.30 ns at the slow
corner. The cause was the placement of the read-data registers, which the placer had pulled up to
a millimetre from their macros, not the RTL. With the registers and their load-enable gates moved
to their macro pins (commit 6e951f3), the placed slow-corner core_clk slack went from -0.22 to
+0.01 ns, so the RTL stayed as it was.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Checks rerun
   * - ``link_tx``: a close of the transmit crossing cancels the buffer reads in flight
     - Failing test: the after-grant case of ``reset_port``, written for mutant 103, sent a local
       packet after a core reset with the header word of the packet that held its slot before the
       reset (runs/mutants.rst, the finding in the third draw). A header read issued one or two
       link cycles before the one-cycle close completed after it and marked the stale word as
       fetched.
     - bench 19 of 19 items with the fix (12 of 12 runs); coverage and mutants in runs/mutants.rst
   * - ``port_block`` and ``link_tx``: unpacked wire copies of ``write_data`` and
       ``queue_priority`` for the loops that take part-selects of them
     - Failing check: the four-state reset check's RTL stage stopped in the clean builds of a6db8a6
       and 3db72b0, because Icarus 13 takes no part-select of a packed array under a loop index
       (``port_block.sv`` lines 515 to 526, ``link_tx.sv`` lines 575 to 578)
     - Icarus compiles the RTL, and ``scripts/reset_xcheck.py --rtl`` passes. Synthesis is not
       the same, 42,770 cells against 42,852 (synthesis report, macros included), so equivalence,
       the bench, coverage and mutants run again in the clean build of e7d483c, where sign-off's
       ``equiv``, ``rtl``, ``bench`` (19 of 19), ``coverage`` and ``mutants`` passed
