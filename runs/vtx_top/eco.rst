.. =====================================================================
.. eco.rst: repair of the routed top by resizing in place
.. =====================================================================

Repair of the routed top
========================

1. Cause
--------

The closing build's routed top (``top-route-8``) missed setup at the
slow corner by 0.010 ns on one endpoint, a 28-gate compare path in the
merge whose capture register sits on a heavily loaded leaf.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.009544 ns (at least 0), u_merge.peak[171]$_DFF_P_/Q
        to u_merge.stage_bin[20]$_DFF_P_/D; 1 of 4937 endpoints miss

Repair at global route had met it by 0.072 ns on its own parasitics,
and a run with 0.05 ns more margin there (``top-route-9``) routed to
the same figure. The in-session ECO of earlier runs also buffered and
repaired hold, and its routes of 314 and 449 changed nets did not
converge (``vtx_top/route_4``, ``vtx_top/clock_plan``).

2. Fix
------

The ECO in the router's session now reads its own extraction at each
corner's capacitance, as the sign-off extracts it, and resizes cells
and swaps inputs only. Every other cell is locked while the resized
ones are legalised, and only the nets whose pins changed are routed
again. Hold is repaired only if it misses. ``VTX_TOP_ECO`` is on by
default.

3. Result
---------

``top-eco-1`` repeated the route stage of ``top-route-8`` on its
global-route database in a working tree of commit fd4b838. Detailed
routing reached no violation as before, and the ECO read the routed
wires exactly as the sign-off had:

.. code-block:: text

   [INFO FLW-0971] before the ECO: setup -0.010 ns, hold 0.036 ns, 0 slew, 0 capacitance items
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0973] 2 nets changed by the ECO
   [INFO FLW-0971] after the ECO: setup 0.054 ns, hold 0.036 ns, 0 slew, 0 capacitance items

The resized cell kept its place (no displacement), its two nets routed
to no violation in two rounds, and the ECO took 95 s. The sign-off's
slack check on that database (``signoff run --only slack``) then read
the same figures:

.. code-block:: text

   figures: period_ns=8.333 setup_slack_ns=0.054317 hold_slack_ns=0.036136

The table compares the two routed tops.

======================================  ===============  ===============
Figure                                  top-route-8      top-eco-1
======================================  ===============  ===============
Setup, slow, sign-off                   -0.010 ns        +0.054 ns
Hold, fast, sign-off                    +0.036 ns        +0.036 ns
Endpoints missing setup                 1                0
Cells changed after routing             0                1 resized
Nets routed again                       0                2
======================================  ===============  ===============

Only the slack check ran on ``top-eco-1``.

4. Patch shapes lost to the extractor
-------------------------------------

The first clean build of commit 2ece627 (``part-route-9`` and
``top-route-10``) repeated both levels exactly, the ECO included, and
its partition passed sign-off (``part-signoff-7``). The top's full
sign-off run passed slack and every other check it had reached, but
failed routing on minimum-area markers all over the top, on nets the
ECO had not touched:

.. code-block:: text

   FAIL  routing      5 of 8 items passed, 349 s
           fail rules/Min_Area/Metal2: 6944 in .../routing/violations.txt: _00000_ at 337.440 1233.540 um, ...
           fail rules/Min_Area/Metal3: 2079 in .../routing/violations.txt: ...
           fail rules/Min_Area/Metal4: 963 in .../routing/violations.txt: ...

The routed database before the ECO holds 20,599 patch shapes (``RECT``
in its DEF). Reading the same database and running the extractor on it
alone left 100: the extractor orders every wire it reads and rewrites
it without the router's patches, and the ECO had extracted the live
database in the router's session. The run was stopped there. This also
accounts for the thousands of violations that the earlier forms of the
ECO started their routes from.

The ECO now saves a copy of the database and extracts it in a session
of its own, and reads back only the parasitics. ``top-eco-2`` repeated
the route stage of ``top-route-8`` with it in a working tree of commit
7f9446b: the same cell was resized, the ECO's figures were those of
``top-eco-1``, the final DEF holds 20,600 patch shapes, and the
sign-off's routing, antenna and slack checks passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 15 s
   PASS  routing      6 of 6 items passed, 89 s
   figures: wire_length_um=1.4198e+06 period_ns=8.333 setup_slack_ns=0.054317 hold_slack_ns=0.036136

The release build (``release_1``) followed at commit f7c9a6b, which also
stops later steps from merging a GDS again.
