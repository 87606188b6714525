Interface of tsu_tile
=====================

The tile runs eight hardware threads of RV32I code out of 16 KB of local memory, and moves
their messages between channel ends and over a byte-wide packet link. This document gives what
can be seen at the pins, at the register port and from software, in enough detail to write a
testbench from. Where two requests can meet on one address or resource, it gives the outcome or
says that the order is free.

Pins
----

Every pin is synchronous to the clock in its row, except where the row says asynchronous.
Buses are little-endian (bit 0 is the least significant).

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - Core clock, 115 MHz (8.695 ns)
   * - ``link_clk``
     - in
     -
     - Link clock, 100 MHz
   * - ``port_clk``
     - in
     -
     - Port strobe, 50 MHz
   * - ``cfg_clk``
     - in
     -
     - Register-port clock, 25 MHz
   * - ``scan_clk``
     - in
     -
     - Scan shift clock, 25 MHz, used only while ``test_mode`` is high
   * - ``core_rst_n``, ``link_rst_n``, ``port_rst_n``, ``cfg_rst_n``
     - in
     - asynchronous
     - Active-low reset of each domain; assertion is asynchronous, release is synchronized inside
   * - ``test_mode``
     - in
     - static
     - High in scan shift: every domain runs on ``scan_clk`` and every SRAM clock is stopped
   * - ``scan_en``
     - in
     - static
     - Scan shift enable; low in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``scan_clk``
     - Eight scan chains; ``scan_out`` is held low while ``scan_en`` is low
   * - ``lrx_data[7:0]``, ``lrx_check[4:0]``
     - in
     - ``link_clk``
     - Received byte and its check bits
   * - ``lrx_valid``, ``lrx_start``
     - in
     - ``link_clk``
     - The byte is valid; it is the first byte of a packet
   * - ``lrx_stop``
     - out
     - ``link_clk``
     - The upstream node must not start a packet while this is high
   * - ``ltx_data[7:0]``, ``ltx_check[4:0]``, ``ltx_valid``, ``ltx_start``
     - out
     - ``link_clk``
     - Transmitted byte, check bits and framing, as on the receive side
   * - ``ltx_stop``
     - in
     - ``link_clk``
     - The downstream node's stop; the tile starts no packet while it is high
   * - ``pio_in[31:0]``
     - in
     - ``port_clk``
     - Port pins, sampled on every rising edge of ``port_clk``
   * - ``pio_out[31:0]``, ``pio_oe[31:0]``
     - out
     - ``port_clk``
     - Port output values and output enables
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - Register-port request
   * - ``cfg_ack``, ``cfg_error``, ``cfg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - Register-port acknowledge, error flag and read data

Port ``p`` (0 to 3) owns pins ``8p`` to ``8p+7`` of ``pio_in``, ``pio_out`` and ``pio_oe``.

Clocks, resets and modes
------------------------

The four functional clocks are unrelated to each other. In functional mode ``test_mode`` and
``scan_en`` are low. In scan shift both are high, ``scan_clk`` clocks every register, the SRAM
clocks are stopped, and every reset synchronizer is bypassed so that the reset pins act directly.
Capture with ``test_mode`` high is not a supported mode.

Each reset pin resets only its own domain. A domain whose reset is asserted accepts no transfer:
every crossing into or out of it is closed, and the other side sees it as not ready. A reset of
one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the domain
     - Seen from the other domains
   * - ``core_rst_n``
     - Every thread is halted with PC 0 and vector 0. Event flags, timers, the time base, channel
       ends (their FIFOs, destinations and open packets), the node register, ``CORE_DROPS`` and
       every ``PORT_EVENT`` are cleared. Local memory, the register files, the port registers and
       the pins keep their values.
     - The link keeps passing packets through. Local packets that arrive while the core is in
       reset, or that were partly received when it went into reset, are dropped and counted in
       ``LINK_DROPS``. A local packet that was being sent east when the core went into reset is
       finished, and only its bytes sent after the crossing closes (a few link cycles after the
       core reset ends) are poisoned. Register-port accesses to core addresses follow the rule for
       a domain in reset (Register port, Protocol).
   * - ``link_rst_n``
     - The pass-through FIFO and every partly received or sent packet are discarded, link enable
       and the link counters are cleared, and ``lrx_stop`` is high. The route table keeps its
       contents. A packet being sent east ends early (``ltx_valid`` falls within it).
     - Closed packets that the link side has already taken are lost, and their transmit slots are
       freed. Packets closed during the reset, or not yet taken, wait and are sent once the link is
       enabled again. Packets already queued for a channel end are kept and delivered.
       Register-port accesses to link addresses follow the rule for a domain in reset (Register
       port, Protocol).
   * - ``port_rst_n``
     - ``PORT_OUT``, ``PORT_DIR``, ``PORT_MATCH`` and the shift registers are cleared, so
       ``pio_oe`` and ``pio_out`` are low. ``PORT_EVENT``, a core register, keeps its value.
     - A thread's write to a port in reset is not ready, and the thread waits until the port is out
       of reset. A write that meets the reset is either cleared with the port's registers or
       applied after the release. ``PORT_OUT`` reads what the pins show. Reads of ``PORT_IN`` and
       ``PORT_SHIFT_IN`` return the last samples that crossed before the reset, and ``PORT_OUT``,
       ``PORT_DIR`` and ``PORT_MATCH`` read 0.
   * - ``cfg_rst_n``
     - ``cfg_ack`` and ``cfg_error`` are low, and the port is idle. An access that had already
       crossed into the core or link domain completes there, and its result is discarded.
     - No effect.

