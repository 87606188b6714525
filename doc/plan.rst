tsu_tile specification
======================

tsu_tile is the thread scheduler and channel-end tile of a real-time I/O microcontroller in IHP
SG13G2. Eight hardware threads share one RV32I barrel pipeline at 115 MHz. The threads talk to
each other and to other nodes through channel ends, whose packets enter and leave through a
priority link switch on its own 100 MHz clock. Four 8-bit ports on an external strobe clock and a
register port on a slow system clock complete the tile. What software and the pins see is
specified in the Interface of tsu_tile; this document says how the tile is built, and derives its
main sizes and margins. The packet-buffer crossings have a chapter of their own, Packet buffers
and crossings.

The node sits in a daisy chain of servo and motor-drive nodes. Packets come in on the west edge
from the upstream node and leave on the east edge for the downstream one, so the link receiver and
transmitter sit at opposite ends of the die.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``thread_sched``
     - core
     - Eight contexts (PC, state, event vector, skip and replay fields), ready mask, round-robin
       arbiter with wakeup precedence, in-flight mask
   * - ``core_pipe`` and its stages
     - core
     - RV32I barrel pipeline, fetch and load muxes, bank arbitration, the I/O request bus, the
       four local-memory banks and the two register-file copies
   * - ``event_unit``
     - core
     - 32-bit time base, eight timers, the per-thread event flags
   * - ``port_block``
     - core, port
     - Four ports of eight pins with output, direction, match and shift registers, and their
       crossings
   * - ``chanend`` (``NUM_CHANENDS`` copies)
     - core
     - Receive token FIFO, destination register, open-packet state, event
   * - ``chan_switch``
     - core
     - Core side of both packet buffers: received-slot queues per channel end, unpacking into
       the token FIFOs, transmit slot pool, local delivery, node register. Above 8 channel ends,
       queued packets may hold at most 16 receive slots and 16 transmit slots, or
       32 - ``NUM_CHANENDS`` transmit slots from 17 channel ends on (Interface of tsu_tile, section
       Channel ends).
   * - ``link_rx``
     - link
     - West input register, SEC-DED decode, framing, route lookup, priority replacement, local
       write into the receive buffer
   * - ``link_tx``
     - link
     - Pass-through FIFO, local descriptor table, east output arbiter, transmit-buffer read,
       SEC-DED encode, east output register
   * - ``cfg_port``
     - cfg
     - Register-port handshake and its crossings into the core and link domains

The first synthesis of the whole RTL at ``NUM_CHANENDS`` = 8, the smallest setting, gave about
44,000 logic cells (buffers and ties left out), against about 31,000 in the first plan. The pass-through
FIFO and local descriptor table of ``link_tx`` and the channel ends came out larger than their first
estimates (runs/cell_count.rst). The planned size is therefore about 44,000 logic cells at
``NUM_CHANENDS`` = 8.

Every SRAM, clock gate, clock mux, synchronizer, reset synchronizer and crossing FIFO is used
through a wrapper (``sram_lmem``, ``sram_regfile``, ``sram_packet``, ``sram_route``,
``clock_gate``, ``clock_mux``, ``sync_bits``, ``reset_sync``, ``async_fifo``).

Core pipeline
-------------

A thread has at most one instruction in the pipeline, so the barrel needs no forwarding and no
interlocks. With eight ready threads a thread issues every eighth cycle and the pipeline retires
one instruction per cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - IS
     - Ready mask, round-robin grant, fetch address (the PC, or the vector of a thread woken this
       cycle) to the bank pins
   * - IF
     - Bank read into the bank's output register at the macro
   * - ID
     - Bank and word select into the instruction register, register-file read addresses, decode
   * - RR
     - Register-file read data into the operand registers; ``x0`` reads as zero
   * - EX
     - ALU, shifter, branch compare, next PC, load and store address
   * - MA
     - Data address to a bank, or a request on the I/O bus
   * - MD
     - Bank read into its output register, or I/O read data
   * - WB
     - Byte select and sign extension, write to both register-file copies, context update

Two paths are kept to one cycle. The wakeup path runs from the event-flag register through the
ready mask and the arbiter to the bank address pins and the bank enable. The round-robin pointer
is the registered grant, held in a cycle with no grant.

