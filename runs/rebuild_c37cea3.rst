Clean build of commit c37cea3 (release 1.1)
===========================================

Release 1.1's build 1 was advanced twice and restarted at its third ECO round
(runs/rebuild_739ba40.rst). This build is the release in one piece: ``make signoff`` in a fresh
clone of commit c37cea3 with an empty build folder, started at 19:33 on 2026-12-22 and neither
advanced nor restarted. The stages ran at the committed thread counts (6 for placement, 8 from the
tree on, 8 sign-off jobs). Two earlier starts of the same build were ended by the stops of their
sessions and are not counted.

Result: SIGNOFF FAIL
--------------------

Sign-off's ``slack`` check failed on one endpoint, and the project's clock report failed on both large
domains. Every other sign-off check passed (28 of 29), and the hand-off views read back equal to
sign-off.

::

    FAIL  slack        41 of 42 items passed, 102 s
            fail hold/shift/fast_1p32V_m40C: -0.001684 ns (at least 0), scan_in[5] to
            u_link_tx.queue_priority[18][5]$_DFFE_PP_/SCD; 1 of 16839 endpoints miss
    SIGNOFF FAIL tsu_tile (not signed off): 28 passed; failed: slack

    domain    registers  srams   min_ns  mean_ns   max_ns  skew_ns insertion_limit skew_limit  result
    core_clk       4537     10    2.288    2.444    2.955    0.667       2.70     0.60  FAIL skew and insertion
    link_clk       3301      3    2.254    2.570    2.702    0.448       2.70     0.60  FAIL insertion
    core_clk  earliest 2.288 u_core_pipe.u_thread_sched.gen_context[4].wait_id_q[0]$_DFFE_PP_/CLK,
              latest 2.955 u_core_pipe.u_lmem_3.u_sram/A_CLK
    link_clk  latest 2.702 u_link_tx.table_words[16][1]$_DFFE_PP_/CLK

Sign-off's figures: setup +0.134 ns, hold -0.0017 ns, 80.326 mW, 1,094,900 um2 of standard cells
(``cell_area_um2`` 1.0949e+06), die 3,556,400 um2.

Causes, as far as they were traced
----------------------------------

* The hold miss is a scan input in shift at the fast corner. The ECO rounds repair hold with the
  flow constraints, where the scan port budgets count from a mean ``scan_clk`` arrival taken with
  ``test_mode`` free, a few picoseconds off the shift mode's own, and they repaired to a margin of
  only 0.02 ns. The flow now keeps 0.04 ns in the ECO (commit 6d154a4). That change has not yet
  been through a clean build of release 1.1.
* ``u_lmem_3``'s clock pin was at 2.705 ns in the tree stage's estimate, 0.13 ns after the mean,
  and its tap did not climb, because one level up it would have come more than the skew cap
  (0.3 ns) ahead of the latest register of the estimate (2.960 ns). Routed, the same pin read
  2.955 ns. A run of the tap step alone on this build's tree database, with the parent-net search
  changed to pass over full nets, moved no SRAM gate either, so that change was not kept. The
  0.25 ns between the estimate and the routed arrival of this pin is not explained yet.
* ``link_clk``'s latest register is 2 ps over its limit, inside the spread between builds.

Release 1.1's build 1 met the same clock report at 2.651 ns and 0.645 ns skew only after ECO
work, and placement is known to part between runs, so the tree's margin to the limits was never
more than a few tens of picoseconds. Making the release rebuild pass needs a tree stage that checks
its estimate against the limits less a margin and acts on it, which the tree scripts of release
1.2 attempt (runs/power_recovery.rst). No clean build of release 1.1 with a fix has been run.

Setup and hold at each stage
----------------------------

Placement to global route are the stage's own estimate at its end. The routed and ECO figures are
the extracted reports (``5_route_func`` and onwards) at the slow corner for setup and the fast
corner for hold. Standard-cell area is the design area less the nine SRAMs' 1,122,370.2 um2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Log written
     - Setup (ns)
     - Hold (ns)
     - Standard-cell area (um2)
   * - Placement
     - 19:44
     - -0.01
     -
     - 998,076
   * - Clock trees
     - 19:50
     - +0.08
     - +0.04
     - 1,080,789
   * - Global route
     - 19:55
     - -0.05
     - -0.03
     - 1,093,770
   * - Detailed route, extracted
     - 20:14
     - core_clk -0.110, link_clk +0.190
     - core_clk -0.040, link_clk +0.080
     -
   * - ECO round 1
     - 20:26
     - core_clk -0.040, link_clk +0.200
     - core_clk +0.020, link_clk +0.080
     -
   * - ECO round 2
     - 20:37
     - core_clk +0.020, link_clk +0.200
     - core_clk +0.020, link_clk +0.080
     -
   * - ECO round 3
     - 20:46
     - core_clk +0.030, link_clk +0.200
     - core_clk +0.020, link_clk +0.080
     -
   * - Final
     - 20:53
     - core_clk +0.130, link_clk +0.200
     - core_clk +0.020, link_clk +0.080
     - 1,094,858
   * - Sign-off
     - 21:27
     - +0.134
     - -0.0017 (shift, fast)
     - 1,094,900

The placement of this build parted from the build of 11:30 on the same commit (routed core_clk
-0.110 ns here against +0.140 ns there), as release 1.1's two builds did.
