.. =====================================================================
.. fifo_place.rst: the hit FIFO placed entry by entry
.. =====================================================================

Top FIFO placed entry by entry
==============================

Cause
-----

The placer laid the 48-entry hit FIFO out bit by bit. Each data bit's 48
registers lay together, and the 32 bits spread along the whole strip, so
every entry's 32 registers (and the clock gate that drives them) spanned
2,898 um (x plus y, mean of the 48 entries) on the database of the
present flow. Each entry's tree covered that length. The clock gate
then sat high in its tree and took ``clk`` 2.2 ns before the registers
that launch its enable, and the enable's last gate drove a long wire to
it.

Fix
---

``flow/vtx_top/fifo_place.tcl`` (``PRE_GLOBAL_PLACE_TCL``) finds each
entry's registers and clock gate by their names in the synthesized
netlist and places them in a tile of 3 slots by 11 rows (77.76 x 41.58
um), with the gate in the middle slot and every bit in the same slot of
every tile. The tiles stand in two halves of 24, two tiles high, on
either side of a gap under the stream pins, from x = 788 to 2,963 um.
Global placement put 132 of the decoder's 231 cells and 30 of the
spine's 39 first-stage cells into that gap. The three lowest rows stay
free for the spine's second stage, the merge's peak registers and the
partition trunks. The cells are held FIRM during global placement and
freed afterwards by ``flow/vtx_top/fifo_release.tcl``
(``POST_GLOBAL_PLACE_TCL``), so buffering, scan stitching, legalization
and the tree treat them like any other cell.

A first arrangement with four tile rows of 5 slots by 7 rows ran each
bit's write and read nets along four rows. Its global route was stopped
after 50 minutes, still in its third round of extra iterations.

Tool lines
----------

Both flows were built in the same working tree, the present flow with
``make vtx_top-grt VTX_TOP_THREADS=3`` and the entry placement's place,
tree and global-route steps from the same floorplan on two threads. The figures
come from the tree database (``4_cts.odb``), one corner per session,
with parasitics estimated from placement:

.. code-block:: text

   VTX_FIFO_ODB=.../4_cts.odb VTX_FIFO_CORNER=typ VTX_FIFO_SDC=constraints/vtx_top/func.sdc \
     VTX_FIFO_LIBS="$LIB/sg13g2_stdcell_typ_1p20V_25C.lib build/vtx_part/views/vtx_part_typ.lib" \
     PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 \
     openroad -no_init -threads 1 -exit flow/vtx_top/fifo_report.tcl

The slow corner uses the same command with ``slow_1p08V_125C`` and the
partition's slow view. Density is cell area over row area in 100-um
slices of the strip, read from the tree database, with the last,
partial slice at the east edge left out.

Results
-------

The table compares the present flow with the entry placement.

=============================================  ================  ================
Figure                                         Present flow      Entry placement
=============================================  ================  ================
Clock buffers (``clkbuf_*``)                   1,335             645
Entry register span, x plus y, mean            2,898 um          101 um
Entry clock pins over 150 ps, typ (of 1,536)   523               0
Worst entry clock slew, typ                    358 ps            44 ps
Worst entry clock slew, slow                   494 ps            66 ps
Clock-gate enable worst setup slack, slow      -0.269 ns         +0.146 ns
Gate clock ahead of launch, worst enable      2.19 ns           1.16 ns
Write data (entry D) worst setup slack, slow   +4.390 ns         +3.380 ns
Read word (spine stage D) worst slack, slow    +1.134 ns         +0.088 ns
Setup WNS in the tree's hook (flow log)        -0.27 ns          0.00 ns
Strip density, x = 600 to 3,000 um, mean       61.2%             67.9%
Fullest 100-um slice                           68.3%             74.0%
Slices west of 600 and east of 3,000 um       40% to 63%        32% to 49%
Global route, extra iterations                 3, no overflow    see below
=============================================  ================  ================

The write-data and read-word paths still meet setup. The read word is
the thinner of the two. Its select fans out through six buffers to the
24 entries of a half, and the word then crosses about 900 um to the
spine's first stage in the gap.

Open
----

Global routing overflows with the entry placement. A short global
route on each tree database (five congestion iterations, the flow's
layer adjustments) left 488 GCell tracks over capacity with the present
flow and 1,054 with the entry placement, 977 of them between x = 2,500
and 3,000 um at the east end of the FIFO. There the merge (31,600 um2),
pushed out of the middle of the strip, meets the peak words of
partitions 0 to 2, which now cross the FIFO to reach it. The flow's own
global route was still in its second round of extra iterations when
this record was written. No fix for this is in the flow yet, so the
detailed route time has not been measured.

The reset input's budget (``rst_n`` to the reset synchronizer) reads
-0.58 ns against -0.41 ns, because the top's tree arrives later. That
budget follows the clock balance, which is open on its own.