A fetch and a load or store to the same bank in one cycle conflict. A woken thread's vector fetch
wins: the load or store is cancelled and the thread that issued it executes it again at its next
turn, so a thread always resumes in the cycle after its event. Otherwise the load or store wins,
and a ready thread whose fetch bank matches is masked before the arbiter and sets a sticky skip
bit. Skipped threads are served before the pointer's order. The register port's access to a bank
is decided from registers, takes a bank that neither a woken fetch nor a load or store uses, and
masks ordinary fetches from it.

An I/O access that its target cannot take answers not ready. The instruction is cancelled without
writeback, the PC is kept, and the thread waits on the resource's ready signal and replays it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port A
     - Port B
     - Use
   * - ``u_lmem_0`` to ``u_lmem_3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - core
     -
     - 16 KB of local memory; the bank is byte-address bits 13:12
   * - ``u_regfile_0``, ``u_regfile_1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - core, write
     - core, read
     - Registers by {thread, register}; copy 0 gives rs1, copy 1 gives rs2
   * - ``u_rx_buffer``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - link, write
     - core, read
     - 32 slots of 64 bytes for local receive
   * - ``u_tx_buffer``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - core, write and read back
     - link, read
     - 32 slots of 64 bytes for local transmit
   * - ``u_route_table``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - link
     -
     - Route entry by destination node

Read path budgets
~~~~~~~~~~~~~~~~~

Every read output lands in a register beside the macro's pins, behind only its load-enable gate,
so each read path is the macro's clock-to-output time, one gate and one short wire. The placement
moves these registers and gates to their pins after global placement, because the placer would
otherwise pull them towards their loads, up to a millimetre away. The table takes the longest
clock-to-output time of the kit's slow Liberty view (1.08 V, 125 C), adds the 5% late derate, and
compares it with the period less the setup uncertainty (3% of the period) and about 0.1 ns of
register setup.

.. list-table::
   :header-rows: 1

   * - Macro port
     - Clock
     - Clock to output (ns)
     - With derate (ns)
     - Available (ns)
     - Margin (ns)
   * - Local memory
     - core, 8.695 ns
     - 6.73
     - 7.06
     - 8.33
     - 1.27
   * - Register file, read
     - core
     - 5.57
     - 5.85
     - 8.33
     - 2.48
   * - Packet buffer, core port
     - core
     - 6.86
     - 7.21
     - 8.33
     - 1.12
   * - Packet buffer, link port
     - link, 10 ns
     - 6.86
     - 7.21
     - 9.60
     - 2.39
   * - Route table
     - link
     - 5.30
     - 5.57
     - 9.60
     - 4.03

The margin must also cover the SRAM clock arriving later than the capturing register's clock. A
macro clocked early, on the other hand, gains on this path, so the clock tree taps each SRAM clock
gate so that no SRAM clock arrives later than the mean of its domain's registers. An SRAM clock pin
counts in its domain's skew, though, so no tap may go more than 0.3 ns ahead of the domain's latest
register on the placement estimate. The routed tree spreads further than the estimate: in the
closing run of 708752c the taps were held to 0.55 ns and ended 0.79 ns ahead, while every SRAM read
path kept at least 0.83 ns of setup slack.

Hold at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~

The macros' hold requirements are large. From the same Liberty views, the longest hold time is
1.22 ns on data and byte-mask pins and 0.91 ns on the enables at the slow corner, and 0.48 ns on
both at the fast corner. A register that drives a macro pin directly has a clock-to-output time of
roughly 0.3 ns at the slow corner and 0.12 ns at the fast one, so each driven SRAM input needs
about 1 ns of added delay at the slow corner and 0.4 ns at the fast one, plus the 50 ps of hold
uncertainty, unless the macro's clock arrives earlier than the launching register's. Every driven
SRAM input is therefore a hold endpoint. About 870 SRAM inputs are driven (140 on each local-memory
bank, 52 on each register-file copy, 88 on each packet buffer and 27 on the route table), so
clocking the macros early is the first measure, and delay cells the second, within the budget of
8% of standard-cell area for hold buffers and delay cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Source
     - Domain
   * - ``core_clk``
     - 8.695
     - chip clock generator
     - scheduler, pipeline, event unit, channel ends, ``chan_switch``, core ports of all memories
   * - ``link_clk``
     - 10.0
     - link PHY
     - ``link_rx``, ``link_tx``, route table, link ports of the packet buffers
   * - ``port_clk``
     - 20.0
     - external strobe through a pad
     - port side of ``port_block``
   * - ``cfg_clk``
     - 40.0
     - system controller
     - ``cfg_port``
   * - ``scan_clk``
     - 40.0
     - tester
     - every domain, in scan shift only

