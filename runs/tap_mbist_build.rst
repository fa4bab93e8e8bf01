.. =====================================================================
.. tap_mbist_build.rst: layout of both levels with the TAP and MBIST mends
.. =====================================================================

Layout with the TAP and MBIST mends
===================================

1. Runs
-------

The RTL mends of commit 1f54324 (``runs/function/tap_mbist_mends.rst``)
change only the top's RTL, so both levels were laid out again by
``make signoff`` from an empty build folder, on eight threads a level.
The machine took about twice as long as that of release 1.2 for the
same partition (34 minutes against 15). The runs are listed below.

.. table:: Runs of this layout

   ===============  ===========================================================  ========================
   Run              What ran                                                     Result
   ===============  ===========================================================  ========================
   part-route-26    partition from synthesis to GDS and views (commit ca65d99,   34 min
                    whose partition sources equal those of main)
   part-signoff-18  full sign-off run of the partition (commit 6d9f809)          SIGNOFF PASS, 30 checks
   top-route-24     top from synthesis (commit 6d9f809)                          stopped at global route
   part-signoff-19  full sign-off run of the partition, repeated by the          SIGNOFF PASS, 30 checks
                    ``make signoff`` of commit e3805d7
   top-route-25     top from the tree of ``top-route-24`` on the flow of         stopped at global route
                    commit e3805d7
   top-route-26     top from its placement, with capture trims at the tree       stopped in detailed route
                    (commit c8aef9a)
   ===============  ===========================================================  ========================

2. Partition
------------

The partition's sources did not change, and its layout repeated that of
release 1.2. Both sign-off runs printed the figures of
``part-signoff-17``, and the record check, which compares them with
``runs/signoff.csv``, passed:

.. code-block:: text

   figures: ... synth_cells=10856 ... cell_area_um2=2.5536e+05 wire_length_um=8.5597e+05
            power_mw=50.911 period_ns=8.333 setup_slack_ns=0.073223 hold_slack_ns=0.089701
   SIGNOFF PASS vtx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its bench items now include the cases ``tap_update`` and
``mbist_clear``, and the gate-level runs on its final netlist passed
(20 of 20).

3. Top
------

``top-route-24`` stopped at global route, where the flow's incremental
route sent nets out of the strip and did not converge
(``runs/vtx_top/grt_2.rst``). ``top-route-25`` restarted from the same
tree with the repairs of the hook ``flow/vtx_top/post_global_route.tcl``.
The timing repair at global route ended as follows:

.. code-block:: text

   [INFO RSZ-0094] Found 51 endpoints with setup violations.
       final |  8 |  72 |  52 |  0 |  43 | +0.0% | -0.017 | -0.0 | -0.0 |  1 | u_merge.stage_bin\[10\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 197 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 230 hold buffers.

The first two full global routes ended with no overflow, each after
the router had dropped the wide rule of four clock trunk nets
(GRT-0273). The third, after the timing repair's 282 new buffers,
dropped the rule of eight and still did not converge, and the run was
stopped after 43 minutes in it, with the overflow growing
(``runs/vtx_top/grt_2.rst``). The cause found is the clock trim,
which left the merge's capture registers up to 0.88 ns ahead of their
launch registers, so that the repair at global route spent its buffers
on the merge's compare in the fullest part of the strip.

``top-route-26`` trims those capture registers at the tree (commit
c8aef9a). Its repair at global route met setup (+0.015 ns) with 10
buffers and 70 hold buffers, and its last global route ended with no
overflow. But the global route then held 44 nets whose guides reach
more than 300 um beyond their pins, up to 1.93 mm, and the worst setup
slack at the end of the stage was -11.27 ns on ``u_merge.stage_sum[16]``.
Its detailed route on that database left 15,503 violations after the
first pass, 3,168 after the second and 3,106 after the third, 30
minutes in, where release 1.2's top had routed clean in 17 minutes on
a faster machine, and it was stopped there. The top of main is therefore not signed off.

4. Not run
----------

The top's detailed route, ECO, finish and sign-off run were not
reached. Nor were the project's checks that read the final top: scan
shift and MBIST on the final netlists, the four-state reset on the
netlist, flat timing of both levels, the drop and current density of
both levels, the clock balance and views, the antenna and DRC place
checks, and the hand-off. The RTL checks ran: the bench (16 of 16
items), coverage (99.0% of lines, 98.1% of branches) and mutants (29 of
30, 18 of 20 in control logic, the three survivors of
``runs/function/mutants_2.rst``) in a CI run of commit e3541a6, and the
six-lane run.
