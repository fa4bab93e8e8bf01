.. =====================================================================
.. route_4.rst: top clock plan, repairs and ECO after the first pass
.. =====================================================================

Top clock plan, repairs and ECO
===============================

Runs
----

The top was rebuilt three times on the partition of ``part-route-6``
(``runs/vtx_part/edge_tree.rst``), each on six threads:

=============  ========  ==============================================
Run            Commit    Flow
=============  ========  ==============================================
top-route-4    32159bc   Tree balanced to the boundary registers, trunk
                         rule to the pins, clock fanout split, repair on
                         global-route parasitics, new scan stitch
top-route-5    658d562   As ``top-route-4`` with the FIFO in tiles
top-route-6    9f06181   As ``top-route-4`` with the ECO in the router's
                         session
=============  ========  ==============================================

``top-route-6`` reran detailed routing from the global route of
``top-route-4``, whose stages up to global routing are unchanged by the
later commits. ``top-signoff-2`` is the full sign-off run on the routed
database of ``top-route-4``.

Clock plan
----------

The top's tree is now balanced to the partitions' boundary registers
(2.119 ns at slow, 1.050 ns at fast after the pin), not to the view's
latest register (2.451 ns). The tree's hook reports:

.. code-block:: text

   [INFO FLW-0955] clock delay: 0 cells before the top tree, 0 before the trunk
   [INFO FLW-0956] top registers against partition registers: +0.076 ns slow, -0.144 ns fast
   [INFO FLW-0959] clknet_0_tck: 16 loads split over 2 buffers

The delay chain ahead of the top's tree (one ``dlygate4sd3`` of 0.84 ns
in ``top-route-3``) is gone, and the top's registers sit 3.21 ns after
the ``clk`` pin at slow against 4.3 ns. The trunk's last stubs carry the
double-width, double-spacing rule now; global routing disables the rule
on them for congestion (GRT-0273), and the routed stubs pass the
project's trunk check. The tck root drives two buffers of eight loads
each.

The ``rst_n`` bound of 4 ns had counted the reference pin's arrival,
the top's whole insertion delay, into the wire from the pin, since
``-ignore_clock_latency`` leaves a reference pin in. The port now takes
its input delay against the clock alone, so the bound covers the wire.

Repair on global-route parasitics
---------------------------------

With the tree balanced, repair on global-route parasitics converged in
one pass, where it had diverged before (``vtx_top/route_2``):

.. code-block:: text

   [INFO RSZ-0034] Found 69 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 38 nets.
   [INFO RSZ-0094] Found 117 endpoints with setup violations.
       final |       0 |      46 |       70 |      0 |    40 |    +0.0% |    0.001 | ...
   [INFO RSZ-0032] Inserted 15 hold buffers.

Detailed routing then took 42 min 31 s with no violation, against
1 h 47 min in ``top-route-3``.

FIFO in tiles
-------------

``top-route-5`` placed the FIFO entry by entry (``vtx_top/fifo_place``).
It met every clock figure on the tree database, but routed badly:
global routing needed nine rounds of extra iterations, detailed routing
took 1 h 17 min, and the extracted top missed setup by 3.678 ns and
hold by 2.622 ns. The worst paths end at the merge, whose clock gate
hangs on a leaf net that the router had detoured around the tiles:

.. code-block:: text

     2    0.936    0.115    0.235    0.612 ^ clkbuf_leaf_5_clk/X (sg13g2_buf_4)
     1    0.005    0.067    1.863    2.476 ^ u_merge.u_gate.u_cell/GCLK (sg13g2_slgcp_1)

The leaf buffer and the gate stand 600 um apart, but the routed net
carries 0.94 pF. The tiles stay in the flow behind ``VTX_FIFO_TILES``,
off by default, and the entries' clock slew stays open.

Sign-off of top-route-4
-----------------------

