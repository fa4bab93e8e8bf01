.. =====================================================================
.. specification.rst: architecture, floorplan, clocking and power
.. =====================================================================

Penkridge-VTX specification
===========================

1. Design
---------

Penkridge-VTX scores 32 candidate vertices for each trigger window of one
chip of the detector trigger. Every hit of a window is compared with the
light travel time from its PMT patch to each vertex, and the residual is
counted in a 2-ns histogram for that vertex. When the window closes, each
histogram is scanned with a 10-ns sliding sum, and the best vertex, its
sum and its time leave the block as a two-word trigger primitive. The
block is one hard macro of the trigger ASIC in IHP SG13G2, clocked at
120 MHz (8.333 ns).

Words arrive on the input stream and are decoded at the top. Hits wait in
the hit FIFO, and every accepted word, hit or configuration, is sent down
the broadcast spine in stream order to four identical partitions. Each
partition looks up the travel times of the hit's patch in its time table,
forms the residual of each of its vertices in the lanes, and updates the
histogram banks. After the window end, each partition scans its banks and
sends its vertex peaks to the merge at the top, which forms the
primitive.

The ports, input words, registers, primitive, TAP instructions and the
ordering rules are given in the Penkridge-VTX interface and are not
repeated here. The block has two levels. The top level ``vtx_top`` holds
the stream interface, decoder, FIFO, spine, registers, TAP and merge. The
hardened partition ``vtx_part`` is placed four times (``u_part0`` to
``u_part3``), and each copy serves eight vertices with one 512x64
single-port time table and four 256x32 two-port histogram banks, so the
block contains 20 SRAM macros.

The number of vertex lanes per partition is the package parameter
``vtx_pkg::LANES``. It is 8. Six to eight lanes are acceptable, and
because each bank serves two vertices the only other value is 6. The
setting is confirmed from the first synthesis and recorded with that run.
It is never overridden at an instance.

The size estimate is 13,000 cells (about 260,000 um2) per partition and
12,000 cells (about 260,000 um2) at the top, 64,000 placed cells in all.
The RTL is frozen at commit 0c24076, the last commit that changed
``rtl/`` or the file list, and the outlines of section 7 are fixed with
it:

==========  ======================  ======================  ==================================
Level       Die (um)                Core (um)               Core origin and far corner
==========  ======================  ======================  ==================================
vtx_part    900.00 x 1,096.20       898.08 x 1,088.64       (0.96, 3.78), (899.04, 1,092.42)
vtx_top     3,750.24 x 1,262.52     3,742.56 x 1,258.74     (3.84, 0), (3,746.40, 1,258.74)
==========  ======================  ======================  ==================================

The cell counts of release 1.3 (``make cell-count``, runs
``part-route-28`` and ``top-route-32``) are given below against the
estimate. Synthesis counts the netlist without the buffers of logic
mapping, placement counts the placed database before the clock tree,
and the final count adds the tree, the hold and repair buffers and the
antenna diodes. Fill cells are not counted, and the spare cells of
section 7.5 (306 in each partition and 342 at the top) are.

==========  ========  ===========  ======  =======  =====================
Level       Estimate  Synthesized  Placed  Final    Final over estimate
==========  ========  ===========  ======  =======  =====================
vtx_part    13,000    10,856       14,302  16,428   +26%
vtx_top     12,000    8,360        11,739  13,857   +15%
Block       64,000    51,784       68,947  79,569   +24%
==========  ========  ===========  ======  =======  =====================

With ``LANES`` at 8 the logic itself came in below the estimate, and
placement brought the block to 68,947 cells, 8% over it, of which
1,566 are spares. The partition's
logic grew from synthesis to placement by tie cells alone (29 after
synthesis, 2,313 placed), most of them holding the reset pins of scan
flops without a reset, and its buffers by the placer's repair. The
final count adds the clock tree, the hold buffers at the macro inputs
and the antenna diodes. The planned size of the block is
therefore corrected to about 69,000 placed and 80,000 final cells, and
the block holds 20 macros as planned.

A later change to the RTL needs a reason from a report, a review
finding or a failing test, and is recorded with it. Three such changes
followed. The macro enables are held off in scan shift (design review,
finding E7), and the decoder's state register keeps its binary code
through synthesis, so that the RTL comparison of the top's sign-off
finds every decoder register by name. Commit 1f54324 then mended the
TAP's update edge, the MBIST start during a bank clear and the length
of ``MBIST_STATUS`` with six lanes, against the Penkridge-VTX interface
(sections 8.1 and 8.2), each with a bench case that fails without it.

2. Units
--------

The units of each level are listed below. Every SRAM, clock gate and
synchronizer is reached only through its wrapper.

=====  ====================  ======================================================================
Level  Module                Function
=====  ====================  ======================================================================
top    ``vtx_decoder``       Input register, word decode, window open and close, tag check,
                             ``in_ready``, window record (tag, hits taken, flags, chip index)
top    ``vtx_hit_fifo``      48 x 32-bit hit FIFO in flip-flops, one clock gate per entry
top    ``vtx_regs``          Top copy of the registers, loaded in stream order
top    ``vtx_spine``         Two-stage broadcast of every word to the four partitions
top    ``vtx_merge``         Best of 32 vertex peaks, primitive format, ``out_data`` and ``out_valid``
top    ``vtx_tap``           IEEE 1149.1 TAP on ``tck``, with the MBIST request and result
top    ``vtx_reset_sync``    Reset synchronizer for ``clk``
both   ``vtx_sync``          Two-flop level synchronizer
part   ``vtx_time_table``    Time-table reads for hits, byte-masked writes for table words
part   ``vtx_lane``          Residual against the partition's own ``RESIDUAL_BASE`` copy, range
                             check, bin address (``LANES`` instances)