After a reset is released, the first access to the domain is served normally, including one in
the first cycle after the release; crossings reopen a few cycles later on both sides together.

Each reset pin passes a two-flop synchronizer on its domain's clock, so the domain leaves reset on
the second rising edge of that clock after the pin rises. The release latency in the table below
is counted from the rising edge of the reset pin to the first transfer the domain takes, in rising
edges of the clock on which that transfer shows, with the clocks at the frequencies given under
Pins. Edge 1 is the first rising edge after the pin. After a core or link reset every thread is
halted and the link is disabled, so the first transfer of those two domains is a register-port
access. Where a range is given, the phase of the pin against the clocks decides.

.. list-table::
   :header-rows: 1

   * - Reset
     - First transfer
     - Latency
   * - ``core_rst_n``
     - A register-port write to ``LMEM`` with ``cfg_req`` high at edge 1
     - ``cfg_ack`` rises on ``cfg_clk`` edge 8, 9 or 10
   * - ``link_rst_n``
     - A register-port write to ``ROUTE`` with ``cfg_req`` high at edge 1
     - ``cfg_ack`` rises on ``cfg_clk`` edge 9 or 10
   * - ``port_rst_n``
     - A thread's write to ``PORT_OUT`` that waited through the reset, while no other thread runs
     - ``pio_out`` shows the value from ``port_clk`` edge 12
   * - ``cfg_rst_n``
     - A register-port read of ``LMEM`` held on the pins through the reset, while no thread runs
     - ``cfg_ack`` rises on ``cfg_clk`` edge 10

Register port
-------------

Protocol
~~~~~~~~

The register port is a four-phase level handshake on ``cfg_clk``. The host drives
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``, holding all of them
until ``cfg_ack`` is high. The tile raises ``cfg_ack`` when the access is complete, with
``cfg_rdata`` and ``cfg_error`` valid while ``cfg_ack`` is high. The host then lowers
``cfg_req``, and the tile lowers ``cfg_ack``. The next request may start once ``cfg_ack`` is
low. ``cfg_rdata`` is 0 after a write or an error. While ``cfg_rst_n`` is low, ``cfg_ack`` stays
low and the request waits.

An access completes with ``cfg_error`` set, and has no effect, when its address is not in the
map below. An access to the core or link domain while that domain is in reset waits, and is served
when the domain reopens (sent again if it had already started), so an access made during a short
reset completes without error after the release. Once the domain has been closed for 16
consecutive ``cfg_clk`` cycles, the access completes with ``cfg_error`` and has no effect. A write
whose memory access is already at the SRAM when the domain's reset asserts may or may not have
taken effect, and the word should be written again after the reset.

Address map
~~~~~~~~~~~

