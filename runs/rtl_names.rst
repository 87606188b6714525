Register names of the inferred arrays and the rtl check
=======================================================

The first sign-off run (:doc:`signoff_first_pass`) failed ``rtl`` with 123 of 8,551 registers
whose next state differed from the RTL and 93 registers of the final netlist without a partner,
all in ``u_link_tx``. The check pairs the final netlist's registers with the RTL's by name
(section "equiv, rtl" of the sign-off command's logic help).

Cause
-----

The synthesis script's ``memory`` pass widened two arrays of link_tx before mapping them to
flip-flops. The pass-through FIFO, written by a one-hot row and a one-hot column, became 9 words of
160 bits for its 143 entries of 10 bits, and its flip-flops were named by row and bit:
``u_link_tx.pass_storage[1][0]`` in the netlist was entry 16, bit 0, while the RTL's
``pass_storage[1][0]`` is entry 1, bit 0. The waiting-header queue (``queue_priority``,
``queue_slot``) was widened the same way. Counting the flip-flop names of the synthesized netlist
of commit 632bec4 gives ``u_link_tx.pass_storage[r][b]`` with r from 0 to 8 and b up to 159.

Fix
---

``flow/synth_memories.tcl``, the synthesis canonicalize hook, maps every inferred array to
flip-flops with ``memory -nowiden`` before the synthesis script runs. Each RTL element keeps its
own word and name (``pass_storage[k][b]``, k from 0 to 142). Cells and area barely move: 57,685
cells and 1,941,500.6 um2 against 57,688 and 1,941,372.6 um2.

Runs
----

Both runs are ``signoff run signoff/tsu_tile.toml --only rtl -j 2`` in a side folder, with the
synthesized netlist (``1_synth.odb``) standing in for the final database. They show the naming on
the synthesized netlist only; the final netlist of the new synthesis has not been through the
check yet.

.. list-table::
   :header-rows: 1

   * - Netlist
     - rtl registers item
     - Time
   * - synthesis of 632bec4 (no hook)
     - fail: 123 of 8,551 registers' next states differ, 93 registers of the final netlist have no
       partner (``u_link_tx.pass_storage[0][10]`` and 92 more), the same figures as the first
       sign-off run
     - 512 s
   * - synthesis with ``flow/synth_memories.tcl``
     - pass: 8,546 of 8,546 registers' next states proved equal to the RTL; clocks, resets,
       outputs and macro inputs pass too. The check then failed only its ``pending/registers`` item,
       which says that nothing fails under the pending row any more
     - 360 s

The clean-checkout ``make signoff`` run that was started before the fix synthesizes without the
hook, so its rtl check is expected to fail as before; the pending row stays until a final netlist
from the new synthesis passes the check.

The CI dry run of commit 5058999 (``.ci/run`` with an empty HOME on a clean clone, which
synthesizes with the hook) passed all four steps in 25.7 minutes and placed the tile at
core_clk -0.21 ns (TNS -0.22 ns) and link_clk +0.04 ns, against -0.13 / -0.14 ns and +0.04 ns
for the placement of commit 9bc1b15 without the hook.