``top-signoff-2`` gives SIGNOFF FAIL with 26 checks passed, and
``top-signoff-3``, the same run with the stale pending rows removed and
``--record``, gives SIGNOFF OPEN with 28 passed. Structure,
equivalence, the RTL comparison, DRC (668 s, the partitions as signed
off blocks), LVS, antennas, power and drop pass. The pending rows for
slew, fanout, recovery and the decoder's register names had nothing
left under them. What remains:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.52 ns (at least 0), u_decoder.word_data[23]$_DFF_P_/Q
        to u_fifo.g_entry[33].u_gate.u_cell/GATE; 82 of 4938 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.20088 ns (at least 0), u_part2/pk_peak[18] to
        u_merge.peak[178]$_DFF_P_/D; 61 of 4932 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.038149 ns (at least 0), u_spine.stage_data[1]$_DFF_P_/Q
        to u_fifo.g_entry[35].entry[1]$_DFF_P_/SCD; 9 of 4932 endpoints miss
   fail slew/func/typ_1p20V_25C: 343.94 ps (at most 150), u_fifo.g_entry[21].entry[13]$_DFF_P_/CLK;
        1003 of 2412 pins over

The FIFO's clock-gate enables lose their margin after routing, since
global routing estimated their long nets short. The ECO of
``top-route-6`` repairs them on the routed wires.

ECO in the router's session
---------------------------

A first ECO ran as a stage of its own, in a fresh session that read the
routed database back. Its route could not close: the router read its
own patches at ports and partition pins as diagonal wires and stopped
(DRT-1010), and with those nets ripped up it started from 184,152
violations and stood at 178,908 after three rounds, on the database of
``top-route-3`` and again on that of ``top-route-4``. The ECO therefore
runs inside the route stage, after antenna repair, where its repairs
route as the antenna diodes do, and it saves the routed database before
it as ``5_2_route_pre_eco.odb``.

``top-route-6`` repeated the detailed route of ``top-route-4`` exactly
(1,635 s, no violation after antenna repair), and its ECO then read the
routed wires through the extractor with the flow's SDC:

.. code-block:: text

   [INFO FLW-0971] before the ECO: setup -0.942 ns, hold -0.059 ns, 6 slew, 0 capacitance, 5 fanout items
   [INFO RSZ-0038] Inserted 12 buffers in 13 nets.
       final |       0 |      42 |        0 |      0 |    16 |    +0.0% |    0.034 | ...
   [INFO RSZ-0032] Inserted 39 hold buffers.
   [INFO FLW-0973] 314 nets changed by the ECO

The router's repair of those 314 nets went from 2,692 violations to 41
in eight rounds and to 21 after ten, spending about 20 minutes on each
round after the eighth on a single worker. The run was stopped in its
eleventh round at 21 violations, so no routed database with the ECO
exists, and the figures
of this record and of the README are those of ``top-route-4`` and
``top-signoff-2``. The next run should give the ECO's route more rounds
or fewer changed nets, and set the top's clock balance on global-route
parasitics first, which removes most of the hold repair.

The table sets the first routed top against this pass.

======================================  ===============  ===============
Figure                                  top-route-3      top-route-4
======================================  ===============  ===============
Setup, sign-off, slow                   -2.830 ns        -1.52 ns
Hold, sign-off, slow / typ / fast       -0.513 / -0.197  -0.201 / -0.033
                                        / -0.025 ns      / -0.038 ns
Recovery of ``rst_n``                   -0.756 ns        met
Slew and fanout items                   30 and 1         0 and 0
Clock pins over 150 ps at typ           869              1,003
Top registers after the ``clk`` pin     4.3 ns           3.61 ns (mean)
Clock balance, slow / fast              +0.400 / +0.060  +0.408 / +0.017
Flat boundary skew, slow                -1.565 ns        0.696 ns
Detailed route                          1 h 47 min       42 min
Sign-off checks passed                  21               28
======================================  ===============  ===============