Addresses are word addresses. Every register is 32 bits wide; unused bits read 0 and are
ignored on writes. A write to a read-only register completes without ``cfg_error`` and changes
nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Meaning
   * - 0x0000 to 0x0FFF
     - ``LMEM``
     - core
     - rw
     - Local-memory word at byte address ``4 * (cfg_addr & 0xFFF)``
   * - 0x1000 to 0x10FF
     - ``ROUTE``
     - link
     - rw
     - Route-table entry for destination node ``cfg_addr & 0xFF`` (bits 15:0)
   * - 0x2000 + 8t
     - ``THREAD_PC``
     - core
     - rw
     - PC of thread t (bits 13:2; bits 1:0 read 0)
   * - 0x2001 + 8t
     - ``THREAD_VECTOR``
     - core
     - rw
     - Event vector of thread t (bits 13:2)
   * - 0x2002 + 8t
     - ``THREAD_CONTROL``
     - core
     - rw
     - Write 1 to start a halted thread, 2 to halt it; writes of 0 and 3 have no effect. Reads the
       state (0 halted, 1 running, 2 waiting for an event, 3 waiting to replay)
   * - 0x2100
     - ``NODE``
     - core
     - rw
     - This node's number (bits 7:0), for local delivery
   * - 0x2101
     - ``CORE_DROPS``
     - core
     - r
     - Bits 15:0 count received packets dropped for a channel end that already held two or
       at the limit on queued packets (see Channel ends); bits 31:16 count packets dropped for
       a poisoned payload byte. Both saturate.
   * - 0x3000
     - ``LINK_CONTROL``
     - link
     - rw
     - Bit 0 enables the link
   * - 0x3001
     - ``LINK_DROPS``
     - link
     - r
     - Local packets dropped. A packet is counted at its header when no receive slot or
       descriptor space is free, when it is for channel end 24 or above, or when the crossing to
       the core is closed. A packet accepted at its header is counted when that crossing closes
       before the packet's descriptor has entered it, as it does for a packet partly received when
       the core goes into reset. Each packet is counted once, and the count saturates at 0xFFFF.
   * - 0x3002
     - ``LINK_ERRORS``
     - link
     - r
     - Bits 15:0 count corrected bytes, bits 31:16 packets dropped for an uncorrectable header
       byte; both saturate

A thread's PC and vector may be written at any time. A PC write to a running thread takes effect
at the thread's next fetch, after the instruction already in the pipeline completes. Starting a
running or waiting thread has no effect. Halting a thread stops it before its next issue; an
instruction already in the pipeline completes. A register-port access to local memory waits for a
cycle in which the bank is free of a woken thread's fetch and of a load or store, and takes
precedence over ordinary instruction fetches from that bank, so it is never starved by fetches.

Threads
-------

Instruction set
~~~~~~~~~~~~~~~

Each thread runs the RV32I base instructions with these rules.

* The PC is 14 bits (a byte address within local memory, bits 1:0 zero). A jump or branch target
  keeps bits 13:2 of the computed address. ``jal``, ``jalr`` and ``auipc`` use the PC as a
  zero-extended 32-bit value, and the link value is ``(PC + 4) mod 16384``.
* ``wfi`` (0x10500073) waits for the thread's event (see Events).
* ``fence``, ``ecall``, ``ebreak``, the CSR instructions and every encoding that RV32I does not
  define execute as no-ops that write no register.
* There are no traps. A load or store address whose bit 31 is 0 refers to local memory at byte
  address bits 13:0 (bits 30:14 are ignored), with the low bits below the access size ignored.
  An address whose bit 31 is 1 refers to the I/O registers. Every I/O access is a word access
  at address bits 15:2: a byte or halfword load returns the whole register, and a byte or
  halfword store writes the whole of ``rs2``.
* ``x0`` reads as zero. Each thread has its own 32 registers, which a reset does not clear.

Issue and throughput
~~~~~~~~~~~~~~~~~~~~

A thread has at most one instruction in the pipeline, which is eight stages long. A thread can
issue again eight cycles after its last issue, so a thread that runs alone issues every eighth
cycle, and eight ready threads retire one instruction per cycle.
Ready threads are served round robin. The order among ready threads is otherwise free.

An instruction fetch and a load or store to the same local-memory bank in one cycle conflict.
The load or store goes ahead and the fetching thread waits (it is served ahead of the
round-robin order afterwards, so no thread starves), except for a woken thread's first fetch,
which goes ahead while the load or store is cancelled and re-executed at that thread's next turn.
Code and data in different banks never conflict.

Events
~~~~~~

Each thread has one event flag and an event vector. A source that is enabled for events sets its
owner thread's flag in every core cycle in which its condition holds. The sources are the eight
timers, the four ports and the channel ends. The flag stays set until the thread wakes on it or
clears it through ``EVENT``.

A thread executing ``wfi`` waits. In the first cycle in which its flag is set and it is waiting,
it wakes: it fetches the instruction at its vector in that cycle, its flag is cleared, and its PC
becomes the vector. The condition of a source is computed from that source's registers, so an
event whose condition holds in core cycle c sets the flag at the end of cycle c, and a waiting
thread fetches at its vector in cycle c + 1. A flag that was
set before the ``wfi`` retired wakes the thread in the cycle after the ``wfi`` retires, so an event
that races its ``wfi`` is not lost. When several threads wake in one cycle, the lowest-numbered
fetches first and each other one in a following cycle, ahead of the round-robin order.