The four functional clocks are mutually asynchronous. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps. Each domain clock passes a ``clock_mux`` that selects ``scan_clk`` while
``test_mode`` is high. There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are low. In
``shift`` both are high and ``scan_clk`` drives all four trees, whose insertion delays differ, so
chains that cross domains need lock-up latches and hold repair. Capture with ``test_mode`` high is
not a signed-off mode and is not timed.

In ``shift`` every reset pin reaches every register of its domain through the bypassed
synchronizers, so nearly every register is a port register of ``scan_clk``, and sign-off holds
them all to within 1.2 ns (3% of the period) of their mean arrival. The ``cfg_clk`` tree serves
under 500 registers near the south pins and is about 0.7 ns deep, against 2.3 to 2.6 ns for the
other three. The tree stage therefore adds buffers at the root of ``cfg_clk``, behind its clock
mux, until the mean arrival of its registers is within 0.1 ns of the other domains' mean. In
``func`` that delay costs nothing, because the register port's budgets count from its own mean
arrival and its crossings ignore clock latency. It also brings the chain hops between ``cfg_clk``
and the other domains closer in shift, which saves hold buffers there.

Clock gates are sg13g2_slgcp_1 behind ``clock_gate``. Register gates (one per thread context and
one per group of registers that load together, Power and activity) take ``scan_en`` or
``test_mode`` on the test input, so they are open in shift. The thirteen SRAM clock gates open only
for an access while the domain is out of reset, and are held off while ``test_mode`` is high, so
the memories neither clock nor change in shift.

Resets and crossings
--------------------

Each domain has its own reset, asserted asynchronously and released by a ``reset_sync`` on the
domain's clock; ``test_mode`` bypasses the synchronizer. The raw reset pins reach only the reset
synchronizers. What a reset of one domain does is given in the Interface of tsu_tile, section
Clocks, resets and modes. A domain in reset accepts no transfer.

Every crossing has one combined reset. It is asserted by either side's reset, and each side sees
the other side's reset only through a two-flop synchronizer, so assertion and release are both
synchronous to the receiving clock and no running register sees an asynchronous reset from
another domain. Registers that drive SRAM pins are reset synchronously or not at all.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Receive and transmit packet buffers
     - The SRAM carries the data; descriptors and slot numbers cross through Gray-pointer FIFOs
       (``async_fifo``); see Packet buffers and crossings
   * - Port writes, core to port
     - Data held in core registers under a four-phase level handshake, one per port
   * - Port snapshot, port to core
     - Data held in port registers under a four-phase level handshake
   * - Register port, cfg to core and cfg to link
     - Request held in cfg registers, done and read data held in the target domain, each under a
       level handshake
   * - Resets between domains, link enable
     - ``sync_bits``

In the constraints, each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most
the destination clock's period, with its hold check cut, and each is listed as a crossing in the
sign-off configuration.

Link switch
-----------

Pass-through latency
~~~~~~~~~~~~~~~~~~~~

The header's destination node is byte 0, so the route lookup starts with the first byte. The
stages from the west input register to the east output register are:

.. list-table::
   :header-rows: 1

   * - Link edge
     - Register loaded
   * - 0
     - West input register; byte 0 is decoded in this cycle and its corrected value drives the
       route table's address pins
   * - 1
     - Header delay line, stage 1; the route table samples the address
   * - 2
     - Delay line, stage 2; the route entry lands in the route table's output register
   * - 3
     - Delay line, stage 3, with the routing decision (east, local or drop) and the replacement
       priority; byte 3 is decoded in this cycle, so the whole header is checked before anything
       leaves
   * - 4
     - ``link_rx`` pass-through output register, the first of two stages across the die
   * - 5
     - ``link_tx`` arrival register, the second stage
   * - 6
     - Byte 0 in the pass-through FIFO
   * - 7
     - East output register; grant, byte select and encoding are done in cycle 6

That is seven link cycles against the bound of nine. The two stages across the die are there
because ``link_rx`` sits at the west edge and ``link_tx`` at the east edge, about 2.5 mm apart. The
testbench's workload run measures the figure ``passthrough_cycles``.

Pass-through FIFO
~~~~~~~~~~~~~~~~~

