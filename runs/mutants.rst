Mutants, first draw (commit 30aafce)
====================================

``make mutants`` ran ``signoff run --only lock,design,bench,mutants`` on commit 30aafce, the first
commit on which all twelve bench runs pass. It took 7 minutes on 6 cores::

  FAIL  mutants      1 of 2 items passed, 415 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The control-logic draw passed its bar (at least 14 of 20). The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Likely reason the bench missed it (read from the RTL, not run)
   * - 4
     - all
     - the route table's clock-enable register stuck at 1
     - the SRAM clock then also runs during a link reset, while every SRAM input is held idle by
       its synchronous reset, so nothing at the pins changes
   * - 11
     - all
     - ``timer_index[0]`` inverted in the ``TIMER_COMPARE`` read-back
     - no run reads back the compare values of neighbouring timers written with different values
   * - 14
     - all
     - bit 1 of the receive free-slot FIFO's read pointer stuck at 1 in its empty compare
     - the core side keeps that FIFO full, so the link side never finds it empty
   * - 17
     - all
     - ``test_mode`` stuck at 1 in a reset synchronizer
     - the reset is then released without its two-cycle delay, which no run measures
   * - 29
     - all
     - channel end 5's queue head ``last`` flag stuck at 0
     - no run sends packets of every word count to every channel end
   * - 94
     - control
     - a bit of the ``PORT_EVENT`` owner write
     - port events are checked for few owner threads
   * - 103
     - control
     - ``~link_acknowledge`` stuck at 1 in the transmit crossing's link answer
     - the handshake state that it changes is not reached by the reset patterns
   * - 106
     - control
     - the fifteenth-word close compare of channel end 3
     - no run writes fifteen words to channel end 3
   * - 110
     - control
     - the pass-through FIFO's best-priority compare inverted
     - the priority runs do not queue several pass-through packets of rising priorities

Each survivor is getting a better test; the design is not changed to remove one.

Second draw, after better tests
-------------------------------

The bench then got checks for what the survivors showed it lacked, each written from the
specification: read-back of every timer, port and channel-end register with distinct values; port
events owned by every thread; packets of every word count to every channel end, and 13-, 14- and
15-word packets at their boundaries; six orders of waiting pass-through packets against the model.
On the same default draw the mutant check then gave 27 of 30 over all modules and 19 of 20 in
control logic (one more proved equivalent), with coverage at 99.83% of lines and 99.75% of
branches. Newly caught: 11, 29, 94, 106 and 110. Still surviving, with the reason each cannot be
reached from the pins or is not yet reached:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - 4
     - The route table's access is held low through a link reset and for the cycle after it, so a
       clock running during the reset only clocks an idle memory.
   * - 14
     - Reachable in principle but not yet caught. The free-slot FIFO runs empty only just after the
       crossing reopens; a probe saw one header in about 144 arrive in that window, and the stale
       slot read there is usually one the core hands out at once, so the packet is still delivered.
   * - 17
     - The specification states no release latency for the port domain; the mutant leaves reset two
       ``port_clk`` cycles earlier, which nothing bounds.
   * - 103
     - The extra close cycles happen only while the link side is already closed, and a second
       close changes nothing that the first did not.

Third draw, on the four survivors
---------------------------------

Three tests were added for the survivors, each judged against the specification at the pins.

* ``reset_cfg``: after a core reset, one local packet arrives 4 to 40 link cycles after the release
  until one is delivered, and the delays around that one are repeated at nine phases of the reset.
  Each packet must be delivered whole or dropped and counted in ``LINK_DROPS``. Then 48 local
  packets are cut after their four header bytes, back to back, and followed by a whole packet. At
  most a few of the 32 receive slots are taken, so ``LINK_DROPS`` must not move.
* ``reset_port``: the release latency of each domain, from the rising reset pin to the first
  transfer the domain takes. For the core and the link the specification (Interface of tsu_tile,
  section Clocks, resets and modes) only requires that an access raised in the first cycle after
  the release is served normally, and that is what is asserted. It states no number for the port
  domain or the register port, so their latencies are printed and not checked.
* ``reset_port``: 24 core resets at 5 ns steps after the east output starts a local packet, while
  a second local packet waits, and then two new packets in the same slots with other headers,
  which must leave east exactly as written.