While a thread waits, its PC is the address after its ``wfi``, so a thread halted while waiting
and started again goes on from there without waiting.

Not-ready accesses
~~~~~~~~~~~~~~~~~~

An I/O register that cannot take an access in the cycle it is made (an empty receive FIFO, no
free transmit slot, a port whose previous write has not crossed) answers not ready. The
instruction then has no effect, the thread's PC stays on it, and the thread waits until that
resource is ready and then executes the instruction again. Two threads waiting on one resource
are both released when it becomes ready; which of them succeeds first is free, and the other
waits again.

I/O registers
-------------

Addresses are byte addresses from 0x8000_0000. A read of an unused address returns 0, a write is
ignored, and both are ready. A read of a write-only register returns 0, and a write to a
read-only one is ignored. Both are ready and have no other effect.

Thread context
~~~~~~~~~~~~~~

These registers belong to the thread that accesses them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x0000
     - ``VECTOR``
     - rw
     - Event vector (bits 13:2)
   * - 0x0004
     - ``THREAD_ID``
     - r
     - Thread number, 0 to 7
   * - 0x0008
     - ``HALT``
     - w
     - Any write halts the thread after the store; the register port restarts it

Event unit
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x1000
     - ``TIME``
     - r
     - Time base: core cycles since the core reset ended, modulo 2^32
   * - 0x1004
     - ``EVENT``
     - rw
     - Bit 0 reads the accessing thread's event flag; writing 1 to bit 0 clears it
   * - 0x1100 + 16n
     - ``TIMER_COMPARE``
     - rw
     - Compare value of timer n (0 to 7)
   * - 0x1104 + 16n
     - ``TIMER_CONTROL``
     - rw
     - Bit 0 enables the timer's event; bits 6:4 name its owner thread
   * - 0x1108 + 16n
     - ``TIMER_STATUS``
     - r
     - Bit 0 is set while the timer has expired

The time base counts every core cycle. A load of ``TIME`` returns the value that the time base
has in the cycle in which the load is in the memory-access stage, which is five cycles after its
fetch. A thread that wakes on a timer whose ``TIMER_COMPARE`` equals the time base in cycle c
fetches in cycle c + 1, so a load of ``TIME`` as the first instruction at its vector returns
``TIMER_COMPARE + 6``, unless another woken thread went first.

Timer n has expired while ``TIME - TIMER_COMPARE``, taken as a signed 32-bit number, is zero or
positive, so the comparison works across the wrap of the time base. Its event condition is that
it is enabled and expired.

Ports
~~~~~

Port ``p`` has its registers at 0x2000 + 64p. Writes cross to ``port_clk``: a write to a port is
not ready while an earlier write to the same port has not yet been applied there (about four
``port_clk`` cycles), or while the port is in reset. Reads return values that crossed from
``port_clk``: a read sees a sample taken at most ten ``port_clk`` cycles before the read's
memory-access cycle.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x00
     - ``PORT_OUT``
     - rw
     - Output values (bits 7:0), driven on ``pio_out`` from the next ``port_clk`` edge after the
       write crosses
   * - 0x04
     - ``PORT_DIR``
     - rw
     - Output enables (bits 7:0), driven on ``pio_oe``
   * - 0x08
     - ``PORT_IN``
     - r
     - The pins as sampled on a recent ``port_clk`` edge
   * - 0x0C
     - ``PORT_MATCH``
     - rw
     - Bits 7:0 the match value; bit 8 selects the condition (0: pins equal the value, 1: pins
       differ from it)
   * - 0x10
     - ``PORT_SHIFT_OUT``
     - w
     - A 32-bit word to shift out: bytes 0, 1, 2 and 3 drive ``pio_out`` on four consecutive
       ``port_clk`` cycles, and ``PORT_OUT`` then holds byte 3
   * - 0x14
     - ``PORT_SHIFT_IN``
     - r
     - The last four samples, the newest in bits 31:24
   * - 0x18
     - ``PORT_EVENT``
     - rw
     - Bit 0 enables the port's event; bits 6:4 name its owner thread

The port's event condition is that it is enabled and the match condition holds on the latest
sample that has crossed.

Channel ends
~~~~~~~~~~~~

