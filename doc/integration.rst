Integrating tsu_tile
====================

tsu_tile is delivered as a flat hard block with nine SRAMs inside. Its signal pins sit on the
four edges on Metal2 and Metal3, its supply pins are the TopMetal1 straps of its own power grid,
and TopMetal2 is left to the chip. The block has four functional clocks (``core_clk``,
``link_clk``, ``port_clk``, ``cfg_clk``) and ``scan_clk``, and it is timed in two modes, ``func``
and ``shift``. What the pins mean is given in the Interface of tsu_tile.

Pins
----

Signal pins are on Metal2 on the bottom and top edges and on Metal3 on the left and right edges.
The block's outline is 2719.68 x 1307.88 um, the one fixed at RTL freeze; release 1.2's was 0.48 um
narrower, so the right-edge pins now sit at x = 2719.32 um. Positions are in um from the block's
lower-left corner, and ``tsu_tile_pins.csv`` gives every pin. The spans below are those of the
release 1.4 build (commit 88606f2), whose pin file equals release 1.3's.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - bottom (south)
     - Metal2
     - the five clocks, the four ``*_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]`` and the 84 other ``cfg_`` pins (111 pins)
     - x 1540.8 to 1646.4
   * - top (north)
     - Metal2
     - ``pio_in``, ``pio_out`` and ``pio_oe``, 96 pins
     - x 1540.8 to 1632.0
   * - left (west)
     - Metal3
     - the 16 ``lrx_`` pins
     - y 997.1 to 1009.7
   * - right (east)
     - Metal3
     - the 16 ``ltx_`` pins
     - y 496.4 to 509.0

Clocks
------

Each clock enters at its bottom-edge pin and passes a clock mux (``u_*_clock_mux``, one
sg13g2_mux2_2 each) that selects ``scan_clk`` while ``test_mode`` is high. Each domain then has
its own tree, and most registers hang below a register clock gate (``sg13g2_slgcp_1``), which is a
sink of its domain's tree and drives up to eight registers, or a buffer that drives them. Every gate
is held open in ``shift`` and under ``test_mode``. The ``cfg_clk`` tree carries buffers at its root
(9 in release 1.4, as in releases 1.2 and 1.3) that bring it to the other trees' mean arrival, so
that all port registers sit close together in ``shift``. The figures are the clock arrival at
register and SRAM clock pins from the clock pins, on the final database of the release 1.4 build
(commit 88606f2, runs/release_1_4.rst), from ``make clock-report`` with the SPEF of each corner. The skew
is the latest arrival less the earliest.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks (registers, SRAM clock pins)
     - Slow: min / mean / max (ns)
     - Slow skew (ns)
     - Fast: min / mean / max (ns)
     - Fast skew (ns)
   * - ``core_clk``
     - 4,548, 10
     - 1.734 / 1.958 / 2.142
     - 0.408
     - 0.726 / 0.828 / 0.935
     - 0.208
   * - ``link_clk``
     - 3,302, 3
     - 1.683 / 1.886 / 2.111
     - 0.428
     - 0.702 / 0.807 / 0.948
     - 0.246
   * - ``port_clk``
     - 485, 0
     - 1.440 / 1.646 / 1.767
     - 0.327
     - 0.605 / 0.694 / 0.728
     - 0.123
   * - ``cfg_clk``
     - 110, 0
     - 1.787 / 1.995 / 2.121
     - 0.334
     - 0.756 / 0.844 / 0.883
     - 0.127

Every domain meets the plan's skew of 0.6 ns and its insertion delay target (2.7 ns for
``core_clk`` and ``link_clk``, 3.5 ns for ``port_clk``) at both corners. The latest slow-corner
arrivals differ from release 1.3's (2.158 ns on ``core_clk``, 2.121 ns on ``link_clk`` and 1.733
ns on ``port_clk``, build of f0288dd) by -0.016, -0.010 and +0.034 ns, so a top that balances to
the block's clock latency must take the figures of the release that it integrates. In ``shift`` all
four trees run from ``scan_clk`` through the same muxes, with the same insertion delays.

Port budgets
------------

