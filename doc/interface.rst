.. =====================================================================
.. interface.rst: ports, words, registers and ordering rules
.. =====================================================================

Penkridge-VTX interface
=======================

Penkridge-VTX takes hits and configuration words from the event builder
on one 32-bit valid/ready stream, scores 32 candidate vertices for each
trigger window, and returns one two-word trigger primitive per window on
a 32-bit valid-only stream. A test access port on ``tck`` starts the
memory BIST and returns its result. This document gives everything that
can be seen at the ports, and the outcome wherever two requests can meet.
The block is specified at the level ``vtx_top``. Section 11 gives the
ports of the hardened partition ``vtx_part``.

1. Ports
--------

The top ports are listed below. All ``clk`` ports are sampled and driven
on the rising edge.

=============  =====  =====  ========  ==============================================
Port           Dir    Width  Clock     Function
=============  =====  =====  ========  ==============================================
``clk``        in     1                Core clock, 8.333 ns (40 ns in scan shift)
``rst_n``      in     1      async     Core reset, active low
``in_data``    in     32     clk       Input word (section 2)
``in_valid``   in     1      clk       ``in_data`` holds a word
``in_ready``   out    1      clk       The block takes the word in this cycle
``out_data``   out    32     clk       Primitive word (section 6), zero while ``out_valid`` is low
``out_valid``  out    1      clk       ``out_data`` holds a primitive word
``tck``        in     1                Test clock, 100 ns, asynchronous to ``clk``
``trst_n``     in     1      async     Test reset, active low
``tms``        in     1      tck       TAP mode select
``tdi``        in     1      tck       TAP data in
``tdo``        out    1      tck       TAP data out, driven low outside Shift-IR and Shift-DR
``scan_en``    in     1                Scan shift enable, 0 in functional and BIST use.
                                       No SRAM is read, written or put in BIST while it
                                       is high
``test_mode``  in     1                Scan test mode, 0 in functional and BIST use
``scan_in``    in     8      clk       Scan chain inputs
``scan_out``   out    8      clk       Scan chain outputs
=============  =====  =====  ========  ==============================================

A word is accepted in a cycle in which ``in_valid`` and ``in_ready`` are
both high at the rising edge. ``in_ready`` comes straight from a
flip-flop. ``in_data`` and ``in_valid`` may change in any cycle; the
stream has no rule that a word, once offered, must be held.

2. Input words
--------------

The kind of an input word is in bits [31:30]. The four formats are given
below. Bits not listed are ignored.

=====  ============  ===========================================================
Kind   Word          Fields
=====  ============  ===========================================================
00     Hit           tag [29:20], time in ns [19:9] (unsigned), patch [8:0]
01     Window end    tag [29:20]
10     Table write   partition [29:28], vertex in partition [27:25], patch [24:16], travel time in ns [7:0]
11     Register      address [29:24], value [15:0]
=====  ============  ===========================================================

A table write loads the travel time from one patch to one vertex. The
time tables are not initialised by any reset, and MBIST overwrites them,
so they must be loaded after power-up and after every MBIST run. A table
write whose vertex number is not below ``LANES`` (section 9) is ignored.

3. Registers
------------

The registers below are loaded by register words. A register word with
any other address is ignored. Both registers are cleared by ``rst_n``.

=======  =================  =====  ===================================================
Address  Name               Bits   Function
=======  =================  =====  ===================================================
0x00     ``RESIDUAL_BASE``  11:0   Signed offset in ns subtracted from every residual
0x01     ``CHIP_INDEX``     3:0    Chip number, 0 to 15, the high part of vertex numbers
=======  =================  =====  ===================================================

4. Windows and histograms
-------------------------

4.1 Windows
~~~~~~~~~~~

A window opens with the first hit accepted while no window is open, and
that hit's tag becomes the window tag. Table and register words never
open a window. A hit whose tag equals the window tag is taken. A hit with
any other tag is dropped, and counted in the primitive's flags. A window
end closes the open window, whatever its tag, and always produces exactly
one primitive. A window end accepted while no window is open produces a
primitive with no hits taken.

The primitive always carries the window end's tag. Its flags say when
that tag differs from the window tag (section 6).

4.2 Residuals and bins
~~~~~~~~~~~~~~~~~~~~~~

The chip serves 32 vertices, numbered ``CHIP_INDEX`` x 32 + 8 x partition
+ lane. For each hit taken and each vertex, the residual is

    r = time - tt(patch, vertex) - RESIDUAL_BASE

computed without overflow. A residual in [0, 1024) adds one to bin
r / 2 (rounded down, 0 to 511) of that vertex's histogram. Any other
residual is dropped for that vertex alone. A bin is an 8-bit count that
saturates at 255. Each histogram is zero when its window opens.

4.3 Peaks
~~~~~~~~~

