.. =====================================================================
.. tap_mbist_mends.rst: TAP update edge, MBIST start, status length
.. =====================================================================

TAP update edge, MBIST start in a bank clear, and status length
===============================================================

Faults
------

Three faults of the RTL at commit ca65d99 broke rules of the
Penkridge-VTX interface (sections 8.1 and 8.2) and of IEEE 1149.1. None
lost or corrupted trigger data.

- ``vtx_tap`` loaded the instruction and the MBIST request on the rising
  ``tck`` edge that leaves Update-IR or Update-DR, and reset them on the
  first rising edge after Test-Logic-Reset was entered. With ``tck``
  stopped low after the falling edge of Update-DR the request never
  reached the core, and with ``tck`` running it reached it half a period
  late.
- In the control state machine of ``vtx_decoder``, CLEAR and EXIT always
  went to IDLE, where ``in_ready`` may rise, before a request seen during
  the clear could move it on. ``in_ready`` rose for one cycle at the end
  of the clear and took a word, and running read 0 during the clear.
- ``MBIST_STATUS`` was 2 + 4 x (``LANES``/2 + 1) bits long, 18 at
  ``LANES`` = 6, and the fail bits were packed at 4p + m there.

Mends
-----

Commit 1f54324 loads the instruction and the request on the falling
edge in Update-IR, Update-DR and Test-Logic-Reset. A falling-edge flag
records a 0-to-1 update from the request as it stood before that edge,
and clears the status copies on the next rising edge. CLEAR and EXIT go
straight to PENDING when a start is armed and requested, armed is
cleared on that move, and running also holds in SETTLE and CLEAR while
the start is seen. ``MBIST_STATUS`` keeps 22 bits and fail bit 5p + m
for either ``LANES``. With ``LANES`` = 8 the last change alters no gate.

Tests
-----

Two bench cases and one six-lane run were added (commits 735366d to
cb9391f), written from the interface by an author other than the RTL's.
Each was run on the RTL of ca65d99 and of 1f54324 with the rest of the
bench unchanged.

=====================  ===================================================  ==================
Case                   What it asserts                                      ca65d99 / 1f54324
=====================  ===================================================  ==================
``tap_update``         ``in_ready`` falls within 4 clk edges of the         fail / pass
                       falling edge of Update-DR, with ``tck`` held low
                       and running, and rises again after Test-Logic-Reset
                       with ``tck`` held low. ``MBIST_STATUS`` is 22 bits.
``mbist_clear``        A request raised during the clear after ``rst_n``    fail / pass
                       (twice) and during an exit clear takes no waiting
                       word until the run and its clear end, and the
                       status reads running meanwhile
``lanes6``             At ``LANES`` = 6, ``MBIST_STATUS`` is 22 bits and    fail / pass
                       the fail bits of partitions 1 to 3 lie at 5p + m,
                       with the bank-3 bits 0
=====================  ===================================================  ==================

The lines below are what the bench printed on the RTL of ca65d99.

.. code-block:: text

   BENCH FAIL at 11200.9 ns, cycle 1344: in_ready still high 200 clk edges after tck edge 2, tck held low
   BENCH FAIL at 63063.4 ns, cycle 7567: in_ready fell 9 clk edges after tck edge 5, over 4
   BENCH FAIL at 80089.7 ns, cycle 9610: in_ready still low 1500 clk edges after tck edge 7, tck held low
   cycle 1393: word c1000003 taken 226 cycles after tck edge 3, under 5376
   cycle 1618: DR scan 164 captured 00000000, expected 00000002 under mask 003fffff
   left after 18 shifts
   selected data register has 18 bits, expected 22

On 1f54324 the same cases printed the following, and the whole bench
passed (16 of 16 items).

.. code-block:: text

   in_ready fell 3 clk edges after tck edge 2, tck held low
   in_ready rose 266 clk edges after tck edge 7, tck held low
   word c1000003 taken 5611 cycles after tck edge 3
   tck edge 13 at cycle 16959, 96 cycles after tck edge 12, in a clear of 266
   left after 22 shifts
   CHECK PASS bench-lanes6: MBIST_STATUS length and fail map with LANES = 6

Each decoder mend was also reverted alone, and a variant in which a
core reset sets ``armed`` was tried. Each of these RTLs failed
``mbist_clear`` with its own message.

Not covered
-----------

- The instruction's falling-edge load cannot be seen at the ports while
  ``tck`` is stopped, and the IDCODE read after Test-Logic-Reset passes
  on both RTLs.
- The clear of the status copies on a 0-to-1 update is covered only by
  the ``mbist`` case, which passes on both RTLs.
- The six-lane run checks 7 of the 16 fail bits, under Verilator on the
  RTL only. The reference model has eight lanes, so no traffic case runs
  at six lanes, and ``lanes6`` is outside the sign-off's bench list,
  which is full at 12 runs.
- Where the requests and captures of ``mbist_clear`` land depends on the
  bench's clock timing. The case checks each landing, but one capture is
  only 19 cycles before its clear ends.
