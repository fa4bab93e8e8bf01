.. =====================================================================
.. views_1.rst: clk insertion delay of the top's timing views
.. =====================================================================

Clock insertion delay of the top's views
========================================

1. Cause
--------

The top's timing views of release 1.1 state a ``clk``
``max_clock_tree_path`` of 0.661, 0.428 and 0.299 ns at slow, typical
and fast, the arrival at the partitions' ``clk`` pins. The model writer
reads each partition as its Liberty view and does not follow the clock
into it. In the same sessions ``report_clock_latency`` put the top's
latest register at 2.98 ns (rise, with derates) at slow, so the model
also leaves out the top's own registers. Why it does so was not found.

2. Fix
------

The model is now written as an intermediate file, and a second step
times the two sign-off netlists flat on their joined parasitics, under
the views' clocks without derates. It sets the ``clk`` pin's min and
max clock tree paths, rise and fall, to the earliest and latest clock
pin with a timing check, and names itself in the view's header. Every
other line of the views is unchanged against release 1.1.

As a cross-check, the model writer was run once by hand on the flat
slow session. It wrote ``min_clock_tree_path`` 1.51528 / 1.54206 ns and
``max_clock_tree_path`` 3.22502 / 3.23736 ns (rise / fall), the same
figures as the step, which confirms that the model writer takes every
sink, SRAMs included, and no derates once it sees the partitions'
netlists. That session is not part of the flow.

3. Results
----------

The figures before and after are listed below, on the release 1.1
databases.

=======  ============================  ============================
Corner   Release 1.1 view, min to max  Flat step, min to max (rise)
=======  ============================  ============================
Slow     0.636 to 0.661 ns             1.515 to 3.225 ns
Typical  0.407 to 0.428 ns             0.973 to 2.123 ns
Fast     0.281 to 0.299 ns             0.674 to 1.488 ns
=======  ============================  ============================

``make check-views`` on the new views:

.. code-block:: text

   CHECK PASS clock_views slow: clk min 1.515/1.542 ns, max 3.225/3.237 ns (rise/fall), within 0.005 ns of flat
   CHECK PASS clock_views typ: clk min 0.973/1.005 ns, max 2.123/2.150 ns (rise/fall), within 0.005 ns of flat
   CHECK PASS clock_views fast: clk min 0.674/0.694 ns, max 1.488/1.506 ns (rise/fall), within 0.005 ns of flat

The largest difference was 0.00001 ns (fast, min rise). On the release
1.1 slow view itself the check fails:

.. code-block:: text

   CHECK FAIL clock_views slow: min_clock_tree_path rise 0.636 ns, flat 1.515 ns, 0.879 ns apart; ...
   max_clock_tree_path rise 0.661 ns, flat 3.225 ns, 2.564 ns apart; ...

``make check-views-faults`` saw the expected failure on a slow view
carrying the release 1.1 figures, on one without its
``max_clock_tree_path`` and on a missing view. With a missing top
netlist the check failed for want of a latency line.

4. Open
-------

The check and the step use the same timer on the same netlists and
parasitics, by two different queries (``report_clock_latency`` and the
arrival at each clock pin), so the check finds a stale or hand-edited
view but no error of the timer. The model's arcs come from the flow's
final database and the ``clk`` figures from the sign-off runs. Make
rebuilds the views when either is newer, but nothing compares the two
databases with each other. ``make handoff`` was run here only in part
(``vtx_top-handoff-views``, ``handoff-views`` and the manifest, which
passed). The check and its faults need the routed build, so neither
runs in CI.
