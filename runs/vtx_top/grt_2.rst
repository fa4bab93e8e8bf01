.. =====================================================================
.. grt_2.rst: repair at global route with full routes
.. =====================================================================

Top global route after repair
=============================

Run that stopped
----------------

``top-route-24`` built the top from the RTL with the TAP and MBIST
mends (commit 6d9f809) on the flow of release 1.2. Its first global
route ended with no overflow after the router had dropped the wide rule
of four trunk nets, as in every earlier build. The flow then repaired
slew on the global-route parasitics, legalized, and routed the changed
nets incrementally. Timing repair started from a far worse slack than
the first route had given, and could not recover it:

.. code-block:: text

   0* |  0 |  0 |  0 | 0 |  0 | +0.0% | -7.420 | -260.3 | -176.3 | 82 | u_merge.stage_bin\[10\]$_DFF_P_/D
   final |  5 | 91 | 47 | 0 | 37 | +0.0% | -3.353 | -87.3 | -62.9 | 21 | u_merge.stage_bin\[10\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 409 hold buffers.

The incremental route after the timing repair then ran for 85 minutes,
dropping the wide rule of five more trunk nets (``clknet_trunk_root``
among them) without reaching an end, and the run was stopped.

Cause
-----

The same steps were repeated in a session of their own on the tree's
database. After the first global route the worst setup slack was
-1.26 ns on the merge's compare, ``u_merge.peak[91]`` to
``u_merge.stage_bin[10]``. After the slew repair and its incremental
route it was -8.33 ns, because one net of that path now carried 0.842 pF:

.. code-block:: text

   Fanout   Cap    Slew   Delay   Time
        1  0.842  7.883   5.037  13.953 v _05954_/Y (sg13g2_nand2_1)

That net, ``_00614_``, joins two cells 150 um apart in the strip, at
(1459.7, 1186.9) and (1607.5, 1236.1) um. Its route guides spanned x =
936 to 1,879 um and y = 36 to 1,263 um, so the incremental route had
taken it down a channel between partitions to the south margin and
back. The incremental route does not move the nets already routed, and
the strip had no free track left for it between the two cells. Timing
repair then worked on detours of this kind, and its 456 new buffers
overflowed the strip again.

Full routes after each repair
-----------------------------

``flow/vtx_top/post_global_route.tcl`` runs both repairs in the
global-route hook, and each is followed by a full global route, which
may rip up and reroute every net, as the first one does. The flow's own
incremental repair is off (``SKIP_INCREMENTAL_REPAIR`` = 1). Antennas
are repaired at the end of the hook, after the last route, since the
flow's own antenna step runs before the hook. The first form of the
hook stopped on ``[ERROR EST-0104] inconsistent parasitics state`` at
its first repair, after the flow's antenna step had inserted a jumper,
and the hook now repeats that repair after a fresh global route if it
stops.

In ``top-route-25`` the hook's first full route after the slew repair
(115 buffers, 64 resized) ended with no overflow, from 50 tracks after
five passes. The timing repair on it then ended as below, far nearer
than before:

.. code-block:: text

   [INFO RSZ-0094] Found 51 endpoints with setup violations.
       final |  8 |  72 |  52 |  0 |  43 | +0.0% | -0.017 | -0.0 | -0.0 |  1 | u_merge.stage_bin\[10\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 230 hold buffers.

The full route after it did not converge. Its overflow stood at 1,580
tracks after five passes and 1,196 after twenty, nearly all in the strip
and at the edge of ``u_part1`` between x = 1,250 and 1,750 um, where the
merge and the FIFO lie. The router then dropped the wide rule of eight
trunk nets in turn, and after 25 passes of the next round the overflow
had grown to 27,917 tracks in 20,000 cells, most of them over the
partitions, where the horizontal capacity is zero. The run was stopped
after 43 minutes in that route. The layout of main therefore ends at
the tree (``4_cts.odb``), and neither form of the repair at global route
converges on it.

Cause of the setup repair
-------------------------

Nearly all of the setup repair is on the merge's compare, and the cause
is the clock, not the logic. On the tree's database the launch register
``u_merge.peak[90]`` takes the clock through two of the clock trim's
delay cells (``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``,
0.93 ns at slow), and the capture register ``u_merge.stage_bin[10]``
through none, so the capture clock is 0.88 ns early on placement
parasitics, and 0.97 ns on the first global route, against 0.37 to
0.55 ns in earlier builds (``runs/vtx_top/boundary_skew.rst``). The clock trim moved the registers of the top from 2.130 to
3.187 ns at slow to 2.389 to 3.114 ns (10% to 90% from 2.937 to
3.035 ns), and 36 stage registers of the merge stayed from 2.466 ns up.
The trim places delay only ahead of a whole buffer, so a register left
early on a leaf with late neighbours stays early, and the routed top's
ECO trims such capture registers one by one. Trimming them at the tree
instead would remove most of this repair and its buffers from the
strip.

Capture trims at the tree
-------------------------

Commit c8aef9a runs the ECO's capture trims in the tree's hook as well,
ahead of the repair there, with a setup margin of 0.8 ns, the amount by
which global route read the compare's data path slower than placement.
``top-route-26`` rebuilt the top from its placement with them:

.. table:: Repairs with and without capture trims at the tree

   ===============================================  ==============  ==============
   Figure                                           top-route-25    top-route-26
   ===============================================  ==============  ==============
   Capture registers trimmed at the tree            0               73
   Tree repair, setup at its end, buffers           +0.090 ns, 59   +0.151 ns, 24
   Setup endpoints at global route before repair    51              21
   Global route repair, setup at its end            -0.017 ns       +0.015 ns
   Buffers for setup, hold at global route          52, 230         10, 70
   Overflow of the last route, after five passes    1,580           62
   Last route                                       did not end     no overflow
   ===============================================  ==============  ==============

The last route ended with no overflow, after dropping the wide rule of
five trunk nets, and the antenna repair after it found 62 violations and
left none. Yet the worst setup slack at the end of the stage was
-11.27 ns, on ``u_merge.stage_sum[16]``, with an arrival of 22.0 ns. A
scan of the routed guides found 44 nets whose guides reach more than
300 um beyond their pins' bounding box, up to 1.93 mm
(``pk_peak[151]``, pins 252 um apart, guides over 2,182 um), clock nets
of the merge and the FIFO among them. The first global route of the
same tree (``top-route-25``) already had 19 such nets, up to 1.25 mm,
so the router settles the strip's overflow by sending nets round
through the channels. The antenna repair placed 12 diodes, and none of
the six worst detoured nets that were looked up carries one, so the
detours come from the route itself. The detailed route that followed
converged slowly (15,503, 3,168 and 3,106 violations after its first
three passes) and was stopped. Room for the strip's horizontal wires,
and a check of the detours after each route, are the next steps.
