.. =====================================================================
.. grt_3.rst: FIFO entries in tall tiles along the strip
.. =====================================================================

Top FIFO in tall tiles
======================

Cause
-----

``top-route-26`` left 44 nets sent round through the channels
(``vtx_top/grt_2``). To find what fills the strip, the nets that must
cross each vertical cut of the strip were counted on the tree's
database: a net crosses a cut when its pins lie on both sides of it.
About 500 horizontal tracks cross the strip on Metal3 and Metal5, and
TopMetal2 is cut by the north-south straps. At x = 1,500 um, 450 nets
crossed, 158 of them clock nets. Of those 158, 132 belonged to the
FIFO's entry trees: 88 nets of the trees themselves and 44 leaf nets
cut by the wire-length limit. Each entry's 32 registers lay spread
over most of the strip, bit by bit, so that each of the 48 entry trees
crossed the middle about three times.

Runs
----

The same synthesis and floorplan were placed and routed globally four
times in build folders of their own, on seven threads each:

=============  ========  ==================================================
Run            Commit    Change against ``top-route-26``
=============  ========  ==================================================
top-grt-5      ec09ec1   FIFO in the packed tiles of ``vtx_top/fifo_place``
                         (3 slots by 11 rows, two tile rows)
top-grt-6      ec09ec1   No FIFO tiles, ``-critical_nets_percentage 10``
                         on every global route
top-grt-7      2afc10b   The packed tiles spread over 1,300 um on either
                         side of the stream pins
top-route-27   2afc10b   Tiles 2 slots by 17 rows in one tile row, spread
                         over 1,300 um on either side of the stream pins
=============  ========  ==================================================

``top-grt-5`` was stopped in its first global route, in the third round
of 30 extra iterations, with overflow at the east end of the tiles,
where the merge's peak nets met the FIFO's. ``top-grt-6`` gave the same
wire length, buffers and slack as ``top-route-26`` in every route, so
the option changed nothing here, and it was stopped. ``top-grt-7`` and
``top-route-27`` both ended global routing with no overflow and no
detoured net. ``top-route-27`` was kept, because its data bits each run
along a single row and its slack was better.

Fix
---

Commit 2afc10b turns the tiles on with the shape of ``top-route-27``:
each entry's tile is two slots of 50 sites wide and 17 rows high, every
bit takes the same slot in every tile, and the 48 tiles stand in one
row, 24 on either side of the stream pins, spread evenly over 1,300 um.
The tree's hook reported:

.. code-block:: text

   [INFO FLW-0984] FIFO: 48 entries of 32 registers in tiles of 48.00 x 64.26 um, 1 high,
                   from x = 425.3 to 3325.4 um with a gap from 1720.8 to 2029.9 um
   [INFO FLW-0986] 1389 read-mux gates placed beside their registers
   [INFO FLW-0994] 106 capture registers to trim at the tree

Results
-------

The crossing counts come from the tree's database. The other figures
come from the global-route stage of each run.

.. table:: FIFO arrangements at the tree and at global route

   ==============================================  ============  ============  ============
   Figure                                          top-route-26  top-grt-7     top-route-27
   ==============================================  ============  ============  ============
   Nets across x = 1,500 um, all                   450           387           383
   Nets across x = 1,500 um, clock                 158           23            25
   Most nets across any cut                        450           387           383
   Setup at the end of the tree's repair           +0.151 ns     +0.152 ns     +0.197 ns
   Buffers of that repair, setup and hold          24, 232       14, 207       10, 162
   Global route wire, last route                   1.85 m        1.58 m        1.52 m
   Setup endpoints before repair                   21            0             0
   Hold buffers at global route                    70            122           104
   Nets with guides over 300 um beyond their pins  44            0             0
   Setup at the end of the stage                   -11.27 ns     -0.32 ns      +0.09 ns
   Hold at the end of the stage                    -1.97 ns      +0.04 ns      +0.04 ns
   ==============================================  ============  ============  ============

The tree's repair aims at a setup margin of 0.15 ns. Signal nets across the middle rose from about 230 to 330,
since each data bit now crosses the FIFO, but far less than the clock
crossings fell.
