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

Route and ECO
-------------

``top-route-27`` went on from that global route in ``build/`` on seven
threads. The route stage took 53 min 17 s. Detailed routing reached no
violation in seven passes (8,250 after the first) in 12 min 18 s, and
its antenna round another four passes. The ECO then read the routed
top as below, trimmed the clock of 176 edge registers, changed 219
nets and routed them in five passes (2,315 violations after the first):

.. code-block:: text

   [INFO FLW-0971] before the ECO: setup 0.187 ns, hold 0.031 ns, 0 slew, 0 capacitance items
   [INFO FLW-0990] 9 clock buffers ahead of late edge registers, 4 resized, 0.232 ns left
   [INFO FLW-0991] worst edge register after the trims: u_spine.bc_data\[33\]$_DFFE_PP_ (+0.216 ns slow, +0.072 ns fast before any trim)
   [INFO FLW-0973] 219 nets changed by the ECO
   [INFO FLW-0971] after the ECO: setup 0.069 ns, hold 0.020 ns, 0 slew, 0 capacitance items

Sign-off and the project's checks
---------------------------------

``top-signoff-16`` is the full sign-off of that database, run with
``--record``, against the partition's ``part-signoff-19``:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 145 s
   PASS  lvs          10 of 10 items passed, 617 s
   SIGNOFF PASS vtx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its setup slack is +0.069 ns at slow (``u_merge.peak[99]`` to
``u_merge.stage_sum[16]``), hold +0.120, +0.072 and +0.020 ns at slow,
typical and fast, power 213.74 mW and static drop 0.563%. The project's
checks were run on the same databases. Scan shift, MBIST, four-state
reset, total drop, current density, trunks, the strict antenna check
(no item at either level), DRC places, pins, clock balance and the
final target checks pass. Two do not:

.. code-block:: text

   top      to u_part1    158 pairs  skew  -0.212 to   0.119 ns
   worst -0.212 ns, u_spine.bc_data[33]$_DFFE_PP_/CLK (3.900 ns) to u_part1/u_time_table/value[1]$_DFF_P_/CLK (3.688 ns)
   CHECK FAIL flat_timing func slow_1p08V_125C: boundary skew -0.212 ns over 0.150
   CHECK FAIL flat_timing: 9 of 9 runs fail

   Error: clock_tree.tcl, 68 u_spine.stage_data[12]$_DFF_P_/CLK: clock arrival 4.284388848288019 ns is outside the half period

The top's tree comes later and wider with the tiles: before its trims
the registers took the clock from 2.692 to 3.840 ns at slow, against
2.130 to 3.187 ns in ``top-route-26``, and the trunk's delay follows
it, so the block's registers now sit at about 3.7 ns. The boundary
pairs at slow then span 0.338 ns, more than the 0.300 ns that the
0.150-ns bound allows on both sides, so no shift of the partitions'
clock can meet it. The early capture registers are the merge's
``u_merge.peak`` registers, 0.46 ns early at slow in the ECO's reading,
which the largest single trim cell below 0.85 ns left 0.17 ns early.
The late launch register is a spine register behind three slew buffers,
which the ECO's buffer resizing could not bring forward. The view generator's guard takes an arrival
beyond half the period as a sign of an inverting tree, which a tree of
this length breaks.

The generator's guard now reads its purpose from the edges instead. A
buffered tree keeps a sink's rising and falling arrivals, each counted
from its own clock edge, within tens of picoseconds of each other,
while an inverting tree puts them half a period apart; a negative
arrival still stops it. With that generator ``make check-views``
passes (clk from 2.318 to 4.284 ns at slow, within 0.005 ns of flat
timing at all three corners), and ``make handoff`` wrote the views of
both levels with a passing manifest of 43 files. On an inverting tree,
made by adding ``set_clock_sense -negative`` at the output of the
top's root buffer to a copy of the views' SDC, the generator still
stops:

.. code-block:: text

   Error: clock_tree.tcl, 76 _11631_/CLK: clock arrival -4.166500151711981 ns is negative