After the window end, the 5-bin sum S(v, b) = bin b + ... + bin b + 4 is
formed for every vertex v and every start bin b from 0 to 507, so the
10-ns window lies wholly inside the histogram. The best vertex and bin
is the pair with the largest sum. Ties go to the lowest vertex number,
and then to the lowest start bin. A window with no hits taken gives
vertex ``CHIP_INDEX`` x 32, bin 0 and sum 0.

5. Stream order
---------------

Every accepted word takes effect in the order of acceptance. In
particular:

- a table write changes the travel time used by every hit accepted after
  it, and by none accepted before it;
- a ``RESIDUAL_BASE`` write applies to every hit accepted after it, and to
  none accepted before it;
- the ``CHIP_INDEX`` used in a primitive is the value in force when its
  window end was accepted;
- the tag, hits taken and flags of a primitive belong to its own window,
  whatever words follow it.

6. Primitive
------------

A primitive is two words on consecutive cycles of ``out_valid``. Word 0
always comes first, and ``out_valid`` is low for at least one cycle
between primitives. The two words are given below.

======  =========  ===============================================================
Word    Bits       Field
======  =========  ===============================================================
0       31:30      2'b10
0       29:20      tag of the window end
0       19:11      best vertex number
0       10:0       best 5-bin sum (0 to 1,275)
1       31:30      2'b11
1       29:21      first bin of the best 10-ns window
1       20:10      hits taken, saturating at 2,047
1       9:0        flags
======  =========  ===============================================================

The flags are defined below.

=====  ==================================================================
Bits   Meaning
=====  ==================================================================
9      Tag mismatch: a window was open and its tag differs from the window end's
8:0    Hits dropped for a wrong tag, saturating at 511
=====  ==================================================================

7. Flow control, throughput and latency
---------------------------------------

7.1 Ready
~~~~~~~~~

``in_ready`` is low while ``rst_n`` is low, and rises only once the
histogram banks have been cleared after reset (at most 300 cycles after
``rst_n`` rises). When a window end is accepted, ``in_ready`` is low in
the next cycle, and stays low through the cycle that carries that
window's second primitive word. No word is accepted between a window end
and the next rise of ``in_ready``. ``in_ready`` is also low while the
hit queue is nearly full, that is once 47 words wait in the input
register and FIFO inside a window, or two outside one (a word taken in
that cycle included), so that a window never starts behind a backlog.
Such a low lasts at most three cycles. ``in_ready`` is low as well while
MBIST waits, runs or ends (section 8), and for at most 300 cycles after
an MBIST exit while the banks are cleared.

7.2 Throughput
~~~~~~~~~~~~~~

Inside a window the block takes one hit every two cycles on average. The
figure checked is the largest, over all windows of hit words alone, of
the time from the first to the last accepted hit word divided by the
number of hit words less one, with ``in_valid`` held high. It is at most
2.0 cycles. A table or register word inside a window takes a hit's slot.

7.3 Latency
~~~~~~~~~~~

Latency is counted from the cycle in which the window's first hit is
accepted (its window end, where no hit is accepted) to the cycle in which
``out_valid`` carries word 1. With words offered back to back, a window
of N words from its first hit up to its window end (hits taken or
dropped, table and register words, not counting the window end) has a
latency of at most 2N + 280 cycles, whatever words were accepted before
its first hit.

8. Test access port and MBIST
-----------------------------

8.1 TAP
~~~~~~~

The TAP follows IEEE 1149.1 with a four-bit instruction register. ``tms``
and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo`` changes
on the falling edge. The instruction register captures 4'b0101. The
instruction is loaded on the falling edge of ``tck`` in Update-IR, and
set to ``IDCODE`` on the falling edge in Test-Logic-Reset, so either
holds with ``tck`` stopped low after that edge. Data registers shift least
significant bit first. The instructions are listed below.

=====  ================  =====  ===================================================
Code   Instruction       Bits   Data register
=====  ================  =====  ===================================================
0001   ``IDCODE``        32     32'h1565_4001 (version 1, part 0x5654, maker code 0)
0100   ``MBIST_CTRL``    1      Bit 0 is the MBIST request
0101   ``MBIST_STATUS``  22     Bit 0 done, bit 1 running, bits 21:2 fail [19:0]
1111   ``BYPASS``        1      Captures 0
other  ``BYPASS``        1      Captures 0
=====  ================  =====  ===================================================

``MBIST_CTRL`` captures the request as it stands, and Update-DR loads it
on the falling edge of ``tck``. Test-Logic-Reset clears it on the falling
edge. ``MBIST_STATUS`` is read only, and is 22 bits long for either
value of ``LANES``. Its done and fail bits are copies held on
``tck``. They are loaded when the core reports done, and are cleared by
``trst_n`` and by any Update-DR that changes the request from 0 to 1. The
manufacturer code of ``IDCODE`` is zero.

8.2 MBIST
~~~~~~~~~

Fail bit 5 x p + m belongs to partition p, with macro m = 0 for the time
table and m = 1 to 4 for histogram banks 0 to 3. With ``LANES`` = 6 there
is no bank 3, and its bits read 0. A macro fails when any
read of March C- returns a word other than the one expected.