The mutant check ran with ``signoff run signoff/tsu_tile.toml -j 3 --only
lock,design,bench,mutants,coverage --out build/signoff/h_mutants``. The third test was left out of
that run, because it fails on the frozen RTL (below) and the mutant check needs every run to pass
without a mutant::

  PASS  coverage     4 of 4 items passed, 220 s
  PASS  bench        19 of 19 items passed, 223 s
  PASS  mutants      2 of 2 items passed, 666 s
    all:     93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Coverage is 100% of lines (1,760) and of branches (788). Single mutants were also run by building
the bench against the mutant check's own netlist and selecting one with ``+signoff_mutant=N``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Second draw
     - Now
     - What was seen
   * - 4
     - survived
     - survived
     - Run, not only read: it passes all twelve runs, including a route write in the first
       ``cfg_clk`` cycle after a link release and its read-back. The route table's access stays
       low through a link reset and the cycle after it, so the extra clock edges find an idle
       memory. No proof was obtained, so it stays a survivor rather than an equivalent.
   * - 14
     - survived
     - caught (``reset_cfg``)
     - ``LINK_DROPS after local headers cut back to back: got 4, expected 0`` (2 in the full
       run). The FIFO holds two or three slots under headers four link cycles apart, and the
       mutant reads three entries at read pointer 0 as empty. The reopen sweep alone does not
       catch it: the core side writes its first slot before the link side can pop, so the
       mutant's early pop takes a valid slot and delivers packets that the RTL drops (first
       delivery at 9 to 11 link cycles against 12 to 13), which the specification allows.
   * - 17
     - survived
     - survived
     - The mutant is in the port domain's synchronizer. The waiting port write shows on
       ``pio_out`` 12 ``port_clk`` cycles after the release on the RTL and 10 under the mutant.
       No number is specified for the port domain. The other latencies printed are 9 to 10
       ``cfg_clk`` cycles for core and link accesses and 10 for a register-port read held through
       its own reset, the same under the mutant.
   * - 103
     - survived
     - survived
     - The new after-grant test passes under the mutant and fails on the RTL. The mutant keeps
       the link side's close high for as long as it sees the core's request, a few link cycles,
       which hides the fault described below. No test written from the specification
       can catch it while the RTL has that fault.

Finding: stale header after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The after-grant test fails on the frozen RTL in ``reset_port``. The bench (``signoff run
signoff/tsu_tile.toml -j 3 --only lock,design,bench --out build/signoff/h_bench``) now passes 11
of 12 runs, 18 of 19 items, in 21.8 s of simulation::

  [89286000] check failed: core reset after a grant, trial 2: packet 0 closed after the reopen
             left with header 14 01 02 03, expected 14 03 04 03
  BENCH FAIL reset_port: core reset after a grant, trial 2: packet 0 closed after the reopen
             left with header 14 01 02 03, expected 14 03 04 03 (3 checks failed)

Trials 2 to 4 fail with seed 1 and trials 1 to 4 with seed 2, which are core resets 5 to 20 ns
after the east output started the priority-7 packet. The packet closed after the reopen leaves
with the header bytes of the priority-1 packet that sat in the same slot before the reset, so its
priority and channel end are wrong on ``ltx_data`` (Interface of tsu_tile, sections Channel ends
and Framing). The cause, read from ``rtl/link_tx.sv``, is the header prefetch. After a grant
``link_tx`` fetches the header word of its next local packet, and a header read issued one or two
link cycles before the crossing closes completes after the one-cycle close and sets
``fetched_valid`` again. After the reopen, the core side puts its first packet in slot 0, which
matches ``fetched_slot``, and ``link_tx`` sends it with the old header word. The test stayed in as a listed miss until the RTL was changed.

After the fix
~~~~~~~~~~~~~

Commit ab8fd6d changes ``link_tx`` so that a close of the crossing cancels the buffer reads in
flight (runs/rtl_freeze.rst). With every new test in, ``signoff run signoff/tsu_tile.toml -j 4
--only lock,design,bench,coverage,mutants`` on that commit gave::

  PASS  bench        19 of 19 items passed, 136 s
  PASS  coverage     4 of 4 items passed, 190 s
  PASS  mutants      2 of 2 items passed, 595 s