The boundary skew stands in ``signoff/pending``.

ECO with paired trims
---------------------

Both figures of the ECO's own plan matched flat timing to a few ps:
``u_merge.peak[292]`` read 0.460 ns early at slow before its trim, and
0.168 ns after a ``sg13g2_dlygate4sd2_1``, against 0.171 ns in flat
timing. The misses came from the trim menu, not from the reading.
Commit d4a7cde gives the plan pairs of the smaller cells in series, and
cuts a chain of slew buffers ahead of a late edge register to its first
buffer. ``top-route-29`` ran the route stage again from the global
route of ``top-route-27`` with that ECO, in 30 min 24 s:

.. code-block:: text

   [INFO FLW-0995] 2 slew buffers removed from chains ahead of late edge registers, 0.132 ns left
   [INFO FLW-0977] sg13g2_buf_8 and sg13g2_buf_8 ahead of the top's tree, 145 edge registers to trim, 0.118 ns left
   [INFO FLW-0991] worst edge register after the trims: u_merge.peak\[267\]$_DFF_P_ (-0.018 ns slow, -0.118 ns fast before any trim)
   [INFO FLW-0973] 193 nets changed by the ECO
   [INFO FLW-0971] after the ECO: setup 0.067 ns, hold 0.019 ns, 0 slew, 0 capacitance items

Seventeen of the 145 trims are pairs. ``top-signoff-17`` judged it with
``--record``: SIGNOFF PASS with 30 checks, setup +0.067 ns, hold
+0.089, +0.049 and +0.019 ns at slow, typical and fast, 213.69 mW and
0.563% drop. Flat timing now passes at typical and fast, and misses at
slow by 12 ps:

.. code-block:: text

   u_part2  to top        110 pairs  skew  -0.084 to   0.162 ns
   worst 0.162 ns, u_part2/pk_peak[44]$_DFFE_PP_/CLK (3.639 ns) to u_merge.peak[204]$_DFF_P_/CLK (3.801 ns)
   CHECK PASS flat_timing func typ_1p20V_25C: setup WNS 2.413 ns (not judged), hold WNS 0.049 ns, boundary skew -0.099 of 0.150 ns
   CHECK PASS flat_timing func fast_1p32V_m40C: setup WNS 3.203 ns (not judged), hold WNS 0.019 ns, boundary skew -0.129 of 0.150 ns
   CHECK FAIL flat_timing: 3 of 9 runs fail

The plan gave ``u_merge.peak[204]`` a ``sg13g2_dlygate4sd2_1`` and a
``sg13g2_buf_2`` for an offset of 0.371 ns at slow and expected
+0.064 ns after them; flat timing reads +0.162 ns, so the pair delays
about 0.1 ns more at slow than the sum of the two single cells that
the plan adds. The pair's own delay was not measured, and the plan's
figures for pairs were not corrected, since no time was left for
another route stage. The other checks of the project pass on this
database as on ``top-route-27``.

.. table:: Flat timing before and after the paired trims

   ==============================  ================  ================
   Figure                          top-route-27      top-route-29
   ==============================  ================  ================
   Worst edge offset, ECO's plan   0.216 ns          0.118 ns
   Boundary skew, slow             -0.212 ns         +0.162 ns
   Boundary skew, typ              -0.152 ns         -0.099 ns
   Boundary skew, fast             -0.157 ns         -0.129 ns
   Flat runs that pass             0 of 9            6 of 9
   Setup at slow, sign-off         +0.069 ns         +0.067 ns
   Hold at fast, sign-off          +0.020 ns         +0.019 ns
   ==============================  ================  ================

Repeat
------

``top-route-28`` rebuilt the top from synthesis in a clean clone of
commit 35561c3, on seven threads, with the partition views of
``part-route-26``. Every database from synthesis to the route stage and
the final DEF and netlist are equal to those of ``top-route-27``
(``6_final.def`` a85746fabd6063d5ea68a197b6353f17). ``top-route-29``
shares those stages up to global route, and its route stage was not
repeated.

Trim check
----------

