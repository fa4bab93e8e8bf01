.. =====================================================================
.. fifo_place.rst: the hit FIFO placed entry by entry
.. =====================================================================

Top FIFO placed entry by entry
==============================

Cause
-----

The placer laid the 48-entry hit FIFO out bit by bit. On the tree
database of the present flow, each data bit's 48 registers spanned
512 um (x plus y, mean of the 32 bits), while each entry's 32 registers
spanned 2,898 um (mean of the 48 entries), so every entry's clock tree
covered most of the strip. The clock gate then sat high in its tree and
took ``clk`` 2.2 ns before the registers that launch its enable.

Fix
---

``flow/vtx_top/fifo_place.tcl`` (``PRE_GLOBAL_PLACE_TCL``) finds each
entry's registers and clock gate by their names in the synthesized
netlist and places them in a tile of 3 slots by 11 rows (77.76 x
41.58 um), with the gate in the middle slot and every bit in the same
slot of every tile. Each register's read-mux gate (the only load of its
output, 1,399 gates for the 1,536 registers) stands beside it in its
slot. The tiles stand in two halves of 24, two tiles high, on either
side of a gap under the stream pins, from x = 788 to 2,963 um. The
three lowest rows stay free for the spine's second stage, the merge's
peak registers and the partition trunks. The cells are held FIRM
during global placement and freed afterwards by
``flow/vtx_top/fifo_release.tcl`` (``POST_GLOBAL_PLACE_TCL``), so that
buffering, scan stitching, legalization and the tree treat them like
any other cell. Global placement put 118 of the decoder's 230 cells
and 38 of the spine's 40 first-stage cells into the gap.

Two earlier arrangements were built and rejected:

- Four tile rows of 5 slots by 7 rows ran each bit's write and read
  nets along four rows. The flow's global route was stopped after 49
  minutes, in its third round of extra iterations.
- The present tiles without the read-mux gates: global placement pushed
  those gates out of the dense tiles to the FIFO's east end, up to
  200 um from their registers. There 542 nets crossed the strip at
  x = 2,850 um (356 in the present flow), and a short global route
  overflowed by 1,054 tracks, 977 of them between x = 2,500 and
  3,000 um. The flow's global route was stopped after 13 minutes, in
  its third round of extra iterations.

Tool lines
----------

Both flows were built in the same working tree from the same synthesis
and floorplan, the present flow with ``make vtx_top-grt
VTX_TOP_THREADS=3`` and the entry placement through global route on
three threads. The FIFO figures come from the tree database
(``4_cts.odb``), one corner per session, with parasitics estimated
from placement:

.. code-block:: text

   VTX_FIFO_ODB=.../4_cts.odb VTX_FIFO_CORNER=typ VTX_FIFO_SDC=constraints/vtx_top/func.sdc \
     VTX_FIFO_LIBS="$LIB/sg13g2_stdcell_typ_1p20V_25C.lib build/vtx_part/views/vtx_part_typ.lib" \
     PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 \
     openroad -no_init -threads 1 -exit flow/vtx_top/fifo_report.tcl

The slow corner uses the same command with ``slow_1p08V_125C`` and the
partition's slow view. Density is cell area over row area in 100-um
slices of the strip, read from the tree database, with the last,
partial slice at the east edge left out. The short global route is
``global_route -allow_congestion -congestion_iterations 5`` on the tree
database with the flow's layer adjustments.

Results
-------

The table compares the present flow with the entry placement.

=============================================  ================  ================
Figure                                         Present flow      Entry placement
=============================================  ================  ================
Clock buffers (``clkbuf_*``)                   1,335             636
Entry register span, x plus y, mean            2,898 um          96 um
Entry clock pins over 150 ps, typ (of 1,536)   523               0
Worst entry clock slew, typ                    358 ps            41 ps
Worst entry clock slew, slow                   494 ps            62 ps
Clock-gate enable worst setup slack, slow      -0.269 ns         +0.190 ns
Gate clock ahead of launch, worst enable       2.19 ns           1.32 ns
Write data (entry D) worst setup slack, slow   +4.390 ns         +3.372 ns
Read word (spine stage D) worst slack, slow    +1.134 ns         +0.072 ns
Setup WNS in the tree's hook (flow log)        -0.27 ns          -0.01 ns
Strip density, x = 600 to 3,000 um, mean       61.2%             69.7%
Fullest 100-um slice                           68.3%             77.2%
Slices west of 600 and east of 3,000 um       40% to 63%        18% to 53%
Nets across the strip at x = 2,850 um          356               411
Short global route, tracks over capacity       488               5
Flow's global route: overflow                  0                 0
Flow's global route: extra iterations, time    3, 49 s           29, 95 s
Global route wire                              1,660,024 um      1,693,173 um
=============================================  ================  ================

The write-data and read-word paths still meet setup, so no buffering
was added for them. The read word is the thinner of the two. Its select
fans out through six buffers to the 24 entries of a half, and the word
then crosses about 900 um to the spine's first stage in the gap. The
tree hook's -0.01 ns lies in the merge (``u_merge.stage_sum``).

Open
----

The FIFO band is denser than before (77% in its fullest slice after
the tree), while the strip's ends are emptier. The global route is
clean but needed 29 extra iterations, against 3. Detailed routing was
not run, so its time against the 1 h 47 min of ``top-route-3`` is not
known. The read word's +0.072 ns was read with parasitics from
placement, and may not hold at global route.

The reset input's budget (``rst_n`` to the reset synchronizer) reads
-0.62 ns against -0.41 ns, because the top's tree arrives later. That
budget follows the clock balance, which is open on its own.