part   ``vtx_hist_bank``     Read-modify-write of one bank, bypass for each of its two vertices
                             (four instances)
part   ``vtx_peak_scan``     Read and clear of one bank, 10-ns sliding sum, peak of each vertex
                             (four instances)
part   ``vtx_mbist``         March C- controller for the five macros of the partition
both   ``vtx_sram_tt``       Wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, enables held low in
                             scan shift
both   ``vtx_sram_bank``     Wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``, enables held low in
                             scan shift
both   ``vtx_clock_gate``    Wrapper of ``sg13g2_slgcp_1`` with the scan enable on its test input
=====  ====================  ======================================================================

3. Pipeline and latency
-----------------------

3.1 Input and windows
~~~~~~~~~~~~~~~~~~~~~

The decoder registers each accepted word and follows the window rules of
the Penkridge-VTX interface (section 4.1). Its ready flip-flop is cleared
in the cycle in which a window end is accepted, from ``in_valid``,
``in_ready`` and ``in_data[31:30]`` at the port, so that no word slips in
behind the window end. Ready stays low until the window's banks are
cleared and its primitive has left, so the next window starts with empty
histograms and an empty FIFO. The window record (tag, hits taken, flags
and ``CHIP_INDEX``) is captured when the window end is decoded, and later
words cannot change it.

Table and register words travel down the spine with the hits, in stream
order. Each partition keeps its own copy of ``RESIDUAL_BASE`` at the lane
stage, so every hit uses the value in force when it was accepted.

3.2 Hit slot
~~~~~~~~~~~~

Each hit owns a two-cycle slot in a partition, so the block takes one hit
every two cycles within a window. The time table is read once per slot
and returns the eight travel times of the hit's patch. Each lane forms
r = time - tt - ``RESIDUAL_BASE`` and, for r in [0, 1024), the bin r/2.
Lanes 2j and 2j + 1 share bank j. Bin b of lane l is byte b[1:0] of
word {l mod 2, b[8:2]} of bank l/2, so one vertex takes 128 words and a
bank 256.

Each bank reads its first vertex on port A in the first cycle of the
slot and its second vertex in the second cycle. The incremented word is
written on port B two cycles after its read. SRAM read data goes straight
into a register at the macro pins, with no logic in between.

3.3 Update loop and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-modify-write is a one-cycle loop, because back-to-back hits on
one bin must see each other. The registered read data passes the bin
select, the saturating increment and the write-data mux within one cycle.

The port-B write of one slot falls on the same clock edge as the port-A
read of the same vertex in the next slot, and the macro defines no result
for a read and a write of one word on one edge. On an address match the
read is therefore not issued (``A_MEN`` low), and the bank takes the word
it has just written instead. The two vertices of a bank alternate every
cycle, so the bank keeps the last written word of each vertex in a
register of its own, selected by slot phase.

3.4 Peaks and merge
~~~~~~~~~~~~~~~~~~~

After the window end, each scan unit reads its bank word by word on port
A and clears each word on port B one cycle later, all four banks in
parallel. The first 128 words belong to the first vertex of the bank and
the last 128 to the second. When the first half of the scan ends, the
partition sends the peaks of lanes 0, 2, 4 and 6 on ``pk_peak``, and at
the end those of lanes 1, 3, 5 and 7. The merge keeps a running best and
applies the tie rule of the Penkridge-VTX interface (section 4.3) against
it, because the peaks do not arrive in vertex order.

3.5 Latency
~~~~~~~~~~~

The bound is 2N + 280 cycles from the acceptance of a window's first hit
to its second primitive word (Penkridge-VTX interface, section 7.3). With
words offered back to back, the FIFO read of the window's last hit comes
2N or 2N + 1 cycles after its first hit is accepted, by the phase of the
spine's two-cycle slot. The scan starts behind the window end, which
follows the last hit one slot later. The stages from the last hit's FIFO
read to the second primitive word are counted below.

==========================================================  ======
Stage                                                       Cycles
==========================================================  ======
Window end's slot behind the last hit                            2
Spine stages 1 and 2, partition input register                   3
Table access, table read, lane and bank registers                4
Scan of 256 words per bank, four banks in parallel             256
Scan read register, sliding sum, peak update, peak valid         4
Partition peak register                                          1
Merge input register, merge stage, final best                    3
Output register, first primitive word                            1
Second primitive word                                            1
Total                                                          275
==========================================================  ======

The latency is therefore at most 2N + 276 cycles, which leaves 4 cycles
of margin against the bound. A window with no hit gives 275 or 276
cycles, by the same phase. A register added between the bands, in the
spine or in the merge is taken from that margin. The testbench reports
the least margin over a run as ``latency_margin_cycles``, and the
largest mean hit interval within a window as ``hit_interval_cycles``.
The specification's goals are a margin of at least 0 and an interval of
at most 2.0 cycles.

4. Memories
-----------

4.1 Use of the macros
~~~~~~~~~~~~~~~~~~~~~