The budgets count from the mean clock arrival at each interface's port registers. The slack
figures are the worst over all paths from the interface's inputs and to its outputs (clock pins
aside), setup at the slow corner and hold at whichever corner is worse. They come from ``make
handoff`` on the release 1.4 build (commit 88606f2, runs/release_1_4.rst), which times the
hand-off netlist with its SPEF and SDC, one mode and corner per session, and writes
``build/handoff/logs/ports.txt``.
Every hold minimum is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Mode
     - Input budget (ns)
     - Output budget (ns)
     - Worst setup slack in / out (ns)
     - Worst hold slack in / out (ns)
   * - ``lrx_``, ``ltx_``
     - func
     - 4.5
     - 4.0
     - 3.832 / 4.757
     - 0.090 / 0.138
   * - ``pio_``
     - func
     - 9.0
     - 10.0
     - 8.956 / 8.519
     - 0.048 / 0.169
   * - ``cfg_``
     - func
     - 16.0
     - 16.0
     - 19.178 / 21.804
     - 0.062 / 0.130
   * - ``scan_``
     - shift
     - 10.0
     - 10.0
     - 27.208 / 27.187
     - 0.135 / 0.318
   * - ``*_rst_n``
     - shift
     - 10.0
     - 
     - 22.048 / 
     - 0.127 / 

In ``func`` the reset pins are asynchronous inputs, bounded inside the block by their
synchronizers. Every input is driven in the SDC by an sg13g2_buf_4 and every output loads 20 fF.

Supplies, routing over the block and fill
-----------------------------------------

``VDD`` and ``VSS`` are the block's TopMetal1 straps, 2.2 um wide, alternating at a 75.6 um pitch
across the whole height. The chip grid should land on every strap from TopMetal2 through TopVia2.
TopMetal2 belongs to the chip, which may route over the whole block on it. Metal1 to TopMetal1
are obstructed over the whole outline in the abstract.

The block draws 49.63 mW on the workload at the typical corner in the sign-off run of the release
1.4 build (commit 88606f2, runs/release_1_4.rst), as in release 1.3 and against 51.61 mW in
release 1.2. Over half of it
is the clock network (26.75 mW), and 32.2% is in the flip-flops. With every TopMetal1 pin shape of a
rail held at its ideal voltage (108 shapes on each rail), the block's own static IR drop at that
power is 0.15% on ``VDD`` (1.77 mV) and 0.14% on ``VSS`` (1.71 mV), against 0.10% on both in
release 1.2. The chip's grid and bumps take the rest of the 3% that the specification allows.

Metal and active fill are the chip's. The block draws none, so the kit's density rules were not
run on it, and sign-off's DRC ran without them.

Test protocol
-------------

Scan shift is the ``shift`` mode. The tester holds ``test_mode`` and ``scan_en`` high, keeps the
four ``*_rst_n`` pins high (released), holds every functional input low, and clocks ``scan_clk``
at up to 25 MHz. It drives ``scan_in`` and samples ``scan_out`` within the budgets of the
specification's limits (10 ns each way from the mean ``scan_clk`` arrival at the port registers).
The functional outputs toggle with the chains and must be masked. While ``test_mode`` is high
every SRAM clock is stopped, and each reset pin reaches its domain's registers directly, around
the synchronizers, so a reset pulse clears the chains.

The eight chains are stitched by position after placement, with a lock-up latch
(sg13g2_dllrq_1) wherever a chain changes clock domain. Every chain starts and ends on a
``core_clk`` or ``link_clk`` register. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, and
``scan_out[N]`` is the last register's output through an AND gate with ``scan_en``, so it is low
while ``scan_en`` is low. A chain shifts one bit per ``scan_clk`` cycle and needs as many cycles as
it has registers; the lock-up latches add no cycle. The lengths and end registers below are those
of the release 1.4 build (commit 88606f2, runs/release_1_4.rst), as ``flow/scan_stitch.tcl`` wrote
them to
``build/flow/reports/scan_chains.rpt``; register names are the final netlist's, without the
``$_DFF...`` suffix that synthesis gives them. The scan shift script of ``make final-checks``
shifts a pattern through each chain end to end on the final netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers
     - Lock-up latches
     - First register (after ``scan_in``)
     - Last register (before ``scan_out``)
     - Domains in order
   * - 0
     - 1055
     - 2
     - ``u_cfg_port.core_wdata[29]``
     - ``u_chan_switch.tx_wdata[25]``
     - core, port, core
   * - 1
     - 1055
     - 2
     - ``u_core_pipe.u_pipe_fetch.id_thread[2]``
     - ``u_event_unit.timer_compare[234]``
     - core, port, core
   * - 2
     - 1056
     - 2
     - ``u_tx_desc_fifo.storage[33]``
     - ``u_chan_switch.g_chanend[5].u_chanend.dest[15]``
     - core, port, core
   * - 3
     - 1056
     - 2
     - ``u_chan_switch.g_chanend[3].u_chanend.packet_dest[10]``
     - ``u_chan_switch.g_chanend[5].u_chanend.fifo_storage[62]``
     - core, port, core
   * - 4
     - 1055
     - 3
     - ``u_chan_switch.g_chanend[6].u_chanend.fifo_storage[94]``
     - ``u_link_tx.queue_slot[73]``
     - core, port, core, link
   * - 5
     - 1056
     - 2
     - ``u_link_tx.queue_slot[72]``
     - ``u_link_tx.header_max[80]``
     - link, port, link
   * - 6
     - 1055
     - 3
     - ``u_link_tx.header_max[81]``
     - ``u_link_tx.pass_storage[1095]``
     - link, port, cfg, link
   * - 7
     - 1057
     - 2
     - ``u_link_tx.pass_storage[1279]``
     - ``u_link_rx.buffer_wdata[31]``
     - link, cfg, link

