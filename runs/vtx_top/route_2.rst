.. =====================================================================
.. route_2.rst: the top routed to GDS
.. =====================================================================

Top routed to GDS
=================

Runs
----

``top-route-2`` ran the flow of the working tree that became commit
367d301 (the clock tree of ``runs/vtx_top/cts_2.rst``, a site of cell
padding in global and detailed placement) on six threads, from
synthesis to GDS. ``top-route-3`` rebuilt the same from a clean checkout
of commit dd54de8 on a new machine, with ``make vtx_top-final`` after
``make vtx_part-views``, in 1 h 51 min. Both gave the same global-route
wirelength, the same 405 hold buffers in the tree's hook and the same
router violation counts pass by pass, so the routed database of the
committed flow is the one judged in ``runs/vtx_top/signoff_1.rst``.
The figures below are those of ``top-route-3``.

Global and detailed routing
---------------------------

Global routing ended with no overflow and 1,660,024 um of wire. Antenna
repair at global route inserted 14 diodes, and 518 diodes went on the 520
partition nets ahead of detailed routing. The router's violations pass
by pass were:

.. code-block:: text

   13241 2493 2417 247 80 24 13 13 2 (x22) 1 1 0
   antenna repair, 40 diodes:  790 45 25 2 2 0
   antenna repair, 1 diode:    10 0

Detailed routing took 1 h 47 min on six threads. Pass 5 alone took 39
minutes on a single worker (39 min of processor time in 39 min), in the
middle of the strip; the other passes took 2 to 4 minutes each. A
second copy of the route step started from the same global route with
another ``OR_SEED`` gave the same counts through pass 4 and was stopped,
since the stalled pass ended first.

Layout
------

The final database holds the top's cells at 58.8% of the strip's
placeable area (``make vtx_top-check-final``, target at most 70%), with
the eight chains of 1,087 to 1,090 flops (0.28%). The GDS has the four
partitions merged. The picture of ``top-route-2``, drawn from it at one
level of hierarchy with the partitions as outlines under the top's
TopMetal2 straps, is no longer in the repository.
``runs/pictures/vtx_top_routed.png`` now shows a later run, as the
README says.

Timing in the flow
------------------

The flow's final report, at the slow corner with the flow's SDC, gives a
worst setup slack of -2.12 ns, 91 setup and 57 hold endpoints missed,
and 124 pins over the slew limit. Global-route repair is skipped in this
flow (``SKIP_INCREMENTAL_REPAIR``), so nothing repaired the routed
wires. The worst paths are the enables of the FIFO entries' clock gates:
a single ``sg13g2_nor3_1`` drives each enable over a wire of about
0.16 pF to its gate, with a 3.0-ns edge. ``runs/vtx_top/signoff_1.rst``
sorts the misses of the sign-off run by class.

Not checked
-----------

Timing of the routed top was judged by the flow's report, the sign-off
run and the project's own scripts only; no repair or ECO has run on the
routed database yet.
