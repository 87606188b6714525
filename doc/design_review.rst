Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and who worked concrete cases through it. A second reading of the plan later added the cases SR-1 to
SR-6, the review of the release 1.2 power plan added PR-1 to PR-8, and a review of the gated RTL and its
flow scripts added PR-9 to PR-14. Each row gives the failing
case, its severity, the fix that the specification now carries, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument. The results are those of the clean-checkout
sign-off run in runs/signoff_76b1d32.rst (release 1.0), which ran every bench run on the RTL and on
the synthesized and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 26 19 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - Thread 0 sends on channel end 2 to channel end 5 of this node; the packet leaves east on a
       daisy chain and never comes back.
     - high
     - ``chan_switch`` compares the destination node with ``NODE`` and delivers a match from the
       transmit slot through the core port; it never reaches the link.
     - ``chanends``: data and event packets between channel ends of this node, against the model
     - pass on the RTL and both netlists
   * - DR-2
     - A data packet to channel end 5, then an event packet to channel end 3; a thread waits on 3
       before reading 5, and in-order unpacking never reaches the event.
     - high
     - Per-channel-end queues of received slots, served whenever the token FIFO has room, at
       most two slots each.
     - ``chanends``: the data-then-event case, and channel end 7 never read while the others keep receiving
     - pass on the RTL and both netlists
   * - DR-3
     - Two threads store to one port in consecutive cycles while the first word is still
       crossing; a read of an empty token FIFO; a send with no free slot.
     - high
     - The target answers not ready; the instruction is cancelled, the PC kept, and the thread
       replays it when the resource is ready.
     - ``ports_cfg``: four threads write one port back to back; ``chanends``: a read of an empty channel end, and sends with every transmit slot taken
     - pass on the RTL and both netlists
   * - DR-4
     - Thread 7 woken by timer 7 while seven threads run issues up to six cycles late and
       fetches its PC, not its vector; seven threads looping on loads to thread 0's vector bank
       starve it for 1,947 cycles.
     - high
     - A woken thread takes precedence and fetches its vector; simultaneous wakes go lowest
       first; masked threads set a sticky skip bit and are served first.
     - ``events``: seven threads load from the bank of thread 0's vector while it wakes, wake timing at many phases, and simultaneous wakes
     - pass on the RTL and both netlists
   * - DR-5
     - The route table is loaded about 51 us after link reset while upstream nodes already send.
     - medium
     - Link-enable bit; until it is set ``lrx_stop`` is high and nothing is sent east.
     - ``link_route``: traffic offered before the link is enabled
     - pass on the RTL and both netlists
   * - DR-6
     - A link reset alone sets a descriptor FIFO's read pointer to 0 while its write pointer is
       13, so stale slots are sent again; a cfg reset in the middle of a toggle handshake makes a
       phantom access.
     - high
     - One combined reset per crossing; slot ownership kept on the core side; partial packets
       aborted; a four-phase level handshake with idle reset values; an access to a domain in
       reset completes with ``cfg_error``.
     - ``reset_core``, ``reset_link``, ``reset_port``, ``reset_cfg``: each reset alone in mid-traffic and an access right after it; the packet-buffer model
     - pass on the RTL and both netlists
   * - DR-7
     - The pass-through FIFO was sized without the latency from the west pin to the FIFO, so a
       safe stop threshold gave 592 to 853 bytes per 1000 cycles.
     - high
     - FIFO of at least 64 + R + L bytes, with the threshold from that size.
     - ``link_route``: back-to-back pass-through with ``ltx_stop`` held high and no byte lost; ``workload`` at full rate; the east-output model
     - pass on the RTL and both netlists
   * - DR-8
     - The upstream node resets at byte 20 of a pass-through packet and sends an event packet;
       an uncorrectable payload byte is re-encoded as a clean codeword; an uncorrectable header
       byte misroutes.
     - high
     - Poison bit per byte, sent as an uncorrectable pattern; an early start closes the packet and
       the rest is padded with poison; an uncorrectable header drops the packet; bytes before a
       start are discarded.
     - ``link_errors``: bytes before the first start, packets cut short, poisoned payload bytes, uncorrectable header bytes
     - pass on the RTL and both netlists
   * - DR-9
     - ``lrx_stop`` held high through a core reset, or by one unread channel end, halts every
       packet for downstream nodes.
     - high
     - ``lrx_stop`` follows the pass-through FIFO alone; local packets with no slot, over the cap
       or during a core reset are dropped at the header and counted.
     - ``reset_core``: pass-through at full rate through core resets; ``chanends``: the unread channel end
     - pass on the RTL and both netlists
   * - DR-10
     - SRAMs turned by 90 degrees lay their Metal4 supply stripes parallel to the Metal5 straps,
       which then never cross them.
     - high
     - Every SRAM R0 or MX; the floorplan was redrawn.
     - CI floorplan check (orientations R0 or MX); sign-off macros and grid checks, not yet run on a routed design
     - pass: macros and grid checks on the routed database
   * - DR-11
     - With all link traffic local, one 32-bit read per thread issue drains 0.575 bytes per link
       cycle, so the receive figure falls to about 575.
     - medium
     - The figure's traffic mix is stated (half pass-through, half local to four channel ends read
       by four threads); unpacking does not block between channel ends.
     - ``workload``: the receive figure
     - pass on the RTL and both netlists
   * - DR-12
     - A scan chain that starts in the cfg domain puts its port register 1.3 to 1.7 ns before the
       mean ``scan_clk`` arrival, outside sign-off's 1.2 ns window.
     - medium
     - Every chain starts and ends on core or link registers.
     - CI floorplan check (chain ends on core or link registers); sign-off clocks check in shift
     - CI floorplan check passes. The clocks check's port-register item in shift passes in the
       closing run (0.883 ns against 1.2 at the slow corner), once the ``cfg_clk`` tree was brought to the other trees' mean arrival; the
       clean run of 632bec4 had failed it at 1.263 ns on ``cfg_clk`` registers, not on chain ends
   * - DR-13
     - A priority-200 event descriptor queued behind 31 data descriptors waits about 1,984 link
       cycles, because the link sees only the head of an in-order FIFO.
     - medium
     - Every closed local descriptor is kept in a table on the link side, and the east output
       takes the highest priority there.
     - ``link_priority``: low-priority data packets, then a priority-200 event packet
     - pass on the RTL and both netlists
   * - SR-1
     - The upstream node sends 20 bytes of a 64-byte pass-through packet and stops; the east
       output waits for byte 21 for ever.
     - high
     - A packet's bytes come in consecutive cycles; a cycle without ``valid`` inside a packet
       closes it, and the rest is padded with poison.
     - ``link_errors``: valid falls after 20 bytes of a 64-byte pass-through packet
     - pass on the RTL and both netlists
   * - SR-2
     - A priority-7 pass-through packet waits behind a priority-1 head while local priority-5
       packets keep winning; two priority-1 local descriptors in the crossing FIFO block a later
       priority-7 one.
     - high
     - The pass-through FIFO competes with the highest priority in it; local descriptors are
       chosen from a table of all of them on the link side.
     - ``link_priority``: a priority-1 head with priority 7 behind it against a local priority-5 stream, and a local priority 7 behind two local priority 1
     - pass on the RTL and both netlists
   * - SR-3
     - A core reset while a local packet is half written into receive slot 5 frees slot 5, and
       the rest of the packet then lands in it and is delivered over the next one.
     - high
     - On a core reset ``link_rx`` drops the rest of the local packet without a descriptor and
       ``link_tx`` pads its local packet with poison without returning the slot; the crossing
       reopens only after both have finished.
     - ``reset_core``: a local packet half received, and one being sent east, when the core is reset for 100 ns
     - pass on the RTL and both netlists
   * - SR-4
     - The combined reset cleared the other domain's pointers asynchronously while its logic ran.
     - high
     - Each side sees the other side's reset only through a synchronizer, for assertion and
       release; registers that drive SRAM pins are reset synchronously.
     - ``reset_core``: pass-through keeps flowing through core resets at many phases of ``link_clk``; the packet-buffer model
     - pass on the RTL and both netlists
   * - SR-5
     - A fixed check pattern for poisoned bytes decodes as correct or correctable for 112 of the
       256 data values.
     - high
     - A poisoned byte is encoded normally with check bits 0 and 1 inverted, a double error for
       every data value.
     - ``link_errors``: poisoned bytes for all 256 data values decode as uncorrectable
     - pass on the RTL and both netlists
   * - SR-6
     - Seven threads storing to bank 0 mask a thread whose vector is in bank 0 for seven cycles
       after its event.
     - high
     - A woken thread's vector fetch wins the bank; the load or store is cancelled and replayed.
     - ``events``: threads 0 to 6 store to bank 0 while thread 7 wakes at its vector there; its first load of ``TIME`` returns ``TIMER_COMPARE + 6``
     - pass on the RTL and both netlists
   * - SR-7
     - A Gray pointer from ``core_clk`` into ``link_clk`` is bounded by one ``link_clk`` period
       (10 ns), longer than one ``core_clk`` period (8.695 ns), so two successive codes can be in
       flight together and the link side can sample a code that is neither.
     - medium
     - Every synchronizer input is bounded by the shorter of the two clocks' periods.
     - sign-off crossings and slack checks in ``func``
     - pass in the closing run: crossings 12 of 12 with the corrected FIFO entry, and every bounded
       path met at the slow corner (runs/signoff_76b1d32.rst)
   * - RB-1
     - A clean rebuild of release 1.0 (commit 4e88351) on a fresh machine stops in the third ECO
       round. An incremental global route ends congested without its overflow being read, and the
       reroute after two antenna diodes refuses the guides (DRT-0352). The closure at +0.05 ns
       rested on four ECO rounds and did not survive a small difference in the detailed route.
     - high
     - Every incremental global route reads the router's congestion report and stops on overflow
       (before detailed routing it routes every net again first). ECO rounds legalize only new and
       resized cells and estimate every net they add. Global route repairs setup to 0.3 ns, the
       margin that the routed extraction's deltas call for.
     - ``make route-cases`` (a congested incremental route must stop the check); the two clean
       builds of commit 739ba40, advanced to ce7ccc1 (runs/rebuild_739ba40.rst)
     - pass: the bad input stops the check; build 1 met setup at the routed stage (+0.12 ns) and
       gave SIGNOFF PASS, every incremental route had no overflow, and build 2 at another thread
       count gave an identical database that met slack and electrical
   * - PR-1
     - An SRAM gate whose enable is the port's access request puts the local-memory bank enable, the
       end of the one-cycle wakeup path, on a clock-gating check at the gate's clock pin, which
       arrives ahead of the macro's. The check is 0.07 ns tighter than the macro's own enable setup,
       and 0.35 ns tighter with two ECO buffers in front of the macro's clock pin. The used-operand
       decode on the register-file read gates has the same fault, about 1 ns ahead of the read
       address.
     - high
     - The local-memory gates keep the out-of-reset enable of release 1.1. The register-file read
       gates take a registered term, and the used-operand decode goes only to the macro's read
       enable.
     - sign-off ``slack`` (gating setup at every gate's enable pin, func, slow corner)
     - not yet run: no routed database of the gated RTL
   * - PR-2
     - A gate adds 0.18 to 0.29 ns to its registers' clock path against 58 ps and 78 ps left under
       the 2.7 ns insertion limit; a pass-through FIFO row at the east end of ``link_clk`` would
       arrive at about 2.88 ns, or ``core_clk`` skew would reach about 0.68 ns.
     - high
     - Each gate's subtree is built first and its clock pin is tapped from a tree net early enough
       for its registers to arrive at the domain's mean; the tree stage checks 2.6 ns of insertion
       and 0.5 ns of skew on its estimate.
     - the tree stage's clock report; ``make clock-report`` on the final views
     - missed: the tree stage of a trial build of 2d9f8e0 (runs/power_recovery.rst, section Trial
       build of 2d9f8e0) estimated core_clk at 3.223 ns latest and 0.673 ns skew, link_clk at
       3.698 ns and 1.000 ns, against 2.6 and 0.5; the taps moved 64 of the 337 register gates.
       With gate clones of eight registers, the tree attempt kept gave 3.056 / 0.372 and
       3.568 / 0.873 (section Tree attempts)
   * - PR-3
     - The plan rejected a register stage on the I/O read as visible to software, but the read has
       the MD stage to spare; the placement chosen instead would take the nets that cross the die
       from about 46 to at least 384.
     - high
     - A register at the output of each target group's read multiplexer, with the final selection in
       MD.
     - ``events`` (a ``TIME`` load as the first instruction at a vector returns ``TIMER_COMPARE +
       6``), ``workload``, and the slack from ``ma_addr``
     - not yet built
   * - PR-4
     - A register-port write to local memory at the bank's pins when ``core_rst_n`` asserts still
       lands, because the gate's out-of-reset term is a register; the host gets ``cfg_error``.
       Release 1.1 behaved the same way.
     - low
     - None in the design: an asynchronous drop of the gate's enable could cut a clock pulse short.
       The Interface of tsu_tile says that such an access may or may not have taken effect.
     - no test: the bench is locked
     - specified, not tested
   * - PR-5
     - A synchronous clear by the domain reset, put into a gate's enable, reaches the gate's latch
       from an asynchronously asserted reset, untimed.
     - medium
     - Registers cleared synchronously by their domain's reset stay ungated.
     - sign-off ``constrained`` (no unclocked path into a gate's enable)
     - not yet run
   * - PR-6
     - With ``test_mode`` on the gates' test input the gates are open in capture, so scan cannot
       detect a stuck enable.
     - low
     - None: the specification keeps every register gate open under ``test_mode``, and capture is
       not a signed-off mode. The plan states the loss.
     - none
     - open, listed
   * - PR-7
     - The plan priced a gate at eight multiplexers; by the kit's areas it is 1.7. The timer compare
       and control registers load only on a write, but were excluded as loading in nearly every
       cycle.
     - low
     - The threshold of eight stays for the tree's sake, with the reason corrected; the timer compare
       and control registers are gated.
     - ``make gate-activity`` (gates and the flip-flops behind them)
     - not yet run
   * - PR-8
     - The power breakdown in the plan did not add up to the 80.5 mW total, and the reason for
       leaving out operand isolation leaned on a share that does not hold at 72 mW.
     - low
     - The plan gives the power check's own figures and compares the logic's milliwatts with the
       saving needed.
     - runs/power_area_baseline.rst
     - corrected in the plan
   * - PR-9
     - A context gate lifted up the tree by the taps sees its clock one gate delay (0.18 to
       0.29 ns) ahead of the event-flag register's, so the clock-gating setup of ``wake_grant``
       into the context enable is tighter than in release 1.1, on the wakeup path that the plan
       says has no room for a gate's setup. A miss would drop a woken thread's context update.
     - medium
     - Since 82ff0b9 the tree no longer lifts register gates: each gate is a sink at a leaf's
       place, and the skew trim only delays early groups.
     - setup slack at every ``*context_clock_gate*/GATE`` pin, func mode, on the final database
       with the flow's extraction at both corners (the extraction rules that sign-off uses), against
       the same pins of the clean build of c37cea3
     - compared: worst +0.764 ns over 63 pins (the gates and their clones) in the clean build of
       a6db8a6, against +0.847 ns over 8 pins in c37cea3; 0.083 ns less, met
   * - PR-10
     - 23 gates have a domain reset synchronizer's output in their enable's cone, against the rule
       of PR-5: the eight thread vector gates (one per thread, where this row first named one),
       the eight context gates, three ``link_rx`` counter gates (corrected, drop and header error)
       and four ``link_tx`` gates (pass count, queue valid, read and write pointers). An
       asynchronously asserted reset reaches the gate's latch untimed. The reset stays asserted
       for at least one more edge, so the registers are cleared cleanly then.
     - low
     - None in the RTL of release 1.2; the plan's rule stands and these gates are listed here.
     - ``make gate-enables``: the start points of every gate's enable in ``func``, against its
       accepted list, with bad inputs in ``make gate-enables-cases``
     - open, listed, now checked: 23 reset gates, all accepted, on the synthesized netlist of
       e6adb34 and the final database of 16a43af (350 gates)
   * - PR-11
     - Two gate enables in ``chan_switch`` (capacity and poison counters) read ``link_clk`` FIFO
       words, safe only because the FIFO's empty flag masks them. The held-request and read-data
       gates of ``cfg_port`` take the ``cfg_req`` pin, not a register. The crossing constraints
       treat any crossing into a gate's enable as held data, so an unmasked one would pass.
     - low
     - None in the RTL.
     - ``make gate-enables``, which lists every gate enable with a start point on another clock
       or at an input port
     - open, listed, now checked: the two ``chan_switch`` gates read ``u_rx_desc_fifo`` words (48
       and 28 bits) and the two ``cfg_port`` gates read ``cfg_req``, all accepted, on the same
       netlist and database as PR-10
   * - PR-12
     - Gated registers with an asynchronous reset whose enable has no reset term keep their
       initial value in a two-state simulation that starts with the reset already low (for
       example ``chan_switch`` ``node`` stayed unknown in Icarus). Silicon is not affected.
     - low
     - None.
     - a bench run with random initial values (not run: the bench is locked)
     - open, listed
   * - PR-13
     - Nothing checks after placement that every gate clone still takes its parent's clock,
       enable and test nets, and a gate whose clock pin is not on a domain root would get a tree
       of its own below it.
     - low
     - The tree stage traces every clone's clock, enable and test enable through buffers and
       delay cells to their first other cell or port, and stops unless each matches its gate's
       (flow/check_clones.tcl).
     - the tree stage's gate clone check, with its bad input in ``make route-cases`` (a clone moved
       to another gate's enable); sign-off ``equiv`` on the final netlist
     - pass on the tree stage of 3db72b0 (1,651 clones, none apart) and on a trial tree stage of
       0d55b83 (1,197 clones); the bad input stops the check
   * - PR-14
     - The plan called the pipeline stage registers and the timer control registers gated; the RTL
       gates neither.
     - low
     - The plan now says so (section Register clock gates).
     - reading
     - corrected in the plan
