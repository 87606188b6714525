Closing run of commit a05750a
=============================

The run started from a clean clone of commit 53beeab at 04:15 and was moved forward six times,
each time before the stage that the new commit changed had started. Every database of the run comes
from the files of a05750a, and the sign-off command read ``signoff/tsu_tile.toml`` and
``signoff/pending`` as they stand at fb60ba9, which changes only ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Pulled
     - Change
   * - 1dcdbe3
     - 04:29, during placement
     - SRAM clock taps held to 0.3 ns ahead of the latest register
   * - 6fd47cb
     - 04:43, during the clock tree stage
     - antenna diodes kept in the final netlist, hand-off check for missing SPEF instances
   * - 67ec5a8
     - 06:50, after the second ECO round
     - a third ECO round, guarded by ``FLOW_ECO_ESTIMATE``
   * - a05750a
     - 07:03, after the third round stopped
     - the third round estimates new nets from placement
   * - f7fd038
     - 07:24, after the final views
     - a fourth ECO round, which stopped (below)
   * - fb60ba9
     - 07:39, before sign-off
     - the fourth round taken out again (d3336fc), and pending rewritten

The two ECO commits change ``flow/eco.tcl`` only inside a block that runs when
``FLOW_ECO_ESTIMATE`` is set, which the first two rounds do not set. The databases of the routed
stage and of the first two rounds were therefore kept, and their dates were set after the new
script's so that make would not run them again. A fourth round (f7fd038) stopped with RSZ-0074 and
was taken out again (d3336fc), so ``flow/finish.tcl`` and the Makefiles are those of a05750a, and
the final views of the third round were kept the same way.

The sign-off command was started by ``make -n signoff``, which was meant as a dry run. Make runs
every recipe line that calls ``$(MAKE)``, and the ``signoff`` recipe is one such line, so
``signoff run signoff/tsu_tile.toml -j 8 --record --out build/signoff/tsu_tile`` ran for real from
07:38. The own checks and the hand-off views in the same line were only printed, because their
sub-makes inherit ``-n``. They were run afterwards with ``make final-checks`` (from 08:09) and
``make handoff`` in the same clone.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figure
   * - synthesis and floorplan
     - 04:19
     - 
   * - placement
     - 04:41
     - setup -4.87 ns after electrical repair (-7.60 in the run of 708752c), +0.01 after timing
       repair; 9,565 buffers in 2,767 nets from electrical repair (7,828 in 1,925)
   * - clock trees and repair
     - 05:01
     - 22 registers on 20 trunk nets given a leaf buffer; ``cfg_clk`` balance 17 buffers, mean
       2.481 ns against 2.548; setup +0.04 ns, hold +0.04 ns after repair (-0.16 and +0.05)
   * - global route and repair
     - 05:15
     - 0 overflow after extra iterations; setup -1.09 ns read on the route (-1.18), 0.00 after
       repair, hold +0.04 ns
   * - detailed route
     - 05:54
     - 0 violations and 0 antenna nets; 39 minutes on 12 threads (58 on 7)
   * - routed timing, sign-off's parasitics
     - 05:56
     - ``core_clk`` -0.20 / -0.48 ns (-0.70 / -6.94), ``link_clk`` +0.22 ns
   * - ECO round 1
     - 06:21
     - 343 electrical misses against the flow's 1 ns bound; 45 buffers and 55 resized cells; 681
       nets routed again, 0 violations
   * - ECO round 1, timing
     - 06:23
     - ``core_clk`` -0.77 / -3.33 ns
   * - ECO round 2
     - 06:49
     - 109 electrical misses; 110 nets routed again, 0 violations
   * - ECO round 2, timing
     - 06:50
     - ``core_clk`` -0.41 / -2.30 ns
   * - ECO round 3 (67ec5a8)
     - 07:00
     - stopped in its first electrical repair (RSZ-0074, below)
   * - ECO round 3 (a05750a)
     - 07:17
     - 1 buffer and 4 resized cells; 15 nets routed again, 0 violations
   * - final views and timing
     - 07:23
     - ``core_clk`` -0.02 / -0.02 ns at one endpoint, hold +0.03 ns
   * - sign-off verdict
     - 09:01
     - DRC took 81 minutes of the 83

The first round made setup worse, as it did in the run of 708752c (-0.70 to -1.42 ns there). Its
electrical repair added buffers on nets that had no extraction yet, and the resizer, with no
estimate for them (EST-0027), took them for bare pins. The worst path afterwards ran through a
``sg13g2_buf_1`` that the round had put on a 256 fF net, at 1.1 ns. The third round gives every net
an estimate first and reads the extraction again over it, so that only new and changed nets keep
the estimate. With the global route's estimate it stopped at once, because the incremental route of
a routed database misses pins (``found route to 3 pins, expected 4``). With the placement estimate
it resized one cell on the common part of the ``io_rdata`` paths and took the worst from -0.41 to
-0.02 ns. The fourth round, on the third's extraction, upsized one cell and then stopped in its
second electrical repair with the same RSZ-0074, on a net that setup repair had touched.

Judged before sign-off
----------------------

The final views were judged with ``signoff run signoff/tsu_tile.toml -j 12 --only
slack,electrical,clocks --out build/signoff/judge`` with pending as it stood at 53beeab::

  OPEN  electrical   15 of 19 items passed, 253 s
  OPEN  slack        41 of 42 items passed, 254 s
  FAIL  clocks       16 of 18 items passed, 406 s
          fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row ...