A sender starts no packet while its stop is high, and a packet once started is sent whole. When
``lrx_stop`` rises, up to R bytes are already on their way outside the block (R = 6 link cycles,
the stop round trip from the ``lrx_stop`` pin back to the ``lrx_*`` pins), another L are inside the
block between the pins and the FIFO (L = 7: edges 0 to 6 above, plus one for the ``lrx_stop``
output register), and the upstream node may just have started a 64-byte packet. So ``lrx_stop``
must be high while fewer than 64 + R + L = 77 bytes are free.

At full rate the FIFO must also absorb the pass-through bytes that arrive while a 64-byte local
packet holds the east output, or ``lrx_stop`` would rise during every local packet and the
receive rate would fall below one byte per cycle. The FIFO is therefore 144 bytes (64 + 77, rounded
up), and ``lrx_stop`` is high while fewer than 77 bytes are free. The FIFO also keeps the priority of
each waiting packet in a 16-entry header queue, and ``lrx_stop`` rises as well while fewer than five
of its entries are free, which only a run of packets cut down to a few bytes can reach.

East output
~~~~~~~~~~~

At each packet boundary the east output grants the highest priority among the local descriptor
table (every closed local packet waiting to go east, kept on the link side) and the pass-through
FIFO. The pass-through FIFO keeps its order and competes with the highest priority of any packet
in it, so a high-priority packet behind a low-priority head is not held back by a stream of local
packets of middle priority. Equal priorities go to pass-through.

Scan and clock gating
---------------------

Full scan in eight balanced chains. A chain may cross domains, and each change of domain gets a
lock-up latch. Every chain starts and ends on core or link registers, with cfg and port registers
in mid-chain, because sign-off holds the scan port registers to within 1.2 ns of the mean
``scan_clk`` arrival and the cfg and port trees are much shorter or longer than the core tree. No
chain ends on a synchronizer's first stage. In ``func`` each ``scan_out`` is held low by
``scan_en``. The scan ports are declared in the RTL, with outputs tied low until the chains are
stitched after synthesis.

Power and activity
------------------

In release 1.1 nearly all of the 80.5 mW went into clocking registers that did not load. Sign-off's
power check gave 36.2 mW for the clock network, 35.7 mW inside the flip-flops (almost all of it on
their clock pins), 5.0 mW in the SRAMs and 3.6 mW in the logic, with 0.02 mW of leakage
(runs/power_area_baseline.rst). The tile therefore saves power by stopping the clock where
registers hold. Operand isolation could save part of the logic's 3.6 mW at most, against the
8.5 mW that must go, so it is not used.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

A group of at least eight registers that load under one enable gets its own ``clock_gate``, and
the recirculating multiplexers go. The gate's enable is the load condition that the multiplexer
selected on, so each register holds and loads in exactly the cycles it did before. The gate
(30.8 um2) costs less than two multiplexers (18.1 um2 each), but every gate is also a sink of the
clock tree with a subtree of its own, so groups of fewer than eight registers keep their
multiplexer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups
     - One gate per
   * - ``link_tx``
     - pass-through FIFO, header queue, local descriptor queue, descriptor tables
     - FIFO row or entry, queue position, table entry
   * - ``chanend``, ``chan_switch``
     - receive FIFO words, destination and configuration registers, order table
     - FIFO word, channel end, table entry
   * - ``port_block``, ``cfg_port``
     - snapshot, shadow and write-data registers, held address and data
     - port, register
   * - ``link_rx``, ``async_fifo``
     - header registers, FIFO words
     - register, word
   * - core pipeline
     - thread contexts (as before), SRAM output registers, thread vectors
     - context, SRAM port, thread

The rules are the same for every gate.

* The enable comes from registers of the gate's own clock and is timed there. Liberty's
  clock-gating setup and hold at the gate's latch are checked like any other setup and hold.
* The test input is high in ``shift`` and whenever ``test_mode`` is high, so every gated register
  shifts and captures like an ungated one. In capture the gates are therefore open, and scan does
  not test the enables themselves (capture is not a signed-off mode).
* Registers with an asynchronous reset are reset through their reset pin whatever the gate does.
  A register that is cleared synchronously by its domain's reset stays ungated, because that reset
  is asserted asynchronously and would reach the gate's latch untimed. A clear by any other
  register of the domain goes into the gate's enable.
