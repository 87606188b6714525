Coverage at the bars (commit f6cf3b6)
=====================================

Coverage counts the lines and branches of the RTL that the twelve bench runs reach together.
Before this run the bench left three lines and two branches unreached, in two places. The figures
below come from commit f6cf3b6 with the changes described here still uncommitted in the working
tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines
     - 99.83% (1758 of 1761)
     - 100% (1760 of 1760)
   * - Branches
     - 99.75% (787 of 789)
     - 100% (788 of 788)
   * - Mutants, all modules
     - 27 of 30
     - 27 of 30
   * - Mutants, control logic
     - 19 of 20 (1 proved equivalent)
     - 19 of 20 (1 proved equivalent)

One point is excluded, so the totals drop by one line and one branch. The same four mutants
survive as in the second draw of :doc:`mutants`.

Register port waiting on a busy target
--------------------------------------

``cfg_port`` lines 156 and 157 are the arm where the register port has an access waiting, finds
its target domain open, but the target has not yet gone idle. Normal back-to-back accesses never
get there, because in ordinary traffic the target is idle again before the next request arrives.
It happens only after a ``cfg_rst_n`` reset that cuts an access which has already crossed into the
core. Interface of tsu_tile, "Clocks, resets and modes", says that such an access completes in
its domain and its result is discarded, and "Register port" says that the first access after the
release is served normally. So the next access must wait behind the old one.

The ``reset_cfg`` run now builds that case. All eight threads run the same straight-line code of
96 loads from local-memory bank 3. Eight ready threads retire one instruction per cycle, and a
register-port access to local memory waits for a cycle with no load or store on its bank, so a
write to bank 3 crosses into the core and then stays pending. The test holds the request for ten
``cfg_clk`` cycles, assert ``cfg_rst_n`` for 100 ns, and raise a read of the neighbouring word in
the first cycle after the release. The run checks that:

* the write is not acknowledged while the threads keep the bank busy,
* the read completes without ``cfg_error`` and returns the neighbouring word, not the write's
  discarded result,
* the cut write has landed once the threads have halted.

With the idle condition removed from the request decision in a scratch copy of ``cfg_port``, the
read is answered with the old access's result and the run fails::

  check failed: read behind a write cut by a register-port reset: got 0, expected 4e580001

The new case adds about 50 us of simulated time to ``reset_cfg`` (297 us in all). The twelve runs
took 24 s of simulator wall time together, under the 40 s limit.

Default arm of the link read decode
-----------------------------------

``link_rx`` line 498 is the ``default`` item of the case that answers register reads on the link
side. ``cfg_port`` sends the link domain only ``ROUTE`` addresses, which take the route-table
branch ahead of the case, and 0x3000 to 0x3002, which the three case items decode. Every other
address is answered with ``cfg_error`` on the cfg side and never crosses. No stimulus can reach the
arm, so ``signoff/tsu_tile.toml`` excludes it with that reason. The exclusion matches exactly the
one point::

  PASS  coverage     4 of 4 items passed, 226 s
          note: 1 of 1062 points left out, in link_rx: cfg_port sends link_rx only ROUTE addresses, ...

Running it
----------

``make coverage`` runs ``signoff run signoff/tsu_tile.toml -j $(SIGNOFF_JOBS) --only
lock,design,bench,coverage,mutants --out build/signoff/coverage``, so the bench is built and run
once for coverage and mutants together. CI's bench step now calls it in place of ``make mutants``.

.. list-table::
   :header-rows: 1

   * - Command
     - Jobs
     - Wall time
   * - ``signoff run ... --only lock,design,bench,coverage``
     - 4
     - 132 s
   * - ``make coverage SIGNOFF_JOBS=4``
     - 4
     - 671 s

In the ``make coverage`` run the bench and coverage checks finished after about 225 s and the
mutant check after 670 s. The machine was shared with a flow run (load average about 7). With the
flow steps at about 20 minutes, CI now takes about 31 minutes at four jobs, over its 20-minute aim.

Not checked
-----------

* ``make coverage`` at the Makefile's default of eight jobs was not timed.
* The gate-level runs of the new case wait for a synthesized and a final netlist.