Coverage is 100% of lines (1,763) and branches (789). The mutant draw caught 28 of 30 over all
modules and 19 of 20 in control logic, with one proved equivalent. Survivors 4, 17 and 103 stay
listed for the reasons in the table above. The after-grant test passes under mutant 103 as it does
on the RTL. Read from the RTL, not run: the longer close that the mutant causes and the cancelled
reads leave ``link_tx`` in the same state.

Closing run of 76b1d32
~~~~~~~~~~~~~~~~~~~~~~

The sign-off run of ``make signoff`` on commit 76b1d32 (runs/signoff_76b1d32.rst) and the release run
on its build (runs/release_1_0.rst) each drew the same mutants and gave 28 of 30 over all modules
and 19 of 20 in control logic, with one proved equivalent. The survivors are 4, 17 and 103, for the
reasons in the table above; no test was added for them after commit ab8fd6d.

Mutant 17 after the release latencies were specified
----------------------------------------------------

The specification (Interface of tsu_tile, section Clocks, resets and modes) now gives the release
latency of every domain, counted in rising edges from the reset pin to the first transfer the domain
takes. The numbers are read from the RTL. Each pin passes a two-flop synchronizer, and the domain's
side of the crossing that carries its first transfer then reopens after a second two-flop
synchronizer and one register, on the fifth edge of its own clock. A port write that waited through
the reset still has to wait for the core to see the reopen, replay the store and send it across the
staged handshake, so it shows on ``pio_out`` from ``port_clk`` edge 12. The core and link take their
first transfer from the register port, because their resets halt every thread and disable the link,
so their rows and the register port's are counted on ``cfg_ack`` in ``cfg_clk`` edges.

Before the rows were written, the unchanged ``reset_port`` run was repeated from a scratch copy of
the test that took the pin offset as a plusarg (not kept in the project): seeds 1 to 40 at each of nine
offsets, with the pin 0.4 to 39.6 ns before the ``cfg_clk`` edge (half that before the ``port_clk``
edge). All 360 runs gave core 8 to 10, link 9 or 10, register port 10 and port 12. The bench's own
offset of 0.4 ns gave core 9 or 10 only, so edge 8 was seen in the scratch runs alone.

``test_release_latency`` in ``reset_port`` now fails a run whose latency is outside the
specified window, and still prints each one. The bench, ``signoff run signoff/tsu_tile.toml -j 3
--only lock,design,bench`` with an output folder of its own::

  PASS  bench        19 of 19 items passed, 80 s

