.. =====================================================================
.. topmetal1_crossing.rst: macro crossings on TopMetal1, stopped run
.. =====================================================================

Macro crossings on TopMetal1
============================

Run
---

The first routed database met setup by 0.27 ns in the flow's own
report, but sign-off found 46 slew and 27 capacitance misses at the
slow corner, a clock slew of 415 ps at the typical corner (limit
150 ps) and a gating setup miss of 0.09 ns at bank 3's clock gate.

.. code-block:: text

   FAIL  electrical   10 of 28 items passed
         fail slew/func/slow_1p08V_125C: 46 pins over; worst ANTENNA_1/A 3.583 ns (at most 2.507)
   FAIL  clocks       12 of 15 items passed
         fail slew/func/typ_1p20V_25C: 415.08 ps (at most 150), u_time_table/read_data[45]$_DFF_P_/CLK

Diagnosis
---------

The worst net, from ``_394_`` in the north band to ``offset[8]`` in the
band between banks 0 and 1, spans 400 um but was routed over 1,450 um:
out to the east channel on Metal5, down on Metal4 and back. The clock
net feeding the time table's read registers did the same. The macros
block Metal1 to Metal4, so the only straight path over the stack is
TopMetal1, and the global router used almost none of it (8% of its
tracks). A scratch global route on the clock-tree database showed why:
with any adjustment on TopMetal1 the router deducts the supply stripes
from it as well (32% of its tracks), and then routes every crossing
around the stack. With TopMetal1 left unadjusted the same nets crossed
straight over the macros.

==============================  ============  ==================
Global route figure             Adjusted      TopMetal1 at 0
==============================  ============  ==================
Wirelength                      1,108,958 um  1,000,317 um
TopMetal1 demand                2,476         7,644
Clock guides on Metal4          26,325 um     17,370 um
``_016_`` guide on TopMetal1    0 um          410 um
==============================  ============  ==================

Result
------

The full flow with TopMetal1 unadjusted reached +0.555 ns of setup
slack at global route with only 10 hold buffers, but detailed routing
did not converge. After 30 optimization passes 111 violations remained,
all shorts and spacing on Metal4 and Metal5 against ``VDD`` and ``VSS``
above the time table's pin strip (x 320 to 420 um, y 810 to 1010 um),
where nets from the MBIST controller came down from TopMetal1 through
the Metal5 straps to the macro's pins. The run was stopped.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 96.    (24th pass)
   [INFO DRT-0199]   Number of violations = 266.   (25th pass)
   [INFO DRT-0199]   Number of violations = 111.   (30th pass)

A second attempt blocked Metal4 over every macro, so that no crossing
could drop into the gaps between the SRAMs' own Metal4 supply pins, and
blocked each TopMetal1 supply stripe widened by one wire width, so that
the global router counted the real TopMetal1 tracks. Global routing
gave +0.39 ns of setup slack, but detailed routing fared worse.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4255.   (first pass)
   [INFO DRT-0199]   Number of violations = 699.    (4th pass)

Of the 669 markers after the 5th pass, 480 were spacing and shorts on
TopMetal1 between signal nets, in a 90-um wide column (x 300 to 390 um)
over the time table and bank 0, where the MBIST, lane and register-tree
nets all cross. The wide TopMetal1 wires (1.64 um on a 2.28-um pitch)
could not carry what the global router gave that column. The run was
stopped.

Both attempts were taken out of the flow. The long nets are instead
covered by repair margins and a Metal5 capacitance matched to the
extraction, and the long clock wires by ``repair_clock_nets`` after the
tree, as recorded in ``route_1``.
