.. =====================================================================
.. mutants_2.rst: the top's four surviving mutants, second pass
.. =====================================================================

Surviving mutants of the top, second pass
=========================================

Run
---

The mutant check of the top ran with
``signoff run signoff/vtx_top.toml -j 3 --only lock,design,bench,mutants``,
first on the bench of commit 31523e1 and then on the bench of commit
ee14a41, which adds an update check to the bank SRAM model. The RTL is
that of the freeze in both runs, and the draw was the same 30 mutants
over all modules and 20 in control logic. The first run left the four
survivors of ``top-signoff-1``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 222 s
   note: survivor 25 (all): rtl/vtx_mbist.sv:237: bit 1 of a constant inverted in 'if (reset) begin', in the logic of u_part2.u_mbist.a_check (Yosys's $mux, pin B, bit 1 of 2)
   note: survivor 26 (all): rtl/vtx_hist_bank.sv:192: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_part3.g_bank[2].u_bank.read_update
   note: survivor 98 (control): rtl/vtx_hit_fifo.sv:39: u_fifo.write stuck at 1 in 'write && write_pointer == COUNT_BITS'(i)', in the logic of u_fifo.g_entry[30].u_gate.enable
   note: survivor 104 (control): rtl/vtx_mbist.sv:199: bit 0 of a constant inverted in 'state == ENTER', in the logic of u_part0.u_mbist.bank_addr

The second run caught mutant 26 in the ``resets`` run and kept the
other three:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 190 s
   all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The partition's bench passed on the same commit
(``signoff run signoff/vtx_part.toml -j 3 --only lock,design,bench``,
13 of 13 items).

Diagnosis
---------

The mutated design is simulated flattened into one module, with only
the SRAM macros and the kit cells kept as instances. A check can
therefore see a survivor only at the ports of ``vtx_top`` or at the
macro pins, through the bench's SRAM models. Survivors 26 and 104 were
run alone from the check's own build with a probe on the macro pins,
and the FIFO fill was traced the same way on the RTL. The probe was not
committed.

Survivor 25 holds bit 1 of the port-A compare flag of partition 2's
MBIST controller set while the core reset is asserted, so the fail bits
of the banks take a compare of whatever the banks return. Those bits
are cleared when the controller enters MBIST, before its first March
read, and ``bist_fail`` loads them only when a run completes, which
always follows an entry. The TAP's status copies are loaded only on
done (Penkridge-VTX interface, section 8.1).

Survivor 26 holds the read flag of bank 2 in partition 3 set through
the reset, so the bank writes one word on port B right after the reset
ends, with no read of that word before it. In the ``resets`` run it
writes word 12 with 01000700 at 10,422 ns, and the post-reset clear
writes its first word three edges later and word 12 after that. The
histograms at the next window are therefore unchanged, but the write
breaks the read-modify-write order of the specification (sections 3.2
and 3.3), which the macro pins show.

Survivor 98 opens the clock gate of FIFO entry 30 in every cycle in
which the write pointer stands at 30, written or not, and the entry
then loads the decoder's word of that cycle. The entry under the write
pointer never holds a waiting word. Inside a window ``in_ready`` is
raised only while the FIFO and the input register hold at most 46
words, and the FIFO is read every second cycle, so it holds at most 47
of its 48 words. The largest fill in the ten bench runs was 47, with
no cycle in which a waiting word stood under the write pointer. The
next write to entry 30 replaces what the extra loads left.

Survivor 104 loads partition 0's bank BIST address in the cycle in
which the controller leaves its idle state, one cycle before the
unmutated controller does. After a complete run the address is already
0, so the mutant differs only after an aborted run. There the bank
BIST address is 0 instead of the aborted address (218, 201 and 37 in
the ``mbist_abort`` run) on the first edge with ``BIST_EN`` high, and
equal on every later edge. ``BIST_MEN`` is low on that edge, and the
datasheet of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (Operation Tables)
allows no operation in the cycle after ``BIST_EN`` changes.

Fix or reason
-------------

Survivor 26 is caught by a new check in the bank SRAM model. Every
nonzero port-B write through the functional port must be of a word
that port A read after its last write, or of the word of the last
update of the same vertex (address bit 7), which is the bypass of
section 3.3. A zero write, which only a scan or a clear makes, and
every March write end the bypass. The check passes on the RTL in all
ten runs and fires on the mutant:

.. code-block:: text

   [10422000] %Error: sram_2p_256x32_model.sv:159: Assertion failed in vtx_tb.dut.u_part3.g_bank[2].u_bank.u_sram.u_macro.check_update: vtx_tb.dut.u_part3.g_bank[2].u_bank.u_sram.u_macro.check_update: port B updated word 12 without reading it or repeating the last update

The other three survivors change nothing that a port or a macro pin
can show, for the reasons below.

========  =========================================================================
Survivor  Reason no test can catch it
========  =========================================================================
25        The fail bits it sets are cleared on MBIST entry before any run can
          complete and report them.
98        The FIFO never holds more than 47 words, so the entry under the write
          pointer is always empty and its extra loads are overwritten by the next
          write to it.
104       It changes only the bank BIST address on the edge after ``BIST_EN``
          rises, where ``BIST_MEN`` is low and the datasheet allows no operation.
========  =========================================================================

A check on the clock-gate enable of survivor 98 would have to look
inside ``vtx_hit_fifo``, which the sign-off bench may not do, and the
specification gives no rule on when a gate may open. Neither the
specification nor the datasheet asks the BIST inputs to stay still
while ``BIST_EN`` is low, and on the RTL ``BIST_WEN`` falls once with
``BIST_EN`` low in the ``mbist_abort`` and ``mbist_fail`` runs. Such a
check would not catch survivor 104 either, whose change falls in a
cycle with ``BIST_EN`` high.

Result
------

The counts of the two runs are given below.

===============  ==========  ==========  ==========
Check            Before      After       Bar
===============  ==========  ==========  ==========
bench runs       10 of 10    10 of 10    10 of 10
all mutants      28 of 30    29 of 30    26
control mutants  18 of 20    18 of 20    14
===============  ==========  ==========  ==========
