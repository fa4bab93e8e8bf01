.. =====================================================================
.. route_1.rst: the top on the routed partition's views
.. =====================================================================

Top on the routed partition
===========================

Run
---

The top was built from synthesis to detailed routing on the views that
the partition's own views script writes from its routed database
(``max_clock_tree_path`` of ``clk``: 2.451 ns slow, 1.234 ns fast).
Views written with that script into the top's build folder, before the
partition's own folder had them, were compared byte by byte with the
partition's later ones and are the same files.

Clock balance
-------------

Steered by the slow corner alone, the tree came out 0.18 ns early at the
fast corner, since the routed partition's tree scales by 2.0 between the
corners and the top's delay cells by 2.2 to 2.4. Steering by the mean of
both errors gave this, in the flow's own two-corner session:

.. code-block:: text

   [INFO FLW-0955] clock delay: 5 cells before the top tree, 0 before the trunk
   [INFO FLW-0956] top registers against partition registers: +0.108 ns slow, -0.155 ns fast

``make vtx_top-balance VTX_BALANCE_STAGE=cts``, one corner a session on
the tree's database, reads the pins about 0.1 ns earlier than the flow
session does, and fails at the slow corner:

===========  ========  ========  =========  =========  =========
Corner       Top mean  Pins      Partition  Top - part  Verdict
===========  ========  ========  =========  =========  =========
slow         3.507     0.843     3.294      +0.213      FAIL
fast         1.636 *   0.402     1.636      -0.041      PASS
===========  ========  ========  =========  =========  =========

(*) the fast top mean is the partition figure less the difference. The
top's own registers spread from 3.329 to 3.934 ns at the slow corner.
The cause of the 0.1-ns difference between the two sessions was not
found. A nanosecond-wide window of 150 ps at both corners needs delay
that scales like the partition's wires, which delay cells do not.

Routing
-------

Global routing ended with no overflow (1,644,350 um, 50 s). Antenna
repair at global route added 21 diodes, and 518 diodes went on the 520
partition nets at the start of detailed routing. Detailed routing
converged slowly on shorts in Metal2 and Metal3 in the strip:

==========  ==========
Pass        Violations
==========  ==========
1           3,412
2           3,348
3           624
5           163
6           82
7           78, no progress for 8 min
==========  ==========

The run was stopped in pass 7 at the time limit. The last database is
the global route, ``5_1_grt.odb``.

Not checked
-----------

No routed database, GDS or sign-off run came out of this run. Setup and
hold were judged only in the tree's hook (flow SDC, worst -0.12 ns at
the slow corner after 311 hold buffers), not in the sign-off modes on
extracted parasitics.