* Synchronizer stages, crossing pointers, the time base and the registers on the wakeup path stay
  ungated. The wakeup path has no slack for a gate's setup, and the others load in nearly every
  cycle. The timer compare registers load only on a write and are gated. The pipeline stage
  registers and the timer control registers are not gated in the RTL of release 1.2.

A gated register is one gate deeper in the tree than an ungated neighbour. The gate's delay is
0.18 to 0.29 ns at the slow corner, against 78 ps and 58 ps left under the insertion limit of
2.7 ns by release 1.1 (2.622 ns on ``core_clk`` and 2.642 ns on ``link_clk``). A gate with a subtree of its own
below it adds that subtree's buffer levels as well. A trial build of the first gated RTL, whose
tree stage tapped each gate's clock pin from an earlier tree net, reached 3.22 ns of insertion and
0.67 ns of skew on ``core_clk`` and 3.70 ns and 1.00 ns on ``link_clk`` (runs/power_recovery.rst),
because a tree net that already drives eight loads takes no more.

So each gate is split after global placement into clones with the same enable and test inputs,
each driving one group of at most eight neighbouring registers whose locations span at most 200 um
(half-perimeter), from the group's centre. A scan lock-up latch stays on the clone that clocks
the register before it in its chain. A gate has one drive strength, and its delay follows its
load: about 0.3 ns for a compact group of eight at the slow corner, 1.15 ns for eight spread over
0.23 pF of wire. The tree stage then builds no tree below a register gate: each gate is a sink of the
tree above it and takes the place of a leaf buffer, so a gated register is no deeper than an ungated
one. Trunk buffers stand 500 um apart, since a stage's delay (0.1 to 0.2 ns) is far above the wire's
at that length, and the tree at 200 um was 10 to 11 buffers deep. A skew trim ends the tree: a gate
whose own stage takes over 0.45 ns gets a buffer after it, and each group of registers that starts
more than 0.45 ns before the latest group gets a buffer ahead of its driver. The trials that led
here are in runs/power_recovery.rst, sections Tree attempts and Tree through the gates. The tree
stage prints its own estimate of the slow corner's insertion and skew beside 2.6 ns and 0.5 ns, a
margin of 0.1 ns below each limit, but checks nothing. Only the clock report in the final checks
judges the routed tree.

The timer evaluates a gate's output from its enable alone. A gate whose enable is held constant low
by the shift mode's case analysis (the register port's held request, whose enable needs
``cfg_req``) would therefore stop its registers' clock in the timer, although its test input
keeps it open. Such a gate takes the test enable into its enable as well. The placement reports
fail when any register's clock pin carries no clock in a mode.

SRAM clocks and enables
~~~~~~~~~~~~~~~~~~~~~~~

The route table's and the packet buffers' clock gates open only in a cycle with an access on their
port, as well as only while the domain is out of reset and ``test_mode`` is low. The route table is
then clocked only at a packet head, and the packet buffers only when a word moves. The macro
ignores a clock edge while its enable is low, so this changes no read or write. Release 1.1
registered the gate enable to keep an asynchronous reset away from it. The out-of-reset term keeps
that register, and the access term comes from registers of the same domain.

The local-memory banks keep the gate of release 1.1, open while the core is out of reset, and the
macro's own enable selects the cycles. A bank's enable is the end of the one-cycle wakeup path, and
the gate's setup, taken at the gate's clock pin ahead of the macro's, would be 0.07 ns tighter than
the macro's own (0.35 ns with two buffers in front of the macro's clock pin, as one ECO round once
placed them). The register-file read ports are gated by a registered term, a valid instruction in
ID, and the macro's read enable is low for an operand that the instruction does not use (copy 0
for rs1, copy 1 for rs2). The used-operand decode would otherwise have to reach the gate about
1 ns ahead of the read address. The output register behind each read port loads only in the
cycle after a read, behind a gate of its own.

Under ``test_mode`` every macro's clock is held off, so its outputs are static and unknown to scan.
The output registers take the read data ANDed with ``test_mode`` low, so that capture loads a known
value and the shift mode's timer sees a constant at their data pins, which would otherwise have no
arrival and count as unconstrained endpoints.