The delays of the trim cells placed in ``top-route-29`` were read on
its final database without derates, each as the arrival at its output
less that at its input. The cell at a register's clock pin sees the
same small load as in the plan, but the first cell of a pair drives the
wire to the second, wherever legalization put it:

.. table:: Trim cells of ``top-route-29`` at slow

   =====================================================  =====  =========  ==============
   Cells                                                  Count  Plan (ns)  Read (ns)
   =====================================================  =====  =========  ==============
   ``sg13g2_buf_2`` alone                                 100    0.143      0.103 to 0.188
   ``sg13g2_dlygate4sd1_1`` alone                         28     0.215      0.218 to 0.241
   ``sg13g2_buf_2`` twice                                 7      0.286      0.226 to 0.294
   ``sg13g2_dlygate4sd2_1`` and ``sg13g2_buf_2``          6      0.435      0.436 to 0.548
   ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd1_1``  4      0.507      0.516 to 0.540
   =====================================================  =====  =========  ==============

The pair ahead of ``u_merge.peak[204]`` stood 58 um apart, and its
``sg13g2_dlygate4sd2_1`` drove 0.019 pF for 0.407 ns. A plan made
before placement cannot see that wire, so commit 22d2e0e checks the
result instead. After the ECO's route and extraction, each top edge
register later than the plan's worst offset at either corner loses the
trim cell at its clock pin, where that lowers its worst offset by at
least 20 ps and keeps the ECO's setup margin at its data pin and 30 ps
of hold on its launch paths. The changed nets are routed again and
extracted once more.

``top-route-30`` ran the route stage again from the global route of
``top-route-27`` with that ECO, in 37 min 9 s on seven threads. Up to
the check it repeated ``top-route-29`` line for line:

.. code-block:: text

   [INFO FLW-0971] after the ECO: setup 0.067 ns, hold 0.019 ns, 0 slew, 0 capacitance items
   [INFO FLW-0996] u_merge.peak\[167\]$_DFF_P_: clkeco_trim9453 (sg13g2_buf_2) removed, +0.132 ns slow, -0.046 ns fast, 0.097 ns left
   [INFO FLW-0996] u_merge.peak\[185\]$_DFF_P_: clkeco_trim9461 (sg13g2_buf_2) removed, +0.168 ns slow, -0.036 ns fast, 0.088 ns left
   [INFO FLW-0996] u_merge.peak\[204\]$_DFF_P_: clkeco_trim9469 (sg13g2_buf_2) removed, +0.191 ns slow, -0.029 ns fast, 0.085 ns left
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0998] 3 trim cells removed by the trim check
   [INFO FLW-0971] after the trim check: setup 0.068 ns, hold 0.019 ns, 0 slew, 0 capacitance items

``top-signoff-18`` judged it with ``--record``: SIGNOFF PASS with 30
checks. Flat timing passes in all nine runs, and every other check of
the project passes on the same database (``make signoff-checks``):

.. code-block:: text

   top      to u_part0    150 pairs  skew  -0.011 to   0.106 ns
   worst 0.106 ns, u_spine.bc_data[2]$_DFFE_PP_/CLK (3.541 ns) to u_part0/u_time_table/value[2]$_DFF_P_/CLK (3.647 ns)
   CHECK PASS flat_timing: 0 of 9 runs fail

.. table:: The trim check

   ==============================  ================  ================
   Figure                          top-route-29      top-route-30
   ==============================  ================  ================
   Boundary skew, slow             +0.162 ns         +0.106 ns
   Boundary skew, typ              -0.099 ns         -0.099 ns
   Boundary skew, fast             -0.129 ns         -0.129 ns
   Flat runs that pass             6 of 9            9 of 9
   Setup at slow, sign-off         +0.067 ns         +0.068 ns
   Hold at slow, typ, fast         +0.089, +0.049,   +0.102, +0.075,
                                   +0.019 ns         +0.019 ns
   Cells, final                    13,860            13,857
   ==============================  ================  ================

The check removes cells only. A register that its trims left early
beyond the plan would keep its offset, and none did here.