The chains hold 8,445 registers and 18 lock-up latches in all.

Two rules of the test protocol matter to a pattern generator. Every register clock gate is open
while ``test_mode`` or ``scan_en`` is high, so gated registers shift and capture like ungated
ones, and scan does not test the gate enables. The registers behind each SRAM read port load 0
while ``test_mode`` is high, so capture never reads SRAM data. Release 1.3 keeps release 1.2's
protocol, pins, chain count and lock-up latches; its chains hold nine registers more than release
1.2's 8,436: the eight threads' PC-write flags in ``thread_sched`` and one register of
``link_rx``'s drop count, which the release 1.3 mends add. Release 1.4's chain report equals
release 1.3's (lengths, end registers, lock-up latches and domains); the order inside a chain was
not compared. Since the stitch follows placement, every chain's end registers differ from release
1.2's, so patterns must be generated from the netlist of the release that is integrated.

Views
-----

``make handoff`` writes the views from the final database that ``make finish`` leaves in
``build/flow``, and puts them in ``build/handoff``. It never runs a flow stage itself, so the final
database must be there first. Each view that depends on the corner or the mode is written in an
openroad session of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tsu_tile.gds``
     - Layout, a copy of the GDS that ``make finish`` streams with KLayout
   * - ``tsu_tile.v``
     - Netlist with the antenna diodes, without fill cells and supply ports
   * - ``tsu_tile.lef``
     - Abstract with pins, supply pins and obstructions
   * - ``tsu_tile_pins.csv``
     - Pin order
   * - ``tsu_tile_slow.lib``, ``tsu_tile_fast.lib``
     - Timing models of the ``func`` mode at the slow and fast corners
   * - ``tsu_tile_slow.spef``, ``tsu_tile_fast.spef``
     - Extracted parasitics
   * - ``tsu_tile_func.sdc``, ``tsu_tile_shift.sdc``
     - Constraints of the two modes

The logs go to ``build/handoff/logs`` and the bad views of the checks to ``build/handoff/cases``.
Neither belongs to the hand-off.

Abstract
~~~~~~~~

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``, so every layer that
carries shapes in the block gets one obstruction over the whole outline. These are Metal1 to
Metal5 and TopMetal1. The TopMetal1 obstruction covers the supply straps too, so the chip grid
should reach ``VDD`` and ``VSS`` through TopVia2 from TopMetal2, not by routing on TopMetal1.

Pin order
~~~~~~~~~

``tsu_tile_pins.csv`` lists every signal pin with its direction, the edge it sits on, its layer
and the centre of its shape in um, from the lower-left corner of the block. The rows are sorted
by edge (bottom, right, top, left) and then by position along the edge, x for the bottom and top
edges and y for the left and right ones. The first line names the script and the database that
made the file. For example:

.. code-block:: text

   # tsu_tile pin order, generated by flow/handoff.tcl from build/flow/6_final.odb
   pin,direction,side,layer,x_um,y_um
   cfg_rdata[9],output,bottom,Metal2,1540.800,0.360
   cfg_rdata[27],output,bottom,Metal2,1541.760,0.360

The supply pins are not listed, because they are straps across the block rather than edge pins.
The abstract has them.

Timing models
~~~~~~~~~~~~~