The die-crossing I/O read
~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path of release 1.1 runs from the memory stage's address register
(``u_pipe_execute.ma_addr``) through the address decode and read multiplexers of ``chan_switch``
and ``port_block`` to the I/O read register (``u_chan_switch.io_rdata``). About 5.3 ns of it is
decode and fanout, and about 1.9 ns is wire buffers across the die, between the core and the
channel ends. An I/O read has the MD stage to spare: its value is sampled at the end of MA and
reaches writeback with a local load's data. So a register at the output of the targets' read
multiplexers, with the result sent across the die during MD, changes no cycle that software or
the pins see. Moving the decode and multiplexers beside the memory stage instead would take the
nets that cross the die from about 46 to at least 384, each with about 1.9 ns of repeaters. The
register stage is therefore the way. The targets sit far apart (the channel ends' registers span
about 1 mm), so the stage takes one register per target group, beside it, and the final selection
moves into MD.

Area
~~~~

In release 1.1 the standard cells took 1,094,400 um2: flip-flops 49%, logic 28%, clock buffers 7%,
repair buffers 5%, tie cells 5% and wire buffers 4%. The reductions, in order:

#. Synthesis buffers are removed at the floorplan, and none survives to the final netlist.
#. Wire-buffer chains shrink where the read multiplexers and ``link_tx``'s search and read rows are
   placed by their loads.
#. The recirculating multiplexers that the gates replace go, with the fanout buffers of their
   enables.
#. Every flip-flop without a reset, and every tied SRAM pin, had a tie cell of its own (7,729
   cells, 56,100 um2). After placement, neighbouring pins share one tie cell, up to eight to a cell.
#. Cells are downsized where slack allows, once each stage meets its margin (Margins by stage).

The targets of release 1.2 are at most 72 mW and at most 1,000,000 um2 of standard cells, with
every target of release 1.1 kept.

Floorplan
---------

Utilization is (standard-cell area + SRAM area) / core area at the floorplan, with the synthesized
netlist before scan. The nine SRAMs take 1.122 mm2. The outline is about 2.1:1, long west to east,
at 53% utilization, and is fixed at RTL freeze at a core of 2699.52 x 1285.20 um (die 2719.68 x
1307.88 um, 3,557,015 um2). Later releases keep that outline, so their utilization at the
floorplan is at most 53%.

Every SRAM is placed R0 or MX. Their pins are all on one long edge in Metal2, and their supply
pins are upright Metal4 stripes, so a rotated macro would have its supply stripes parallel to the
Metal5 straps and its pins against Metal2's direction.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Place
     - Pins face
   * - ``u_rx_buffer``
     - R0
     - north-west corner
     - south, into ``link_rx`` and the receive side of ``chan_switch``
   * - ``u_lmem_0``, ``u_lmem_1``
     - R0
     - north edge, either side of the north pin gap
     - south
   * - ``u_route_table``
     - MX
     - south-west corner
     - north, into ``link_rx``
   * - ``u_lmem_2``, ``u_lmem_3``
     - MX
     - south edge, either side of the south pin gap
     - north
   * - ``u_regfile_0``, ``u_regfile_1``
     - MX over R0, back to back
     - west end of the core band
     - north and south
   * - ``u_tx_buffer``
     - R0
     - east edge, in the core band
     - south, into ``link_tx`` and the transmit side of ``chan_switch``

The core band between the memory rows holds the scheduler and the pipeline, with the
register-file pair at its west end. No vertical layer crosses a macro, so the pair and the
transmit buffer at the east end leave one open stretch of about 1,270 um for the pipeline's
north-south nets. With the pair in the middle, those nets took detours of up to 2 mm. The north gap holds the 96 ``pio_`` pins with ``port_block`` and
the timers below them. The south gap holds the clock, reset, ``cfg_`` and ``scan_`` pins with
``cfg_port``. The ``lrx_`` pins lie on the west edge below the receive buffer, with ``link_rx``
beside them, and the ``ltx_`` pins on the east edge beside the transmit buffer, with ``link_tx``.
Channels between macros are at least 40 um.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 horizontal straps and TopMetal1
vertical straps, with the block's supply pins on TopMetal1; Metal5 straps cross each SRAM's Metal4
supply pins. TopMetal2 belongs to the chip. Clocks route on Metal4 and Metal5, and the trunk nets
between tree buffers that span 400 um or more take double spacing. Double width is left off, because
the router left such nets open. The tree builder can leave a register on a trunk net beside the
leaf buffers (22 in the closing run of 708752c, two of them over the clock slew limit at the typical
corner), so after the tree the registers of each such net get a leaf buffer of their own on it. The longest
trees are ``link_clk`` (west edge to east edge) and ``port_clk`` (south pin to north gap); the
targets are insertion delay under 2.7 ns for ``core_clk`` and ``link_clk`` and 3.5 ns for
``port_clk``, and skew under 0.6 ns in each domain, registers and SRAM clock pins together, at the
slow corner.