The use of each macro port is given below. ``A_DLY`` and ``B_DLY`` are
tied high on every macro.

==========  =====================================  ====  ==========================================
Macro       Cell                                   Port  Use
==========  =====================================  ====  ==========================================
Time table  ``RM_IHPSG13_1P_512x64_c2_bm_bist``    A     Hit reads, table writes with the byte mask
Banks       ``RM_IHPSG13_2P_256x32_c2_bm_bist``    A     Update reads, scan reads
Banks       ``RM_IHPSG13_2P_256x32_c2_bm_bist``    B     Update writes, scan clears, bank clears
All         BIST ports of both cells               A, B  March C- in ``bist`` only
==========  =====================================  ====  ==========================================

4.2 Clearing
~~~~~~~~~~~~

A histogram is zero when its window opens because the scan clears every
word it reads. After the core reset is released, each partition clears
all four banks (256 cycles) before ``in_ready`` rises, and it does the
same on every MBIST exit. The time table is never cleared by a reset.
MBIST overwrites it, so it must be reloaded after every MBIST run.

4.3 MBIST
~~~~~~~~~

MBIST runs March C- with solid backgrounds, as defined in Digital VLSI
Testing, Lecture 58, Memory Testing (Contd.), section "March Tests:
March C-". Its six elements {any(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); any(r0)} make ten operations per address. Each partition's
``vtx_mbist`` tests its five macros in parallel through their BIST ports,
and the four partitions run together. The operation counts per macro are
given below.

==========  =========  =====  ======================  ==========
Macro       Words      Ports  Derivation              Operations
==========  =========  =====  ======================  ==========
Time table  512        A      10 x 512                     5,120
Bank        256        A, B   10 x 256 x 2 ports           5,120
==========  =========  =====  ======================  ==========

Every bank runs the full algorithm once through port A and then once
through port B. At one operation per cycle the March takes 5,120 cycles,
and the exit clear 256 more, well inside the bound on a complete run in
the Penkridge-VTX interface (section 8.2).

Entry and exit follow the macro rule that no operation may fall in the
cycle before or after a BIST enable changes. On entry ``in_ready`` is
low, the controller waits until the input register, FIFO, spine,
partition pipelines, scan, clear and merge are all idle, holds the memory
enables low for one cycle and then raises the BIST enables. A request
that arrives with a window open lets words in until that window's end and
waits until its primitive has left. A request seen during a bank clear,
after a reset or an MBIST exit, waits for the clear to end and then goes
straight to the entry, so ``in_ready`` stays low throughout and running
reads 1 from the cycle in which the core sees the request. On exit, complete or aborted, the
memory enables are held low for one cycle, the BIST enables fall, and the
banks are cleared before ``in_ready`` rises, so no March data is left in
a histogram.

5. Clocks, resets and modes
---------------------------