The clock-pin slew rows had gone stale, because the registers on trunk nets now sit under leaf
buffers. Pending was rewritten from these figures (fb60ba9) before the full run.

Sign-off
--------

``signoff run signoff/tsu_tile.toml -j 8 --record --out build/signoff/tsu_tile``, from the report
that it wrote (the terminal output was filtered away by the pipe the command ran in):

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass (26)
     - design, bench (19 of 19), coverage, mutants (28 of 30 over all modules, 19 of 20 in control
       logic), gatesim (24 of 24), size (44,058 logic cells), equiv, rtl, structure, crossings (12
       of 12), placement, macros, grid, routing, antenna, power (80.52 mW), ir (VDD 0.118%, VSS
       0.150%), drc (0 violations, density not checked), lvs, corners, parasitics, clocks (16 of
       16), sdc, constrained, exceptions, goals
   * - open (2)
     - slack, electrical
   * - not applicable
     - lock, frozen, rebuilt, levels, faults, record

The verdict is OPEN: every failing item stands under its row in ``signoff/pending``, so this is
not a sign-off. The open items::

  fail setup/func/slow_1p08V_125C -0.022045 ns (at least 0), u_core_pipe.u_pipe_execute.ma_addr[7]$_DFF_P_/Q
       to u_chan_switch.io_rdata[7]$_DFF_PN0_/D; 1 of 17693 endpoints miss, by 0.02204 ns in all
  fail slew/func/slow_1p08V_125C 1 pins over; worst u_core_pipe.u_regfile_0.u_sram/A_ADDR[1] 0.7154 ns (at most 0.5952)
  fail slew/func/typ_1p20V_25C 1 pins over; worst u_core_pipe.u_regfile_0.u_sram/A_ADDR[1] 0.4831 ns (at most 0.476)

and the same two slew items in ``shift``. ``runs/signoff.csv`` was recorded by this run.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func slow
     - -0.022 (1 endpoint)
     - +0.100
   * - func typical
     - +3.356
     - +0.064
   * - func fast
     - +3.914
     - +0.026
   * - shift slow
     - +15.802
     - +0.178
   * - shift typical
     - +16.920
     - +0.096
   * - shift fast
     - +17.564
     - +0.032

By class, against the closing run of 708752c:

.. list-table::
   :header-rows: 1

   * - Class
     - 708752c
     - a05750a
   * - Setup, func slow
     - -0.563 ns, 5 endpoints, 0.911 ns in all
     - -0.022 ns, 1 endpoint
   * - Hold
     - +0.021 ns (shift fast)
     - +0.026 ns (func fast)
   * - Slew / capacitance / fanout, slow corner
     - 5 / 1 / 1 pins
     - 1 / 0 / 0 pins
   * - Clock-pin slew at typical
     - 2 pins at 174.64 ps against 150
     - passes
   * - Own clock report, ``core_clk`` slow skew / insertion
     - 0.794 / 2.705 ns
     - 0.645 / 2.651 ns
   * - Hold cells
     - 0.86% (558 cells)
     - 1.01% (678 cells)
   * - Hand-off timing read-back
     - func hold 0.077 ns low
     - equal to sign-off in every mode and corner

Worst setup path, as the flow's final report reads it at the slow corner: from
``u_pipe_execute.ma_addr[7]`` through the address decode to ``u_chan_switch.io_rdata[7]``, with
two chains of single-load wire buffers (``wire8584`` to ``wire8580``, 1.18 ns, and ``wire8181`` to
``wire8179``, 0.70 ns) between the read-data gates and the register. The read collects from
across the die, so the path is mostly wire. The fourth ECO round upsized one cell and read +0.014
ns on its own estimate before it stopped.

The slew pin is an SRAM address input behind a ``sg13g2_buf_4`` wire buffer over a 282 fF net
that also carries the pin's antenna diode. The last electrical repair of the third round and the
first of the fourth each found two slew misses and changed no cell; why the repair leaves this net
was not found.

Own checks
----------

``make final-checks``, run beside sign-off: the four-state reset check and the scan shift
simulation through all eight chains pass; hold cells take 1.01% of standard-cell area (678 cells,
11,038.8 um2); every bad input fails its check. The clock report fails at the slow corner on
``core_clk`` skew, 0.645 ns against 0.6 (earliest ``u_core_pipe.u_lmem_1.u_sram/A_CLK`` at 2.006
ns, latest register 2.651 ns), and passes at the fast corner. The placement checks and the
floorplan check pass.

Hand-off views
--------------

``make handoff-check`` wrote every view from the final database during sign-off, and its
read-back check passed (239 pins, 114 clock-to-output arcs compared, no fill in the netlist, both
SDCs read without a warning). After sign-off, ``make handoff`` timed each mode and corner from the
hand-off netlist, SPEF and SDC in a session of its own, against sign-off's worst slack::

  mode   corner    setup  signoff     hold  signoff  result
  func   slow    -0.022   -0.022    0.100    0.100  PASS
  func   fast     3.914    3.914    0.026    0.026  PASS
  shift  slow    15.802   15.802    0.178    0.178  PASS
  shift  fast    17.564   17.564    0.032    0.032  PASS

The netlist now carries the antenna diodes, so no SPEF pin is left without its instance. Every bad
view of ``tests/cases`` failed its check, the netlist without one diode among them
(``FAIL timing: tsu_tile_slow.spef names 1 instance pins that tsu_tile.v lacks``).