Parasitics and margins
----------------------

Sign-off extracts the routed block once with the kit's OpenRCX rules and 20-ohm cuts, and times
the slow corner with that capacitance times 1.12 and the fast corner with 0.88. The flow's routed
and ECO stages extract the same way and read a scaled copy for each corner, so their slack is
sign-off's figure less what the router's patches change (the flow extracts in a separate session,
because extraction drops them).

Before routing, wires are estimated. On the clean run of 632bec4 (runs/parasitics_correlation.rst)
the extraction read long nets (over 20 fF) 6% above the placement estimate and 14% above the
global-route estimate, in sum. The estimates therefore take these factors on capacitance:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Slow corner
     - Fast corner
   * - placement (``set_wire_rc``)
     - 1.12 x 1.06 = 1.19
     - 0.88
   * - global route (``set_layer_rc``)
     - 1.12 x 1.14 = 1.28
     - 0.88

Clock wires are estimated apart from signal wires. The platform gives them 2.49 ohm/um, a thin
layer's resistance, but the clock nets are routed on Metal4 and Metal5 (0.63 and 0.68 ohm/um), so
the estimate takes the two layers' resistance and capacitance at each corner. With the platform's
figure, the tree stage of the clean build of a6db8a6 read the latest ``link_clk`` register 0.6 ns
later than the routed extraction did, and the tree builder and the skew trim worked from that
(runs/power_recovery.rst, section Clock wire estimate).

Cut resistance is set to sign-off's 20 ohms in the estimates as well. The fast corner keeps the
plain 0.88, since both estimates match the extraction within 4% in sum, and the fast corner is
where hold is judged, which a lower load makes harder rather than easier.

What the factors leave is scatter between single nets: the global-route estimate reads the median
net at 0.65 of its extraction, and one long net in the worst path of that run at half. A path
crosses ten to twenty nets, so the scatter mostly averages out, and the repairs keep a setup
margin against the rest, derived below: 0.1 ns after the clock tree, where the estimate is from
placement, and 0.3 ns at global route. The first two ECO rounds repair on the scaled extraction
itself, without margin. Nets that an ECO round adds or changes have no extraction yet, so every
round gives them the placement estimate and reads the extraction again over the nets it covers.
On the closing run of a05750a a round repaired the last endpoint to +0.008 ns on that estimate, and
the extraction then read -0.022 ns, so the third and fourth rounds repair setup to a margin of
0.1 ns. Hold keeps 0.05 ns through the tree and global route stages and 0.04 ns in the ECO (0.02 ns until the clean build of c37cea3 missed shift hold by 1.7 ps).

Margins by stage
~~~~~~~~~~~~~~~~

The margin that a stage repairs to is the slack that the next stage takes away. It was measured
endpoint by endpoint on the release-1.0 build of 76b1d32, func mode at the slow corner, with
``flow/endpoint_slack.tcl`` (20,203 endpoints). Each row compares the endpoints that had less than
1 ns of slack at the earlier stage. A negative delta is slack lost.

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst delta (ns)
     - First percentile
     - Fifth percentile
     - Median
   * - global-route estimate, routed extraction
     - 932
     - -0.54
     - -0.27
     - -0.07
     - +0.30
   * - routed, first ECO round without estimates (the release flow)
     - 600
     - -0.83
     - -0.54
     - -0.19
     - 0.00
   * - routed, first ECO round with estimates and local legalization
     - 600
     - -0.37
     - -0.19
     - -0.03
     - 0.00