5.1 Clocks and crossings
~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` is the only clock of the partitions and of the top's data path.
``tck`` clocks only the TAP and is asynchronous to ``clk``. The three
crossings are listed below.

====================  ==========  ==================================================
Signal                Direction   Crossing
====================  ==========  ==================================================
MBIST request         tck to clk  Level, two-flop synchronizer
MBIST done, running   clk to tck  Level, two-flop synchronizer
MBIST fail (20 bits)  clk to tck  Held stable in the core while done is high, and
                                  taken into the ``tck`` copy only on the
                                  synchronized done
====================  ==========  ==================================================

The request is a level held in a ``tck`` register, loaded on the
falling edge in Update-DR and cleared on the falling edge in
Test-Logic-Reset and by ``trst_n``, so it reaches the core with ``tck``
stopped low. The core starts MBIST when it sees the level rise and aborts
it when it sees the level fall. After a core reset the core ignores a
request of 1 until it has seen 0, so a core reset never starts MBIST. The
``tck`` copies of done and fail are loaded when the synchronized done
rises, and are cleared by ``trst_n`` and by an Update-DR that changes the
request from 0 to 1, so a repeated run never reports the previous result.

5.2 Resets
~~~~~~~~~~

``rst_n`` resets the ``clk`` domain and ``trst_n`` the TAP, and either can
be asserted alone with the outcome given in the Penkridge-VTX interface
(section 9). ``vtx_reset_sync`` derives two resets from ``rst_n``, as
listed below.

============  =====================  ===================  ===============================
Reset         Assertion              Release              Registers
============  =====================  ===================  ===============================
Port reset    Asynchronous, at once  Synchronized to clk  ``in_ready``, ``out_valid``
Core reset    Synchronized to clk    Synchronized to clk  All other reset ``clk`` registers
============  =====================  ===================  ===============================

The core reset is synchronous in both edges so that an ``rst_n`` edge can
never move the address, data or enables of a macro within its hold window
and write a wrong entry into the time table, which a reset does not
clear. Every register in the partition and every register that feeds a
memory input is on the core reset. Only the port controls clear
asynchronously, so that the ports stop at once. ``rst_n`` reaches the
partitions only as the synchronized core reset. In ``test_mode`` both
resets follow the ``rst_n`` pin.

5.3 Modes
~~~~~~~~~

The sign-off modes and their settings are given below. Every mode
defines both clocks, with a setup uncertainty of 0.25 ns and a hold
uncertainty of 0.05 ns.

=========  ========  =======  ===========  =============  ==================
Mode       ``clk``   ``tck``  ``scan_en``  ``test_mode``  Macro BIST enables
=========  ========  =======  ===========  =============  ==================
``func``   8.333 ns  100 ns   0            0              0
``bist``   8.333 ns  100 ns   0            0              1
``shift``  40 ns     100 ns   switching    1              not set
=========  ========  =======  ===========  =============  ==================

In ``shift`` the tester raises ``scan_en`` for the shift cycles and
lowers it for each capture cycle, so the mode times both kinds of cycle
at 25 MHz, with ``scan_en`` arriving at its port budget of section 9.2.

5.4 Clock gating
~~~~~~~~~~~~~~~~

Clock gates use ``vtx_clock_gate`` with ``scan_en`` on the gate's test
input. There is one gate per FIFO entry, per bank pipeline and per scan
unit, and one each for the MBIST controller, the lanes and the merge.

A gate takes its clock ahead of the registers behind it, about 1 ns at
the slow corner in the partition, so the paths into its enable have
the least setup margin of the block. The partition's flow therefore
keeps hold delay off those paths. Before hold repair, every net into a
gate's enable hands its other loads to a buffer of its own, and it is
then held unchanged while hold repair runs. Only the last net into
each gate stays free for that gate's own hold.

6. Scan
-------

Every ``clk`` flip-flop is on a scan chain. The TAP's flip-flops run on
``tck`` and are not on the chains, which therefore fall short of full
scan. Putting them on would take a test-mode clock mux on ``tck``, test
control of ``trst_n``, and the falling-edge flip-flops at the chain
ends, and this design has none of these. No scan pattern reaches the
TAP's controller, instruction decode, MBIST registers or ``tdo``, and
the TAP sequences that exercise them are not fault-graded. There are eight chains at the top, from ``scan_in[k]``
to ``scan_out[k]``. Chain k runs first through chain k mod 2 of
partition k/2 (rounded down) and then through top segment k, so chains
0 and 1 pass through ``u_part0`` and chains 6 and 7 through ``u_part3``.
Each ``scan_in[k]`` pin drives its partition's scan input directly, as
in the RTL, and the top segment runs from that partition's scan output
to ``scan_out[k]``.

The partitions are identical and each balances its own two chains, so
the eight chains are as equal as the eight top segments. The longest
chain may be at most 2% longer than the shortest. Shift runs at 25 MHz
(40 ns).

The SRAM input registers are on the chains and shift with them. Each
SRAM wrapper therefore holds the macro's memory enables, BIST enables and
BIST memory enables low while ``scan_en`` is high, through one gate
between each input register and its macro pin, so no macro is read,
written or switched into BIST during shift.

7. Floorplan
------------

7.1 Partition
~~~~~~~~~~~~~

The partition outline follows from its macros and bands. The macros
stand flush with the west side of the core, and an east channel runs
beside them for the broadcast to the bank bands and the peaks back, on
Metal2 and Metal4 with their repeaters and registers, because the macros
block Metal1 to Metal4. The width is 900 um, the time table (784.48 um)
plus an east channel of 115.52 um. Beside the 702.83-um banks the channel
is 197.17 um wide. The core is inset from the die by two sites on the
west and east and one row on the north and south, so that the follow-pin
rails and the TopMetal1 supply pins stay inside the die.

The stack is built from the south edge of the core, with every band edge
on a whole row of 3.78 um, as given below. Each macro's pins face the
band in front of them.

=======================  ===========  =====  =========  =========  ================================
Row                      Orientation  Pins   Bottom um  Height um  Contents
=======================  ===========  =====  =========  =========  ================================
Bank 3                   MX           north       3.78     136.97
Band of banks 2 and 3                           140.75     127.63  Update and scan logic
Bank 2                   R0           south     268.38     136.97
Gap between backs                               405.35      10.45  Placement blockage
Bank 1                   MX           north     415.80     136.97
Band of banks 0 and 1                           552.77     127.63  Update and scan logic
Bank 0                   R0           south     680.40     136.97
Gap between backs                               817.37      10.45  Placement blockage
Time table               MX           north     827.82     191.34
Logic band                                    1,019.16      73.26  Partition pins (north edge),
                                                                   input registers, time-table
                                                                   interface, lanes, MBIST, peaks
=======================  ===========  =====  =========  =========  ================================

Before synthesis the logic band was estimated at 150 um for 260,000 um2
of cells. The first synthesis gave 206,000 um2 of placed cells, which at
54% need about 382,000 um2 of placeable area. With the width and the two
bank bands kept, that leaves 73.26 um for the logic band, so the die is
900 x 1,096.20 um (core 898.08 x 1,088.64 um).

7.2 Top
~~~~~~~

The top is a rectangle with its long side north. The four partitions
stand in a row from west to east, all R0, with plain channels between
them. A logic strip runs along the north edge. The stream ports, ``clk``
and ``rst_n`` sit at the centre of that edge in the event builder's pin
order, with ``clk`` at the exact centre so that the clock root is equally
far from all four partitions. The decoder, FIFO and merge lie below them.
The test pins are on the west edge, and the TAP sits at the west end of
the strip beside them. A margin along the south edge holds the supply
taps. The outline is derived below from the partition outline and the
first synthesis of the top.

=======================  =================================================  ========
Dimension                Derivation                                         um
=======================  =================================================  ========
Width                    4 x 900 + 3 x 34.08 (channels) + 2 x 23.52 (side   3,750.24
                         margins), on whole sites
Top of the partitions    41.58 (south margin, 11 rows) + 1,096.20           1,137.78
Logic strip              234,900 um2 / 0.52 / 3,750 um = 120.5, rounded       117.18
                         to 31 rows
Free rows                one above the partition pins, one under the north      7.56
                         edge
Height                   1,137.78 + 117.18 + 7.56                           1,262.52
=======================  =================================================  ========

The outline is therefore 3,750.24 x 1,262.52 um. The partitions stand at
x = 23.52, 957.60, 1,891.68 and 2,825.76 um, with their south edges at
41.58 um, and the plain channels between them are 34.08 um wide.

The hit FIFO is placed entry by entry, because each entry has a clock
gate of its own. Each entry's 32 registers and their read-mux gates
stand in a tile of 2 slots by 17 rows (48.00 x 64.26 um) around the
entry's clock gate, with every bit in the same slot of every tile, so
that each data bit runs along one row of the strip. The 48 tiles stand
in one row, 24 on either side of the stream pins, spread evenly from
x = 425.3 to 3,325.4 um, and the decoder's input register and the
spine's first stage are placed in the gap under the pins. The three
lowest rows of the strip stay free for the spine's second stage, the
merge's peak registers and the partition clock trunks, and the eleven
rows above the tiles and the room between them hold the rest of the
strip's logic. The
tiles are held during global placement and freed before legalization,
so that repair and the clock tree treat their cells like any other.
Placed bit by bit instead, each entry's tree crossed most of the strip,
and clock nets made up a third of the nets that cross the strip's
middle.

7.3 Utilization
~~~~~~~~~~~~~~~

Utilization is the standard-cell area over the placeable area. The
placeable area is the core less the macros, the partitions, their halos,
and the plain channels and margins, which are placement blockages. It is
counted row by row. The starting targets are 54% in the partition and
52% at the top, and the project's target check holds each placed level
within 3 points of its target.

In the partition, the macros keep 10 um of halo on their pin sides and
5 um elsewhere, and the gaps between macro backs are blocked. That
leaves 382,164 um2 placeable, and the first placement measured 53.9%.

At the top, the channels, side margins and south margin are blocked and
the partitions keep a halo of 16 um, so only the strip is placeable
(438,553 um2), and the first placement measured 53.5%. Counted over all
the area outside the partitions, the same cells would be about 30%, which
is why the definition excludes the blockages.

7.4 Routing layers
~~~~~~~~~~~~~~~~~~

The partition routes on Metal1 to Metal5 and TopMetal1. The top adds
TopMetal2. The macros block Metal1 to Metal4 over their full area, so
Metal5 and TopMetal1 carry the supply, the broadcast and the peak merge
across the partitions.

7.5 Spare cells
~~~~~~~~~~~~~~~

Both levels hold groups of spare cells, so that a logic fix found after
tape-out can be made by changing metal and vias only. One group holds
the cells below, chosen for the fixes that this block is most likely to
need: a compare or tie-break in the merge, a bound in a lane, an enable
in the decoder or a register bit, and an off-by-one in the peak scan.

========================  =================  ======  =========
Instance suffix           Master             Count   Area um2
========================  =================  ======  =========
``inv0``, ``inv1``        sg13g2_inv_1       2       10.89
``buf0``, ``buf1``        sg13g2_buf_2       2       18.14
``nand2``                 sg13g2_nand2_1     1       7.26
``nor2``                  sg13g2_nor2_1      1       7.26
``and2``                  sg13g2_and2_1      1       9.07
``or2``                   sg13g2_or2_1       1       9.07
``xor2``                  sg13g2_xor2_1      1       14.52
``xnor2``                 sg13g2_xnor2_1     1       14.52
``mux2``                  sg13g2_mux2_1      1       18.14
``aoi21``                 sg13g2_a21oi_1     1       9.07
``oai21``                 sg13g2_o21ai_1     1       9.07
``flop``                  sg13g2_sdfrbp_1    1       68.95
``tie0`` to ``tie3``      sg13g2_tielo       4       29.03
Group                                        18      224.98
========================  =================  ======  =========

Group g is named ``spare_gg`` (two digits), so the cells are
``spare_03_nand2`` and so on, and the tie nets ``spare_03_low0`` to
``spare_03_low3``. Every input, the flop's included, is tied low by one
of the group's four tie cells, each of which feeds at most 8 inputs
because of the library's fanout limit. The outputs are left open. The
flop is therefore held in reset with its clock low.

The number of groups follows from about 1.5% of each level's final
standard-cell area in release 1.1. The partition holds 17 groups
(3,825 um2, 1.52% of 251,821 um2) and the top 19 (4,275 um2, 1.49% of
286,675 um2). No placed standard cell may lie farther than 150 um from
the centre of the nearest group.

The groups are placed by the flow after global placement, before
repair and legalization. The placeable rows less the hard blockages over
them form rectangles: in the partition the logic band, the two bank
bands and the east column beside each macro pair and the time table,
and at the top the logic strip. Each rectangle gets groups at equal steps
along its centre line, enough that every point of it lies within 135 um
of one, which leaves 15 um for legalization. The groups left over go one
at a time to the rectangle with the most area a group. The partition's
placement is given below.

========================================  ======
Rectangle                                 Groups
========================================  ======
Logic band                                4
Band of banks 0 and 1                     4
Band of banks 2 and 3                     4
East column beside the time table         1
East column beside bank 0                 1
East column beside banks 1 and 2          2
East column beside bank 3                 1
========================================  ======

At the top the 19 groups stand about 197 um apart along the strip, so
the decoder, FIFO and merge at its centre and the TAP at its west end
are all within reach.

The gates, the tie cells and the tie nets are marked dont_touch, so that
no repair step resizes, buffers or removes them. The flop is not,
because the clock tree builder stops on a dont_touch flop. It stays off
the clock tree, since its clock pin is tied, and off the scan chains,
since the flow stitches the chains before the spares are added. The
target check exempts the spare flops from the chain count, so chain
balance is still judged on the functional flops.

The project's target check judges the spares of a placed or final
database against the following rules:

- every group is complete, with the flop of any ``sg13g2_sdfrbp`` size
- every spare input is on a tie net of its group, and no spare output
  drives a net
- the dont_touch flags are as stated above
- the spare area is 1.2% to 2.0% of the other standard-cell area, which
  excludes fill and the spares themselves, so that the figure is
  measured against the logic that the groups were sized for
- every other placed standard cell lies within 150 um of a group's
  centre, the mean of its cells' centres (Euclidean, cell centre to
  group centre)

The check writes the list of every spare (instance, master, x and y of
the cell's origin in um, orientation) beside its report, and the
hand-off carries the list of each final database.

The first build with spares measured the figures below. The farthest
cell of a group lay at most 49.5 um from its centre in the final
partition and 72.7 um in the final top, where group 06 had spread from
31.7 um when placed. The cause of that spread has not been traced.

==================  ======  =========  ========  =========  ================================
Database            Groups  Area um2   Percent   Worst um   Cell that sets it
==================  ======  =========  ========  =========  ================================
Partition, placed       17      3,825      1.84      126.1  ``g_bank[1].u_bank/u_sram/place4011``
Partition, final        17      3,825      1.52      126.2  ``g_bank[1].u_bank/u_sram/place4011``
Top, placed             19      4,275      1.82      113.9  ``u_merge.peak[273]$_DFF_P__1904``
Top, final              19      4,275      1.49      119.1  ``_08986_``
==================  ======  =========  ========  =========  ================================

A metal-only ECO may change Metal1 to TopMetal1 and their vias in the
partition, and TopMetal2 and TopVia2 too at the top. Every other layer,
from the wells to the contacts, must stay as it is. The ECO script
therefore moves, adds and removes no cell, filler cells included. It
only disconnects spare inputs from their tie nets, connects them and
the spare outputs to the nets of the fix, and routes the changed nets
incrementally. Its own sign-off configuration holds it to that with the
``frozen`` check keeping ``base_layers``.

A spare flop that is used is brought onto the clock tree by joining its
clock pin to the nearest leaf net of the tree, or through a spare
buffer of its group where that net has no fanout to spare. Its reset
pin joins the reset net of its neighbours. It joins a scan chain
between two neighbouring flops of one chain: its ``SCE`` pin joins the
scan enable net, the predecessor's output drives its ``SCD`` pin, and
its ``Q`` drives the successor's ``SCD`` pin. That chain grows by one
flop, well inside the 2% balance of section 6, and the scan shift
simulation and the chain count follow the new netlist.

8. Power
--------

8.1 Grid
~~~~~~~~

The block has one supply rail pair, ``VDD`` and ``VSS``, and the macros'
``VDD!`` and ``VDDARRAY!`` pins both join ``VDD``. The grid of each level
is listed below.

=========  ==========  ==============================================================
Level      Layer       Use
=========  ==========  ==============================================================
Partition  Metal1      Follow-pin rails
Partition  Metal4      Stripes in the logic bands
Partition  Metal5      Straps across the full width, joining the macros' Metal4 pins
Partition  TopMetal1   Stripes over the full height, the partition's supply pins
Top        TopMetal2   Five taps per rail on the south edge, straps north to south
                       over the partitions' TopMetal1 stripes, joined to them by
                       TopVia2 arrays along their length
=========  ==========  ==============================================================

The supply enters at the south edge, opposite the interfaces, and must
reach the strip 1.2 mm to the north. The top's analysis sees a partition
only through its pins, so no current flows north through a partition
there, and the channels hold too little TopMetal1 to carry it. The top's
own TopMetal2 straps therefore run north to south, against the layer's
preferred direction. The south margin carries both rails east to west
from the taps on two layers.

8.2 Static drop budget
~~~~~~~~~~~~~~~~~~~~~~

The 2% limit on static drop applies at 1.25 times the peak workload
power. Static drop scales with current, so the limit is 2% / 1.25 = 1.6%
at the measured power. The drops of the two levels add, and the 1.6% is
divided as given below, on the 1.20-V supply.

=========  =======================  ============================
Level      Share at measured power  Drop at 1.25 times the power
=========  =======================  ============================
Partition  0.56% (6.72 mV)          0.70% (8.40 mV)
Top        1.04% (12.48 mV)         1.30% (15.60 mV)
Total      1.60% (19.20 mV)         2.00% (24.00 mV)
=========  =======================  ============================

8.3 Width of the top straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 20 macros draw about 130 mW at the peak workload, which is 136 mA
per rail at 1.25 times (130 mW x 1.25 / 1.20 V = 135.4 mA). The straps
are fed from the south edge, and each macro draws its current where it
stands. On a strap with point loads the drop at the far end is the sum
of each load current times the resistance from the feed to that load,
so with equal loads it is

    dV = rho x I x L / W

where rho is the sheet resistance, I the total current, L the mean
distance of the loads from the feed and W the total strap width. Taking
each macro's share as equal and its current at its centre, the five
macro centres of a partition lie 110, 375, 522, 787 and 961 um north of
the die's south edge (section 7), and L is 551 um. With TopMetal2 at
0.0145 ohm per square and the top's 15.6 mV at 1.25 times,

    W = 0.0145 x 0.136 A x 551 um / 0.0156 V = 69.6 um

or 70 um per rail across the die, about 18 um over each partition. This
width takes the whole top share for the macro current alone, so the
straps are made wider for the logic current and for the east-west run in
the south margin. The partitions' TopMetal1 stripes beneath are left
out of this figure. The same path is estimated on the first top
floorplan with the planned currents before placement is tuned, and the
drop measured on the routed top is recorded with that run.

For comparison, the channels and side margins are 3 x 35 + 45 = 150 um
wide, so they can hold at most 75 um of TopMetal1 per rail. At 0.021 ohm
per square that would drop 0.021 x 0.136 x 551 / 75 = 21.0 mV at
1.25 times, 1.40% at the measured power against the top's 1.04%.

8.4 Current density
~~~~~~~~~~~~~~~~~~~

The current in every supply wire and via stays within 60% of the DC
limit (``DCCURRENTDENSITY``) of the technology LEF at 1.25 times the
peak power, which is the derating for a 125 C junction over 20 years.
The limits of the routing layers of the grid are given below. Every via
layer of the grid is held to 60% of its LEF value in the same way.

==========  ===============  ==========
Layer       LEF limit mA/um  60% mA/um
==========  ===============  ==========
Metal1                  1.0         0.6
Metal4                  2.0         1.2
Metal5                  2.0         1.2
TopMetal1              15.0         9.0
TopMetal2              16.0         9.6
==========  ===============  ==========

The 70 um of TopMetal2 straps carry the 136 mA of the macros at
1.9 mA/um. A tap carries a fifth of its rail's current, so it must be at
least that current at 1.25 times the peak power divided by 9.6 mA/um
wide, which is 2.8 um for the macro current alone.

The clock trunks from the root to each partition's clock pin are routed
at double width and double spacing, and their average current is held
within the same 60% limit.

9. Timing budgets
-----------------

9.1 Clocks
~~~~~~~~~~

``clk`` runs at 8.333 ns in ``func`` and ``bist`` and at 40 ns in
``shift``. ``tck`` runs at 100 ns in every mode. The setup uncertainty is
0.25 ns and the hold uncertainty 0.05 ns. Setup closes at
``slow_1p08V_125C`` and hold at every corner, with extracted parasitics
and 5% OCV.

9.2 Ports
~~~~~~~~~

The specification's port budgets are given below. The time left
inside the block is the period less the external budget and the setup
uncertainty. ``tdo`` changes on the falling edge of ``tck``, so it has
half a period less.

===========================  ======  =============  ===========  ===============
Ports                        Clock   Mode           External     Left inside
===========================  ======  =============  ===========  ===============
``in_data``, ``in_valid``    clk     func, bist     3.3 ns in    4.783 ns
``in_ready``                 clk     func, bist     4.2 ns out   3.883 ns
``out_data``, ``out_valid``  clk     func, bist     3.75 ns out  4.333 ns
``tms``, ``tdi``             tck     all            40 ns in     59.75 ns
``tdo``                      tck     all            40 ns out    9.75 ns
``scan_in``, ``scan_out``    clk     shift          16 ns        23.75 ns
``scan_en``                  clk     shift          16 ns in     23.75 ns
===========================  ======  =============  ===========  ===============

``in_ready`` comes straight from a flip-flop.

9.3 Partition boundary and clock balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition input and output is registered at the partition edge,
and every spine and merge stage at the top is a register. Each boundary
path is therefore a register-to-register path of wire and repeaters, and
takes at most half a cycle (4.17 ns).

The partition's edge registers are those that capture ``bc_*``,
``bist_run`` and ``rst_n``, and those that launch ``pk_*``, ``bist_*``
and ``scan_out``. They are found by query from the ports and placed
within 200 um of the partition's north edge. Each partition scan chain
starts at the ungated edge register nearest to its ``scan_in`` pin and
ends at the one nearest to its ``scan_out`` pin, because sign-off times
a chain's first flop from ``scan_in`` in every mode.
They are clocked by a tree of their own behind one buffer below the
``clk`` pin. That buffer is fed from the ``clk`` pin through a short
chain of delay cells, not from the partition's main tree, and the chain
brings the edge registers' mean arrival to that of the other partition
registers, averaged over the slow and the fast corner. The views state
the edge registers' mean arrival after the ``clk`` pin for each corner,
and the top's tree delivers ``clk`` to each partition's pin early by that
figure.

The top's registers that meet a partition (the spine's second stage,
the merge's first stage, the MBIST controls and status, the partition
reset and the first flop of each top scan segment) are found by query
from the partition pins. Each top scan segment starts at the spine
register nearest to its partition's ``scan_out`` pin. The top's tree is
balanced so that the mean of those registers meets the partitions' edge
registers at both corners.

The two sides must scale alike between the corners, since one balance
has to meet both. The clock cells on both sides scale by about the same
factor between ``slow_1p08V_125C`` and ``fast_1p32V_m40C``, as listed
below, while a buffer that drives a long wire scales by only about 1.8.
In release 1.0 the partition's edge tree hung on its main tree behind
two such long-wire stages, so the partition side scaled by 2.17 against
the top's 2.35, and a balance that met one corner missed the other by
about 0.23 ns in all. The partition's edge path now holds no long-wire
stage.

=========================  ===============  ===============  =====
Clock cell                 Slow (ns)        Fast (ns)        Ratio
=========================  ===============  ===============  =====
``sg13g2_buf_2``           0.143            0.057            2.51
``sg13g2_dlygate4sd1_1``   0.215            0.087            2.47
``sg13g2_dlygate4sd2_1``   0.292            0.124            2.35
``sg13g2_dlygate4sd3_1``   0.850            0.400            2.13
=========================  ===============  ===============  =====

The flat timing check applies the 150-ps budget to every register pair
across a partition edge, at every corner, as the difference of the two
registers' clock arrivals (each the mean of its early and late arrival).
The budget of a pair is the sum of three parts, shared out as below.
Every clock cell's typical delay lies between its fast and slow delays,
about a third of the way from fast to slow, so a pair that meets the
budget at the slow and the fast corner meets it at the typical corner
too.

===================================================  ==========  ==================
Part of a pair's skew                                Budget      Where it is judged
===================================================  ==========  ==================
Mean of the top's edge registers against the mean    50 ps       slow and fast
of the partitions' edge registers
Partition edge register against the partitions'      15 ps       each corner
mean (a spread of 30 ps)
Top edge register against the top's mean, after      85 ps       each corner
the ECO's clock trim
Total, every pair                                    150 ps      each corner
===================================================  ==========  ==================

The tree's estimate does not see every detour that routing takes, so
after routing the top's edge registers spread wider than the tree
step left them, 0.24 ns at slow in ``top-route-16``. The ECO on the
routed top reads the extracted arrivals at the slow and the fast corner
and judges every top edge register against the partitions' edge
registers. Its clock steps, in order, are as follows.

- An edge register that is more than 80 ps late at slow and hangs
  behind a chain of two or more slew buffers, each driving only the
  next, is joined to the first buffer of the chain, and the others are
  removed.
- Each of the last four clock buffers ahead of an edge register that is
  more than 80 ps late at slow tries the larger buffer masters.
- The delay cell and the buffer ahead of the top's tree take the
  masters that leave the smallest worst offset.
- Every edge register that is more than 80 ps early at either corner
  gets the delay cell, or the pair of cells in series, ahead of its
  clock pin that most lowers the larger of its two errors, unless that
  takes the setup slack of the paths it launches below the ECO's
  margin. The pairs are ``sg13g2_buf_2`` twice, and
  ``sg13g2_dlygate4sd1_1`` or ``sg13g2_dlygate4sd2_1`` with one of the
  smaller cells, which fill the gap below ``sg13g2_dlygate4sd3_1``. A
  pair is counted as the sum of its two cells' delays in the table
  above.
- Every other top register that misses the setup margin at its data
  pin gets the smallest delay cell ahead of its clock pin that meets
  the margin, within the setup slack of its own launch paths and with
  30 ps of hold left at fast.
- After the trims are routed and extracted, every edge register that
  came later than the plan's worst offset at either corner loses the
  trim cell at its clock pin, where that lowers its worst offset by at
  least 20 ps, leaves the ECO's setup margin at its data pin and 30 ps
  of hold on the paths it launches. The changed nets are routed again.

A trim cell's delay depends on the wire that legalization leaves it,
which the plan cannot see. Placed in ``top-route-29``, the pairs
delayed from 0.06 ns less to 0.11 ns more at slow than the sum of
their cells, and one pair whose cells stood 58 um apart left its
register 0.19 ns late. A master swap keeps every net, so each trial is
timed on the routed parasitics. The first two steps keep a change only where it lowers the worst
offset by at least 5 ps.

Without this balance every boundary bit would see about -1.3 ns of hold
slack before wire delay (0.44 ns clock-to-output less a 1.7-ns insertion
delay and the 0.05-ns hold uncertainty), and would need hold buffers in
bulk. The flow measures the partition figures when it builds the tree
and again when it writes the views, and the project's clock balance and
flat timing checks judge the pairs on the routed top at every corner.

9.4 Memory paths
~~~~~~~~~~~~~~~~

The macro figures at ``slow_1p08V_125C`` that set the memory paths are
given below.

===========================  ===============  ============================================
Path                         Figure           Consequence
===========================  ===============  ============================================
Time-table clock-to-output   6.42 to 6.73 ns  Read register at the macro pins, 8.333 -
                                              0.25 - 6.73 = 1.35 ns left for setup,
                                              wire and skew
Bank clock-to-output         about 5.3 ns     Read register at the macro pins
Macro input hold             0.85 to 1.05 ns  Hold delay on every functional and BIST
                                              input against a 0.44 ns register
                                              clock-to-output, about 460 hold cells per
                                              partition, allowed in the area estimate
===========================  ===============  ============================================