Channel end ``c`` (0 to ``NUM_CHANENDS`` - 1) has its registers at 0x3000 + 32c.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x00
     - ``CHAN_DATA``
     - rw
     - A read takes the oldest word of the receive FIFO, and is not ready while it is empty. A
       write appends a word to the packet being built, and is not ready while no transmit slot
       is free, or in the cycle after any channel end closed a packet, when the header is written.
       The fifteenth word closes and sends the packet.
   * - 0x04
     - ``CHAN_DEST``
     - rw
     - Bits 7:0 destination node, 15:8 destination channel end, 23:16 priority (higher goes
       first), used for the next packet that is opened
   * - 0x08
     - ``CHAN_END``
     - w
     - Any write closes and sends the packet being built; with no packet open it does nothing.
       A write that closes a packet is not ready in the cycle after any channel end closed one.
   * - 0x0C
     - ``CHAN_STATUS``
     - r
     - Bits 2:0 words in the receive FIFO, bit 8 a packet is open, bits 15:12 its word count
   * - 0x10
     - ``CHAN_EVENT``
     - rw
     - Bit 0 enables the channel end's event; bits 6:4 name its owner thread

The receive FIFO holds four words. The event condition is that the channel end is enabled and
its receive FIFO is not empty.

A packet carries the words written to ``CHAN_DATA`` between its opening and its closing, in
order. A packet of up to three words is an event packet (16 bytes on the link) and one of four to
fifteen words is a data packet (64 bytes). A packet whose destination node equals ``NODE`` never
reaches the link; it is delivered to the destination channel end on this node. Every other packet
is sent east. The receiving channel end's FIFO gets exactly the words that were written, in
order. Two packets to one channel end arrive in the order in which they were closed, when they
come the same way (both local, or both through the link); between a local and a remote sender
the order is free.

A channel end holds at most two received packets that are not yet fully read into its FIFO; a
third that arrives while it holds two is dropped and counted in ``CORE_DROPS``. A packet from the
link for channel end 24 or above is dropped at its header and counted in ``LINK_DROPS``; one for a
channel end from ``NUM_CHANENDS`` to 23, which this node does not have, is dropped and counted in
``CORE_DROPS`` like a packet over the cap. A local packet for a channel end that this node does
not have is dropped and counted in ``CORE_DROPS`` bits 15:0. A received packet whose word count is
0 delivers no word and is not counted. A poisoned byte anywhere after the header, padding
included, drops the packet. A poisoned packet is counted in bits 31:16 only, even when it is also
over the cap or for a missing channel end. One channel end that is never read does not slow the
others.

A queued packet holds a buffer slot until its last word is in the FIFO. Packets sent to this
node by its own threads hold transmit slots and packets from the link hold receive slots. An
open packet holds a transmit slot from its first word, and each channel end has at most one
open packet. Queued packets may hold at most these slots of each 32-slot buffer:

.. list-table::
   :header-rows: 1

   * - Channel ends
     - Transmit slots for queued local packets
     - Receive slots for queued packets from the link
   * - 8 to 16
     - 16
     - 16
   * - 17 to 24
     - 32 - ``NUM_CHANENDS`` (15 at 17, 8 at 24)
     - 16

With 8 channel ends, two packets per channel end fill exactly 16 slots of either kind and the
limits are not reached. With 9 to 24 channel ends, a packet that arrives while its kind holds
its limit is dropped and counted in ``CORE_DROPS`` like a packet over the cap. Queued packets
therefore leave at least ``NUM_CHANENDS`` transmit slots, and at least 16, for packets being
written and packets waiting to go east. That is one for each channel end's open packet, so a
``CHAN_DATA`` write that opens a packet and finds no free slot waits only until a packet already
closed for the link has been sent east, which it is while ``ltx_stop`` allows. The link side
fills one receive slot at a time, so the 16 receive slots left free are enough for it.

Two threads may use one channel end. Their accesses are served in the order they reach the
pipeline's memory stage, one per cycle, and words written by two threads into one open packet
are interleaved in that order.

Link
----

Framing
~~~~~~~

Each direction carries one byte per link cycle with five check bits, ``valid`` and ``start``.
A packet is 16 bytes (event) or 64 bytes (data), sent in consecutive link cycles with ``valid``
high and ``start`` on its first byte, and packets may follow each other with no idle cycle.

.. list-table::
   :header-rows: 1

   * - Byte
     - Meaning
   * - 0
     - Destination node
   * - 1
     - Priority (higher goes first)
   * - 2
     - Destination channel end
   * - 3
     - Type: bit 7 set for a 64-byte data packet, bits 3:0 the number of payload words (taken as
       at most 3 in an event packet)
   * - 4 onward
     - Payload words, each least significant byte first; bytes beyond the word count are 0