The global-route row sets the margin there. The endpoints that lose most are the I/O read
registers (``u_chan_switch.io_rdata``, up to 0.54 ns) and ``u_link_tx.search_slot``, whose paths
are mostly long wire, and a margin of 0.3 ns covers the first percentile. The same routed database
then met setup after one ECO round of the corrected flow (+0.06 ns worst, against -0.35 ns after
the release flow's first round), so the ECO's own deltas are small once new nets are estimated.
The second row is the loss that made the release closure rest on four rounds.

In the build of 739ba40 the first setup repair at global route reached +0.225 ns on the estimate.
The buffer-chain removal that follows it (one chain of 24 buffers) and the repair after that, which
aims at the placement margin of zero, took it back to 0.00 ns, and the stage ended at -0.04 ns.
So the margin did not carry through the stage. Since commit 7455ceb the second repair aims at the
margin of the stage that runs it (0.1 ns at the tree stage, 0.3 ns at global route). Even so, the routed database of that build met setup on sign-off's parasitics before
any ECO round (+0.12 ns on ``core_clk``, +0.30 ns on ``link_clk``), and the rounds then mended the
electrical misses and took it to +0.15 ns, which sign-off read as +0.145 ns
(runs/rebuild_739ba40.rst).

The third and fourth rounds also make two edits that the resizer does not make by itself. An SRAM clock pin
that leads its domain's latest register by more than 0.45 ns gets buffers in front of it, one at
a time, until it leads by no more; the clock taps of the tree stage only ever move a clock gate
earlier, and the placer had left local memory bank 1's gate near the root of the tree, 0.645 ns
ahead of the latest register in that run. An SRAM input over its slew limit gets a buffer just
outside the halo; that run had one, behind 0.157 ns of wire, which the resizer found and left as it
was. In the closing run of 76b1d32 (runs/signoff_76b1d32.rst) the round put two buffers in front of
that bank's clock pin (1.995 to 2.277 ns, against a latest register at 2.637 ns) and one in front of
``u_core_pipe.u_regfile_0.u_sram/A_ADDR[1]`` (0.716 to 0.083 ns of slew), and upsized one cell to
the setup margin; sign-off then read +0.051 ns of setup, no electrical miss, and a ``core_clk``
skew of 0.436 ns at the slow corner.

The flow also holds every net to 1 ns of slew, where Liberty allows 2.5 ns at the slow corner. A slow
edge costs twice: in the driving gate's delay, and in the capturing register's setup time, which was
0.74 ns at a 2.2 ns slew against about 0.35 ns on ordinary paths in the closing run of 708752c. That
run's worst paths ended in one-size gates (``sg13g2_a221oi_1``, ``sg13g2_nand4_1``) on long
single-load nets, which the routed ECO could neither size nor buffer. Repair at placement and
global route buffers such nets while the cells can still move. The mode SDCs keep Liberty's limits.

Repeatability
-------------

The flow runs every stage at a fixed thread count (6 up to placement, 8 from the clock tree on), so
that a stage given the same input repeats. Databases were compared by their DEF sections (component
placement, nets with their wires, special nets and pins) with ``scripts/db_digest.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Compared
     - Result
   * - floorplan
     - the release-1.0 build of 76b1d32 against the build of 739ba40, each from a clean clone
     - identical
   * - placement
     - the same two builds
     - identical connectivity and positions; two wire buffers (``wire11479`` and ``wire12416``,
       adjacent rows) mirrored the other way round
   * - mirroring alone
     - ``optimize_mirroring`` run three times on one placed database
     - identical
   * - detailed route
     - the release-1.0 global-route database routed again at 12 threads, against the release
       build's own route
     - identical, 4,968,296.6 um of wire and 486,993 vias in both, every router iteration with the
       same violation count
   * - detailed route and ECO rounds
     - one global-route database of 739ba40 routed at 8 threads and at 6, then taken through the
       four ECO rounds in each
     - identical routed database, identical after the second round and at the final views; the GDS
       differs only in the date fields of its records
   * - synthesis, floorplan and placement
     - the clean builds of 3db72b0 and df7d906, each in a fresh clone with an empty build folder,
       whose inputs up to placement differ only in comments
     - identical: the same synthesized netlist byte for byte, and every DEF section of the
       floorplan and of the placed database alike (placed ``COMPONENTS`` md5 1ba05905, ``NETS``
       md5 4b12bf71)

So the detailed router and the ECO rounds repeat exactly from one global-route database, even at
another thread count. The placement parted by two wire buffers' orientation between the builds of
76b1d32 and 739ba40, and did not part between the two gated builds above. Where the earlier pair
parted was not traced in the tool's code, so the flow still does not rely on the placement
repeating.
That is enough for the routed results to differ. The clean rebuild of release 1.0 agreed with the
release build through global route to two decimals and parted at the detailed route
(runs/rebuild_4e88351.rst). The flow is therefore designed to meet timing with margin rather than
to repeat one closure. Each stage repairs setup to the margin that the next stage's deltas call for
(below), every incremental global route reads its overflow, and the ECO rounds move only the cells
that they add or resize.