The two Liberty files are made by ``write_timing_model`` in the ``func`` mode, from the extracted
parasitics. Each corner is written in a session that loads only that corner's libraries. With
both corners in one session the fast model carries the slow corner's clock latencies, which would
hide hold misses at the top level, so the hand-off check rejects a fast model whose
clock-to-output arcs are not under 90% of the slow ones.

.. list-table::
   :header-rows: 1

   * - Model
     - Standard cells
     - SRAMs
   * - ``tsu_tile_slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - ``tsu_tile_fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The models are written with the SDC less its ``set_driving_cell``, because the tool would otherwise put
the driver's delay into every arc, and the integrator's own drivers already account for it. Input
arcs are therefore characterized with an ideal transition at the pin. ``write_timing_model`` also
sets aside the port budgets and the derates, so setup and hold arcs are the block's own, and the
chip adds its derates on top. ``VDD`` and ``VSS`` are ``pg_pin`` groups, as in the kit's
libraries.

The clock-to-output arcs include the block's own clock insertion delay, which the models also carry
as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin. OpenSTA counts it
only when the clock is propagated at the chip level. With an ideal clock the insertion delay is
left out, and the outputs appear that much earlier.

There is no model of the ``shift`` mode, so scan shift is timed at the chip level on the
netlist with ``tsu_tile_shift.sdc``.

Parasitics
~~~~~~~~~~

The kit's extraction rules hold a single nominal RC model, so one extraction with those rules
serves both files. The slow file declares its capacitance unit as 1.12 pF and the fast file as
0.88 pF, which scales every capacitance by that factor, the same maximum and minimum RC that
sign-off times the two corners with. The chip flow should read each file at its own corner.

Constraints
-----------

The mode SDCs of the flow source one another and call helper procedures that measure the mean
clock arrival at the port registers. The hand-off files are those constraints evaluated on the
final database, with the clock tree propagated, and written out again with ``write_sdc``. They
need no other file, and every name in them matches the netlist.

In ``func``, ``test_mode``, ``scan_en`` and ``scan_in`` are held low by case analysis, so the clock
muxes pass the four functional clocks. Each port budget counts from the clock arrival at one
register near the mean of its domain, which ``write_sdc`` names with ``-reference_pin``. The
crossings between the four clocks are one-period ``set_max_delay`` bounds with the hold check
cut, listed endpoint by endpoint.

In ``shift``, ``test_mode`` and ``scan_en`` are high and ``scan_clk`` drives every domain. The
scan ports and the reset pins take the tester's budgets on ``scan_clk``, the functional inputs are
held low and the functional outputs are not timed.

Both files keep the flow's assumptions at the ports, an sg13g2_buf_4 driving every input and
20 fF on every output. The chip should replace them with its own drivers and loads.

Checks
------

``make handoff`` reads every view back in a session without the flow's database, the way the
chip flow reads them. It reports every failure it finds and stops early only where a view is
missing or cannot be read. The check compares the pin list with the abstract and both models,
looks for the obstructions on Metal1 to Metal5 and the TopMetal1 supply pins, compares the two
models' clock-to-output arcs, looks for fill cells in the netlist, and links
the netlist with the standard-cell and SRAM libraries to read both SDCs, where a single warning
counts as a failure. The bad views in ``build/handoff/cases`` are made from the good ones by the
script in ``tests/cases``, and every one of them must fail.

A database without routing gets placement estimates in its SPEF. That is only useful for trying
the hand-off before the layout is finished.

Hold buffers
------------

The hold buffers and delay cells that repair adds after the clock tree are split by the hold path
each one repairs, so the chip team can see where the area went. ``make hold-report`` searches
each hold cell's worst hold path to every endpoint it reaches, at each corner, and gives each
endpoint the first class in the table whose rule its path meets: an SRAM pin at either end, a
reset pin (a removal or recovery check), a port at either end by its interface, a scan input or
lock-up latch at the end, two registers on different clocks, and two registers on one clock. A
cell that reaches several endpoints is divided evenly among them, so counts can be fractional.
The slack is the class's worst hold path. The limit on the total is given in the tsu_tile
specification, section Hold at the SRAM pins.