The mutant check, ``signoff run signoff/tsu_tile.toml -j 3 --only lock,design,bench,mutants`` with an
output folder of its own, with the two draw lines taken from its report::

  PASS  bench        19 of 19 items passed, 154 s
  PASS  mutants      2 of 2 items passed, 551 s
    all:     96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Mutant 17 (``test_mode`` stuck at 1 in the port domain's reset synchronizer) is now caught by
``reset_port``. Its run was repeated with the check's own bench and ``+signoff_mutant=17``::

  [40551000] release latency, port: waiting write shown on pio_out from port_clk cycle 10 after the release
  [40551000] check failed: port: first transfer on edge 10 after the release, expected 12
  BENCH FAIL reset_port: port: first transfer on edge 10 after the release, expected 12 (1 checks failed)

The same bench without a mutant prints port cycle 12 and ends with ``BENCH PASS``. The core, link
and register-port latencies are 9, 9 and 10 under the mutant, as on the RTL.

.. list-table::
   :header-rows: 1

   * - Draw or mutant
     - Before
     - Now
   * - all
     - 28 of 30 caught
     - 29 of 30 caught
   * - control
     - 19 of 20 caught, 1 equivalent
     - 19 of 20 caught, 1 equivalent
   * - 4
     - survived
     - survived
   * - 17
     - survived
     - caught (``reset_port``)
   * - 103
     - survived
     - survived

Coverage and the gate-level runs were not repeated. The latencies hold at the clock frequencies
of the specification only, and the port row assumes that no other thread runs.

Mutants 4 and 103 proved equivalent
-----------------------------------

The mutant check, ``signoff run signoff/tsu_tile.toml -j 3 --only lock,design,bench,mutants`` on
commit 739ba40 with an output folder of its own, still left both alive::

  PASS  mutants      2 of 2 items passed, 664 s
        note: survivor 4 (all): rtl/sram_route.sv:20: u_link_rx.u_route_table.clock_enable_q stuck at 1
        note: survivor 103 (control): rtl/crossing_ctrl.sv:124: '~link_acknowledge' stuck at 1 in
              'core_request_synced & ~link_acknowledge', in the logic of u_tx_crossing.link_answer

In the check's netlist each mutant is one bit of a one-hot select (``+signoff_mutant=N``), ORed into
a single net. Mutant 103 ORs it into the output of the inverter on ``link_acknowledge`` that feeds
the AND of ``u_tx_crossing.link_answer``, so the link answer is ``core_request_synced`` alone.
Mutant 4 ORs it into the output of ``clock_enable_q``, so the route table's clock gate is enabled by
``~test_mode`` alone. The copies in tests/cases/crossing_ctrl_mutant103.sv and
tests/cases/sram_route_mutant4.sv make the same change to the RTL text and nothing else.

Each proof reads the RTL and the mutated copy as two designs, and ``equiv_make -make_assert``
asserts that every wire of the same name is equal in the two. SymbiYosys then proves the
assertions by k-induction (smtbmc with yices, depth 8) from an all-zero start, the start the
check's own proofs use. Every output and every register but those named below is compared.

* Mutant 103 is checked on the transmit crossing, its two FIFOs and ``link_tx``, wired as in
  ``tsu_tile`` (tests/cases/tx_link_side.sv). Every ``core_clk`` register is removed and its output
  becomes an input shared by both copies, so the core side may do anything and one ``link_clk``
  design is left. The link answer and close, the FIFOs' two clear holds and the pointers and flags
  that a hold masks are not compared, because the mutant does change them while the crossing is
  closed. Everything the core side reads from the link side is compared.
* Mutant 4 is checked on ``link_rx`` whole, because its inputs all come from pins or other blocks.
  The clock gate and the route macro are replaced by cycle models (tests/cases/route_table_models.v),
  written from the PDK's functional model, so the macro's 256 words and its output register are
  compared as well. Only the gate's enable and the gated clock are not.

Both proofs were run from the project's root, each with a work folder of its own::

  sby -f scripts/mutant103_equiv.sby -d DIR
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

  sby -f scripts/mutant4_equiv.sby -d DIR
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The proof of 103 took 167 s with 129 assertions, and that of 4 took 621 s with 350.

To show that the proofs can fail, four bounded runs (depth 8 or 12) were made from scratch copies
of the scripts, which are not kept in the project. Each failed where it should.

.. list-table::
   :header-rows: 1

   * - Copy of the script
     - Result
   * - mutant 103, every wire compared
     - ``DONE (FAIL, rc=2)``, the link clear differs at step 3
   * - mutant 103, with ``link_tx`` as it was before commit ab8fd6d
     - ``DONE (FAIL, rc=2)``, ``fetched_valid`` differs at step 9
   * - mutant 4, every wire compared
     - ``DONE (FAIL, rc=2)``, the gated clock differs at step 0
   * - mutant 4, with a macro that reads on every clock edge, enabled or not
     - ``DONE (FAIL, rc=2)``, the macro output differs at step 3

The second row is the stale header fetch described above, which the mutant hid before the fix.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - Now
   * - 4
     - survived, run but not proved
     - proved equivalent
   * - 103
     - survived, read from the RTL
     - proved equivalent

No bench test was added, because an equivalent mutant cannot be told apart at the pins. The
mutant check still counts 4 and 103 as survivors, since its own proof does not decide them. The
proofs start from zeros, the one for 103 covers the link side under any core-side behaviour, and
the one for 4 rests on the cycle models of the clock gate and the macro, which were not checked
against the PDK's model by simulation. The RTL of commit 739ba40 is unchanged in commit 27c33b4.

Gated RTL of release 1.2 work (commit 2d9f8e0)
----------------------------------------------

The mutant check on the merged gated RTL, in the sign-off run with its own output folder, gave 28 of
30 over all modules and 19 of 20 in control logic. The check now decides mutant 4 itself. The
survivors:

* 18 (all): the test pin of the clock gate of ``u_link_tx.g_header[14]`` inverted. This is a real
  change of behaviour (the header entry's gate would be forced open in function and follow its
  enable in shift), which the locked bench does not see because no test reads header entry 14
  after a scan shift. A test outside the locked bench (``make header-test``, tests/link_tx_header)
  now fails on the mutant and passes on the RTL. Its order check holds pass-through packets of
  priority 60h and 20h in header entries 14 and 15 behind ``ltx_stop`` with a local packet of 50h,
  and under the mutant the local packet left first
  (``packet 1 after the stop was a3, expected 0e``), since entry 14 had been reloaded from the idle
  priority input. The sign-off mutation check still counts 18 as a survivor, because it runs only
  the locked bench.
* 20 (all): ``id_valid`` stuck at 1 in ``rs1_read_enable`` (rtl/pipe_fetch.sv, line 87). The
  register-file read port would then read in every cycle; this is believed to change only power,
  but that is not proved. It was since proved equivalent (below).
* 101 (control): the mutant numbered 103 before, in ``u_tx_crossing`` (rtl/crossing_ctrl.sv). The
  earlier proof of its equivalence was made on the RTL of commit 739ba40. It was since proved
  equivalent on the gated RTL (below).

The proofs of the section above (scripts/mutant4_equiv.sby, scripts/mutant103_equiv.sby and their
cases in tests/cases) were made on the ungated RTL. They no longer match the RTL at 2d9f8e0 and
were not run again on it, so they stand for release 1.1 only.

On commit 78dec12, which adds the ``test_mode`` term at the SRAM output registers and the test enable
in the held-request gate's enable, ``make coverage`` gave the same result: 28 of 30 caught over all
modules and 19 of 20 in control logic, with the same three survivors (18, 20 and 101). No mutant
of the new terms was drawn. The RTL without the ``test_mode`` term failed the shift-mode placement
report (the CI run recorded in runs/power_recovery.rst), so a mutant that dropped it would be seen
there, but the sign-off command's mutant check runs only the bench, where it would survive. Such a
mutant was not run through the placement report.

Mutants 20 and 101 proved equivalent on the gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both proofs work as those of release 1.1. The RTL and a copy with the check's one change
(tests/cases/pipe_fetch_mutant20.sv and tests/cases/crossing_ctrl_mutant101.sv) are read as two
designs, and SymbiYosys proves by k-induction (smtbmc with yices) from an all-zero start that the
compared signals agree in every cycle. ``make mutant-proofs`` runs both on the RTL of commit 16a43af.

The clock gates needed two new models. The solver steps every register in every step, whatever
drives its clock, so a register behind a gate would load in every cycle and the gating would drop
out of the proof. We map every flip-flop to a register of the solver's step that loads only while
its clock net is high (tests/cases/gated_flops_map.v), tie the domain clock high and let the model
of ``sg13g2_slgcp_1`` pass its enable (tests/cases/gate_cycle_models.v). A gated register then
loads in exactly the cycles whose enable is high, as behind the cell's latch. An asynchronous reset
shows at the output at once and clears the register at the next step. The same file models the
register-file macro ``RM_IHPSG13_2P_256x32_c2_bm_bist`` one cycle at a time without its words: a
read loads a value that both copies share as an input. That is only as good as the real words while
both copies make the same accesses, so every access of the four macro ports (strobe, address, data
and mask) and both macro outputs are compared too. The local-memory macro is declared there by its
ports alone, because the run on mutant 20 removes the banks.

Mutant 20 is checked on ``core_pipe`` itself. The read port's clock gate takes
``register_read_valid`` (``id_valid``) alone, so the mutant cannot make the macro read in a bubble.
The macro's enables rise while its clock is held off, and what really changes is ``read_pending``,
so the output register reloads the macro's unchanged output after a bubble whose instruction word
has an rs1. The entry above, that the port would read in every cycle, was wrong on this point. An
instruction that uses rs1 always reloads that register from its own read one cycle earlier, the
same in both copies. The script removes the scheduler, bank arbiter and local-memory banks from
``core_pipe``, so their outputs become free inputs shared by both copies, and compares the rest at
their boundary through tests/cases/pipe_observer.sv, which is bound into ``core_pipe``:

.. list-table::
   :header-rows: 1

   * - Signal of ``core_pipe``
     - Compared
   * - ``data_valid``, ``io_valid``, ``retire_valid``, ``lookup_thread``
     - in every cycle
   * - ``data_write``, ``data_addr``, ``data_wdata``, ``data_byte_enable``
     - while ``data_valid`` is high
   * - ``io_write``, ``io_thread``, ``io_addr``, ``io_wdata``
     - while ``io_valid`` is high
   * - the ten ``retire_*`` signals
     - while ``retire_valid`` is high
   * - every macro port access and both macro outputs
     - in every cycle

The operand registers and the values carried by bubbles are not compared, because the mutant does
change them. That each consumer takes a request only with its valid was read from the RTL and not
proved: the bank arbiter takes the data request only with ``data_hit``, the scheduler takes
``data_bank`` with ``data_bank_busy`` and the retire through ``retire_mask``, and the event unit,
port block and channel switch decode ``io_valid`` into every write enable and read-data register.

Mutant 101 is checked as before on the link side of the transmit crossing, its two FIFOs and
``link_tx`` (tests/cases/tx_link_side.sv, now with ``gate_test`` as a free input). The script and
mutant copy of release 1.1 were renamed for the new number (scripts/mutant101_equiv.sby) and
updated. Every ``core_clk`` register, 20 in all with the descriptor FIFO's gated words, is removed
and its output becomes a shared input. Besides the names of release 1.1, the enable and clock of ``link_tx``'s
queue-valid gate are not compared, because the gate opens on the crossing close, which the mutant
holds longer. The register behind it is compared. The script counts 576 assertions.

Each script also has a task ``variant`` that runs the same proof on a copy that does change
behaviour, and ``make mutant-proofs`` requires it to fail with a trace from the base case. For
mutant 20 that copy loads ``rr_rs1_read`` with 1, so an instruction without rs1 takes the stale
operand register (tests/cases/pipe_fetch_stale_operand.sv). For mutant 101 it holds
``link_answer`` low, so the link side never answers (tests/cases/crossing_ctrl_no_answer.sv). The
run of ``make mutant-proofs`` took 62 s, with lines from its output::

  [build/mutant_proofs/mutant20] summary: successful proof by k-induction.
  [build/mutant_proofs/mutant20] DONE (PASS, rc=0)
  [build/mutant_proofs/mutant20_variant] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_605 at  step 6
  [build/mutant_proofs/mutant20_variant] DONE (FAIL, rc=2)
  [build/mutant_proofs/mutant101] summary: successful proof by k-induction.
  [build/mutant_proofs/mutant101] DONE (PASS, rc=0)
  [build/mutant_proofs/mutant101_variant] summary:   failed assertion equiv._witness_.assert_auto_equiv_make_cc_141_add_eq_assertion_assert_6308 at  step 3
  [build/mutant_proofs/mutant101_variant] DONE (FAIL, rc=2)

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
     - Result
     - Time
   * - mutant 20
     - 12
     - proved by k-induction
     - 8 s
   * - variant of 20
     - 12
     - fails at step 6, where a store's bank request differs
     - 1 s
   * - mutant 101
     - 8
     - proved by k-induction
     - 46 s
   * - variant of 101
     - 8
     - fails at step 3, where ``link_acknowledge`` and ``link_ready`` differ
     - 4 s

Before the macro outputs were compared, the proof of 20 passed its base case and failed its
induction step: the step started from two different stale macro outputs, and ``test_mode`` held the
macro's clock off in the cycle of a read, so the output register loaded them. A one-off bounded run
with ``read_pending`` compared as well failed at step 1, so the mutant's change is reached in this
model and the proof is not passing on a scope that hides it.

The sign-off command's mutant check still counts 20 and 101 as survivors, since it runs only the
locked bench. Not checked: the proofs start from zeros, not from an arbitrary power-up state shared
by both copies. Mutant 20 is proved at the boundary of the pipeline, and what lies beyond it was
read only. The gate and macro models were written from the PDK's cell and functional models and
not compared with them by simulation, and the BIST ports are left out because ``sram_regfile`` ties
them off. The proofs cover function only. Read from the RTL and not run: after scan stitching the
mutated logic also feeds flip-flops that capture (``read_pending`` for 20, the FIFO clear holds for
101), so from some shifted-in states a scan pattern would tell both mutants from the RTL.

Mutant 4's proof (scripts/mutant4_equiv.sby) is not in ``make mutant-proofs``. Its copy of
``sram_route`` predates the gated RTL and no longer elaborates (``port 'gate_test' does not exist
in 'sram_route'``), and the check decides mutant 4 itself.