MBIST starts when the core sees the request change from 0 to 1, and is
aborted when it sees the request fall. After ``rst_n`` the core ignores a
request of 1 until it has seen 0, so a core reset never starts MBIST. A
start takes effect at a window boundary:

- with no window open, ``in_ready`` falls and takes no further word;
- with a window open, words are taken until its window end, and MBIST
  waits until that window's primitive has left.

The memories are then tested, all 20 in parallel, each bank through both
ports in turn. When the run ends, complete or aborted, the histogram
banks are cleared and ``in_ready`` rises again. The core's done bit and
fail bits hold from the end of a complete run until the request falls or
``rst_n`` is asserted. A complete run takes at most 10,600 cycles from
entry. Running is 1 from the start until the run and its bank clear end.
The time tables hold zeros after a complete run.

9. Resets
---------

The table below gives what each reset does alone. An access in the first
cycle after a reset ends is handled as in the last column.

==========  ===============================================================  ===========================================
Reset       Effect                                                           First cycles after it ends
==========  ===============================================================  ===========================================
``rst_n``   ``in_ready`` and ``out_valid`` fall at once. An open window is   ``in_ready`` is low until the banks are
            discarded with no primitive, and a primitive that has not        cleared, so a word offered is not taken. A
            wholly left is not sent, nor the rest of it. The queue is        TAP access works as usual.
            emptied, MBIST is aborted, both registers are cleared. The time
            tables keep their contents; a table write in progress completes
            whole or not at all, and no other entry changes. The TAP and
            its MBIST result are unchanged.
``trst_n``  The TAP enters Test-Logic-Reset, the request and the status      The TAP is in Test-Logic-Reset and follows
            copies are cleared, and ``tdo`` falls at once. A waiting or      ``tms`` from the first ``tck`` edge.
            running MBIST is aborted. Traffic is unaffected when no MBIST    Traffic is unaffected.
            is waiting or running.
==========  ===============================================================  ===========================================

``LANES``, the number of vertices per partition, is 8. The design
accepts 6 or 8, with one histogram bank per two vertices.

10. Meeting requests
--------------------

Where requests can meet on one address or resource, the outcome is as
below.

==============================================================  ==================================================================
Case                                                            Outcome
==============================================================  ==================================================================
Back-to-back hits on one bin of one vertex                      Both count
Hits on one bin of both vertices of a bank, interleaved         Every hit counts for each vertex
A port-A read and a port-B write of one bank word on one edge   Never issued; the bank supplies the word it last wrote instead
Table write inside a window                                     Stream order (section 5)
Register write inside a window                                  Stream order (section 5)
Two writes of one register or table entry                       The later one holds
Hit with another tag                                            Dropped and counted in the flags
Window end with no hit taken                                    One primitive, hits taken 0
Window end whose tag differs from the window tag                One primitive with the window end's tag, flag bit 9 set
MBIST requested during traffic                                  Waits for a window boundary (section 8.2)
MBIST request withdrawn before it starts                        Nothing happens; ``in_ready`` rises again
``rst_n`` in mid-traffic or mid-MBIST                           Section 9
``trst_n`` in mid-traffic or mid-MBIST                          Section 9
==============================================================  ==================================================================

11. Partition ports
-------------------

Each of the four partitions ``u_part0`` to ``u_part3`` is an instance of
``vtx_part`` with the ports below. Every partition input and output is
registered at the partition edge.

==================  =====  =====  ==============================================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================================
``clk``             in     1      Core clock
``rst_n``           in     1      Synchronous reset, active low, from the top's synchronizer
``bc_valid``        in     1      A word from the spine, at most one every two cycles
``bc_data``         in     32     The word; table writes for other partitions are not sent
``pk_valid``        out    1      ``pk_peak`` holds four peaks; twice per window
``pk_peak``         out    80     Peak j in [20j+19:20j]: sum [19:9], first bin [8:0]
``bist_run``        in     1      Enter MBIST and run while high; a fall aborts
``bist_busy``       out    1      Reset clear, MBIST or exit clear in progress
``bist_done``       out    1      March C- finished on all five macros, held while ``bist_run`` is high
``bist_fail``       out    5      Fail per macro: bit 0 time table, bits 1 to 4 banks 0 to 3
``scan_en``         in     1      Scan shift enable
``test_mode``       in     1      Scan test mode
``scan_in``         in     2      Scan chain inputs
``scan_out``        out    2      Scan chain outputs
==================  =====  =====  ==============================================================

The first ``pk_valid`` of a window carries lanes 0, 2, 4 and 6 (the first
vertex of each bank), the second lanes 1, 3, 5 and 7. The widths are
those of ``LANES`` = 8. In general ``pk_peak`` has 10 x ``LANES`` bits,
one peak per bank, and ``bist_fail`` has ``LANES``/2 + 1 bits.