On receive, bytes before the first ``start`` are discarded. A packet ends after its length. A
cycle without ``valid`` inside a packet, or a ``start`` before its end, ends the packet early: a
packet that is being passed east is completed with poisoned bytes, and a local one is dropped
without a count, except at a core reset (see the reset table). A byte with ``start`` then begins a
new packet. A packet that ends before its fourth byte is dropped. It is counted only when one of
its bytes is uncorrectable, as a header error.

Check bits
~~~~~~~~~~

Each byte ``d[7:0]`` carries a SEC-DED code in ``check[4:0]``:

.. code-block:: text

   check[0] = d0 ^ d1 ^ d3 ^ d4 ^ d6
   check[1] = d0 ^ d2 ^ d3 ^ d5 ^ d6
   check[2] = d1 ^ d2 ^ d3 ^ d7
   check[3] = d4 ^ d5 ^ d6 ^ d7
   check[4] = d0 ^ d1 ^ ... ^ d7 ^ check[0] ^ check[1] ^ check[2] ^ check[3]

These are the Hamming positions 1, 2, 4 and 8 over data placed at positions 3, 5, 6, 7, 9, 10, 11
and 12, and an overall parity bit. The receiver corrects any single flipped bit among the 13 and
counts it in ``LINK_ERRORS``. Valid bytes outside a packet are discarded, and their corrected
errors are not counted. Any other nonzero syndrome marks the byte uncorrectable. An
uncorrectable byte is sent on east as poisoned: its check bits are the correct ones with bits 0
and 1 inverted, which every receiver decodes as a double error, whatever the data byte. A packet
whose header holds an uncorrectable byte is dropped before any of it is forwarded, and counted.

Routing
~~~~~~~

The route table holds one 16-bit entry per destination node, loaded over the register port.

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 1:0
     - Action: 0 drop, 1 send east, 2 deliver to a local channel end, 3 drop
   * - 2
     - Replace the packet's priority with bits 15:8
   * - 7:3
     - Stored and read back, no effect
   * - 15:8
     - Replacement priority

Until ``LINK_CONTROL`` bit 0 is set, ``lrx_stop`` is high, received bytes are discarded and
nothing is sent east. Closed local packets wait and are sent once the bit is set. Clearing the bit
in mid-traffic ends a packet being received as a cycle without ``valid`` would, lets a packet under
way on ``ltx`` finish, and holds the pass-through FIFO and the local packets until the bit is set
again. A register-port write to the route table waits for a link cycle without a
lookup, so a lookup sees the entry either wholly before or wholly after the write.

Pass-through and priority
~~~~~~~~~~~~~~~~~~~~~~~~~

A packet routed east is forwarded cut-through. With the east output free and ``ltx_stop`` low,
its first byte leaves on ``ltx_data`` at most 9 link cycles after the west input register
captured it. Packets waiting for the east output are kept in a pass-through FIFO whose order is
kept. At each packet boundary the east output takes the highest priority among the local packets
waiting to go east and the pass-through FIFO, which competes with the highest priority of any
packet in it. Equal priorities go to pass-through first, and equal local priorities go
oldest first. A local packet closed less than about ten link cycles before a boundary may wait
for the next one, the time its descriptor takes to cross and its header word to be fetched. A packet once started is sent whole, and
the tile starts no packet while ``ltx_stop`` is high. A packet may still start at the ``link_clk``
edge that first samples ``ltx_stop`` high, and none starts after it.

``lrx_stop`` depends only on the pass-through FIFO's free space: it is high while fewer than
64 + R + L = 77 bytes of its 144 are free, where R (6 link cycles) is the stop round trip outside
the tile and L (7) the latency from the west pins to the FIFO, or while fewer than five of its
sixteen packet entries are free. An upstream node that obeys it loses no byte, even
with ``ltx_stop`` held high. Local congestion never raises ``lrx_stop``: a local packet that finds
no free receive slot, or arrives while the core is in reset, is dropped at its header and
counted.

Throughput
~~~~~~~~~~

With all eight threads ready and code and data in different banks, the pipeline retires one
instruction per core cycle. The link takes and sends one byte per link cycle in each direction
with back-to-back packets, when half of the received bytes pass through and half are delivered
to at least four channel ends that four threads read, while local packets are sent east, with
the local packets no higher in priority than the pass-through packets.