The figures come from the final database of the release 1.4 build (commit 88606f2,
runs/release_1_4.rst), with the SPEF of each corner, as ``make final-checks`` ran it there. The
flow SDC leaves ``test_mode`` free, so paths that exist only in ``shift`` (reset pins, and crossings
whose clocks meet only on ``scan_clk``) are classed with the rest. No cell was left without a hold
path through it. The share is of the 986,999.1 um2 of standard-cell area. Release 1.3 had 492 hold
cells (8,014.2 um2, 0.81%) and release 1.2 had 556 (9,043.0 um2, 0.91%).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share (%)
     - Worst hold, fast (ns)
     - Worst hold, slow (ns)
   * - Macro pins
     - 205.6
     - 3,336.9
     - 0.34
     - 0.044
     - 0.147
   * - Reset pins
     - 2.9
     - 47.9
     - 0.00
     - 0.122
     - 0.358
   * - Link ports (``lrx_``, ``ltx_``)
     - 14.0
     - 228.6
     - 0.02
     - 0.229
     - 0.685
   * - Port block pins (``pio_``)
     - 31.0
     - 506.2
     - 0.05
     - 0.251
     - 0.685
   * - Register port (``cfg_``)
     - 45.0
     - 734.8
     - 0.07
     - 0.230
     - 0.620
   * - Scan ports
     - 2.0
     - 32.7
     - 0.00
     - 0.173
     - 0.514
   * - Other ports
     - 0.1
     - 1.1
     - 0.00
     - 0.694
     - 1.913
   * - Scan chains
     - 31.5
     - 515.0
     - 0.05
     - 0.250
     - 0.728
   * - Domain crossings
     - 148.2
     - 2,419.6
     - 0.25
     - 0.102
     - 0.302
   * - Same domain
     - 11.1
     - 181.9
     - 0.02
     - 0.278
     - 0.740
   * - Other
     - 1.6
     - 25.8
     - 0.00
     - 0.672
     - 1.801
   * - Total
     - 493
     - 8,030.5
     - 0.81
     -
     -

The worst path of each class, at the fast corner, as the report prints it:

.. list-table::
   :header-rows: 1

   * - Class
     - Clock
     - Start point
     - End point
   * - Macro pins
     - core_clk
     - ``u_core_pipe.u_pipe_memory.wb_rd[4]``
     - ``u_core_pipe.u_regfile_1.u_sram/A_ADDR[4]``
   * - Reset pins
     - scan_clk
     - ``cfg_rst_n``
     - ``u_cfg_reset_sync.stage1/RESET_B``
   * - Link ports
     - link_clk
     - ``lrx_check[3]``
     - ``u_link_rx.in_check[3]/D``
   * - Port block pins
     - port_clk
     - ``pio_in[0]``
     - ``u_port_block.shift_in[120]/D``
   * - Register port
     - cfg_clk
     - ``cfg_wdata[22]``
     - ``u_cfg_port.held_wdata[22]/D``
   * - Scan ports
     - scan_clk
     - ``scan_in[0]``
     - ``u_cfg_port.core_wdata[29]/SCD``
   * - Other ports
     - scan_clk
     - ``link_rst_n``
     - ``u_link_tx.buffer_access/D``
   * - Scan chains
     - core_clk
     - ``u_core_pipe.u_pipe_decode.ex_target[7]``
     - ``u_core_pipe.u_lmem_2.rdata[4]/SCD``
   * - Domain crossings
     - scan_clk
     - ``u_port_block.snapshot_port[4]``
     - ``u_port_block.snapshot_core[100]/D``
   * - Same domain
     - link_clk
     - ``u_link_tx.read_tag_slot[2][0]``
     - ``u_link_tx.fetched_slot[0]/D``
   * - Other
     - core_clk
     - ``u_cfg_port.core_idle``
     - ``u_cfg_port.u_core_copy_clock_gate.u_cell_clone_3/GATE``

At the slow corner the same paths are the worst, except in three classes:
``u_link_rx.buffer_wdata[3]`` to ``u_rx_buffer.u_sram/A_DIN[3]`` on ``link_clk`` (macro pins),
``pio_in[29]`` to ``u_port_block.shift_in[29]/D`` (port block pins) and
``u_link_tx.read_tag_slot[2][3]`` to ``u_link_tx.fetched_slot[3]/D`` (same domain). Register
names are given without the ``$_DFF...`` suffix of the netlist.

``tests/cases/hold_report_sram_delays.tcl`` puts
eight more delay cells in front of every SRAM address, data and mask pin, which takes the total far
over its limit, and ``make checks-cases`` requires the report to fail on that database.
