.. =====================================================================
.. signoff_1.rst: full sign-off run of the partition
.. =====================================================================

Partition sign-off
==================

Run
---

The routed partition of run ``part-route-4`` (commit 2210f79, RTL of
commit 0c24076) was judged by the full sign-off run with ``--record``,
which wrote the partition's row of ``runs/signoff.csv``. Every check
passed. The check lines as printed are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  placement    3 of 3 items passed, 5 s
   PASS  structure    7 of 7 items passed, 8 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 22 s
   PASS  bench        13 of 13 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 45 s
   PASS  crossings    4 of 4 items passed, 58 s
   PASS  macros       11 of 11 items passed, 89 s
   PASS  parasitics   3 of 3 items passed, 99 s
   PASS  corners      15 of 15 items passed, 108 s
   PASS  slack        45 of 45 items passed, 108 s
   PASS  electrical   28 of 28 items passed, 109 s
   PASS  exceptions   3 of 3 items passed, 125 s
   PASS  clocks       15 of 15 items passed, 126 s
   PASS  constrained  26 of 26 items passed, 127 s
   PASS  sdc          29 of 29 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  routing      6 of 6 items passed, 149 s
   PASS  power        3 of 3 items passed, 150 s
   PASS  rtl          6 of 6 items passed, 158 s
   PASS  ir           2 of 2 items passed, 166 s
   PASS  gatesim      20 of 20 items passed, 207 s
   PASS  lvs          11 of 11 items passed, 208 s
   PASS  mutants      2 of 2 items passed, 337 s
   PASS  drc          3 of 3 items passed, 379 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vtx_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures
-------

The main figures of the run are listed below.

========================  ==============
Figure                    Value
========================  ==============
Setup slack, slow         +0.463 ns
Hold slack, fast          +0.069 ns
Synthesized cells         10,797
Cell area                 244,750 um2
Power at the workload     50.07 mW
Static drop               0.103%
Router violations         0
========================  ==============

Rebuild
-------

Run ``part-signoff-2`` rebuilt the partition from a clean checkout of
commit dd54de8 on a new machine (``make vtx_part-views``, 8 threads, 16
minutes to GDS and views) and ran the full sign-off again with
``--record`` at ``-j 4`` (9 min 43 s). It gave SIGNOFF PASS with the
same 28 checks passed and the same figures as the table above; the
record check rewrote the 17 figures of ``runs/signoff.csv`` unchanged.
The partition's final check then ran the flow's finish step again, which
wrote the partition GDS anew (same layout, new file), and the top's
levels check found no partition run that had judged that file. Run
``part-signoff-3`` judged the new file at ``-j 4`` (8 min 59 s): SIGNOFF
PASS with 29 checks, the record check among them. The final check now
needs only the database, so it no longer rewrites the GDS.

Not covered
-----------

The run judges the partition alone, with ideal supplies at its TopMetal1
pins. Its drop adds to the top's, and its boundary timing against the
top's registers is judged only by the project's flat timing check, which
needs the routed top.
