.. =====================================================================
.. closing.rst: the closing build and sign-off of both levels
.. =====================================================================

Closing build and sign-off
==========================

1. Runs
-------

Both levels were built with ``make signoff`` from a clean checkout, on
eight threads a level, in a build folder that started empty.

.. table:: Closing runs

   ===============  =======  ==============================================
   Run              Commit   What ran
   ===============  =======  ==============================================
   part-route-8     2592454  partition from synthesis to GDS and views
   top-grt-4        8e21ccf  top, stopped in global routing (GRT-0232)
   top-route-8      d3a9d92  top from synthesis to GDS on part-route-8
   part-signoff-6   d3a9d92  full sign-off run of the partition
   top-signoff-4    10639fa  full sign-off run of the top, ``--record``
   top-signoff-5    10639fa  the same on the top's GDS merged again
   part-release-1   10639fa  ``signoff run --release`` of the partition
   top-release-1    10639fa  ``signoff run --release`` of the top
   ===============  =======  ==============================================

The partition's flow, RTL and constraints are the same at all four
commits, so the checkout's partition was kept when the checkout moved
on. The later commits change the top's flow (d3a9d92), the order of the
two sign-off runs and the pending list (10639fa). The first top of the
checkout stopped in global routing: repair's incremental routes
disabled the tree builder's double-spacing rules on the FIFO gate
trees' root nets one by one and then failed.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_fifo.g_entry\[21\].u_gate.gated_clk
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With those rules taken off in the tree's hook, global routing took
3.5 min with no overflow and repair met setup by 0.072 ns on its
parasitics. Detailed routing took 8 min 17 s to no violation, against
42 min for ``top-route-4``, and antenna repair inserted 78 diodes.

2. Tree
-------

The tree's hook of ``top-route-8`` reported:

.. code-block:: text

   [INFO FLW-0987] non-default rules taken off 118 clock nets
   [INFO RSZ-0048] Inserted 199 buffers in 155 nets.
   [INFO FLW-0986] clock tree: 152 slew buffers, 559 delay cells to even it out
   [INFO FLW-0955] clock delay: 3 cells before the top tree, 0 before the trunk
   [INFO FLW-0956] top registers against partition registers: +0.072 ns slow, -0.099 ns fast

3. Sign-off
-----------

``part-signoff-6`` gives SIGNOFF PASS with 30 checks. ``top-signoff-4``
gives SIGNOFF OPEN with 29 checks passed, and only slack open. A target
run afterwards found the partition's GDS newer than the top's, since
the checkout's first, stopped run had merged the partition again, and
merged the top again; the hand-off's manifest then failed the top's GDS
against the file that ``top-signoff-4`` judged. ``top-signoff-5``
repeated the run on the GDS as it stands, with the same figures and 30
checks passed, the record now compared:

.. code-block:: text

   OPEN  slack        58 of 60 items passed, 95 s
           fail setup/func/slow_1p08V_125C: -0.009544 ns (at least 0), u_merge.peak[171]$_DFF_P_/Q
                to u_merge.stage_bin[20]$_DFF_P_/D; 1 of 4937 endpoints miss
   PASS  clocks       24 of 24 items passed, 151 s
   SIGNOFF OPEN vtx_top (not signed off): 30 passed; open: slack; not applicable: frozen, rebuilt, faults

The table compares the top's sign-off (``top-signoff-5``) with that of
``top-route-4``.

===============================================  ===============  ===============
Figure                                           top-signoff-3    top-signoff-4
===============================================  ===============  ===============
Verdict                                          OPEN, 28 passed  OPEN, 30 passed
Setup, slow                                      -1.52 ns, 82     -0.010 ns, 1
Hold, slow / typ / fast                          -0.201 / -0.033  +0.116 / +0.069
                                                 / -0.038 ns      / +0.036 ns
Clock slew at typical, worst                     344 ps           115 ps
Clock pins over 150 ps at typical                1,003            0
Top registers after the ``clk`` pin, slow        3.61 ns          3.23 ns
Power at the workload                            209.64 mW        210.79 mW
Static drop of the top                           0.551%           0.554%
Standard-cell area                               262,014 um2      282,582 um2
Detailed route                                   42 min           8 min
===============================================  ===============  ===============

4. The project's checks
-----------------------

``make signoff-checks`` ran on the same databases. The table gives the
outcome of each.

=================================  =======  ==================================================
Check                              Result   Figure
=================================  =======  ==================================================
Scan shift, final netlists         pass     2 chains of 796 and 8 chains of 1,086 to 1,088
                                            flops, 27 and 108 SRAM enables held low
MBIST of 20 macros through the TAP pass     20 fail bits clear after 6,084 cycles
Four-state reset                   pass     RTL and netlists
Total drop at 1.25 times           pass     0.80% of 2%
Current density                    pass     52% (partition), 48% (top) of the derated limit
Clock trunks                       pass     10 nets, double width and spacing
Clock balance                      pass     0.108 ns at slow, 0.065 ns at fast, of 0.150
Flat timing, 3 modes x 3 corners   fail     boundary skew -0.268 / -0.301 / -0.299 ns at
                                            slow / typ / fast; hold met in all nine
Strict antenna deck                fail     8 items on one gate of the partition, 201 of 200
DRC marker places                  pass     no marker
Pin order and supply taps          pass     69 north pins in order, 23 west, 5 taps a rail
Utilization and scan targets       pass     64.8% (partition), 64.4% (top); chains within 0.18%
=================================  =======  ==================================================

The flat check's worst boundary pair runs from ``u_part3`` into a top
register clocked 0.27 ns early at slow and 0.30 ns at fast; the other
pairs lie within 0.23 ns at slow and 0.21 ns at fast. The balance
leaves the top 0.07 ns late at slow and 0.10 ns early at fast, since
no cell scales between the corners as the partition's tree does
(``vtx_top/clock_plan``), and the routed top spreads its registers over
0.2 ns, twice the spread on the tree database.

The release bars (``signoff run --release``) give SIGNOFF PASS with 30
checks for the partition and SIGNOFF FAIL for the top, with 30 passed
and slack failed, since no pending row is allowed.

``make handoff`` in the same checkout wrote the views, netlists,
parasitics, resolved constraints, pin table and supply reports of both
levels and their manifest:

.. code-block:: text

   MANIFEST PASS: 39 files of 2 runs at commit 10639fafe03d-dirty, written to build/handoff/MANIFEST

The checkout was dirty only in ``runs/signoff.csv``, as
``top-signoff-4`` had written it. ``make check-mbist-faults`` on the same
netlists gave the failing macro's status word 0x004001 (fail bit 12).

A further top (``top-route-9``, a working tree of commit c7ff78c with
0.05 ns of setup margin at global route) met 0.015 ns at global route
and routed to the same -0.0095 ns on the same path, so the margin does
not reach it.

5. Open
-------

- Setup at the top, one endpoint at -0.010 ns in the merge, with no ECO
  after routing.
- Flat timing's boundary skew, 0.30 ns against 0.150 ns.
- The strict antenna deck's one gate at 201 of 200, ordinary routing
  that the router's antenna repair passes.
