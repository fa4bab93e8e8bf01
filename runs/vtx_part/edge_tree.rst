.. =====================================================================
.. edge_tree.rst: a clock tree of its own for the boundary registers
.. =====================================================================

Boundary registers on a tree of their own
=========================================

Run
---

Run ``part-route-6`` rebuilt the partition from synthesis on the flow
and RTL of commit 32159bc (8 threads, 16 min to its views), with the
SRAM enables held off in shift and the boundary registers on a tree of
their own. The views' session measures the boundary registers at each
corner without derates and writes the figures beside the Liberty view:

.. code-block:: text

   [INFO FLW-0963] Edge registers at slow: 143, mean 2.119 ns, min 2.108, max 2.132
   [INFO FLW-0963] Edge registers at typ: 143, mean 1.432 ns, min 1.422, max 1.442
   [INFO FLW-0963] Edge registers at fast: 143, mean 1.050 ns, min 1.041, max 1.058

Diagnosis
---------

On the routed partition of ``part-route-5`` the stock tree left the 143
registers that capture ``bc_*``, ``bist_run`` and ``rst_n`` or launch
``pk_*`` and ``bist_*`` spread over 514 ps at the slow corner (1.532 to
2.046 ns after the clock pin), since the tree builder gave them no
common branch and placed two of them 450 um south of the pins, beside
their loads in the bank band. The partition's view stated its latest
register of all (2.451 ns), which lies deep in the partition and meets
no top register. The top balanced its tree to that figure, so its
registers ran 0.4 ns after the partitions' boundary registers, and the
boundary pairs of the flat timing check spread from -1.565 to +1.527 ns
at the slow corner.

Fix
---

``flow/vtx_part/edge_registers.tcl`` finds the boundary registers from
the ports, through logic alone. ``global_place.tcl`` moves any of them
farther than 200 um from the north edge into the north band before the
scan stitch. ``pre_cts.tcl`` hangs them on ``clknet_edge`` behind one
buffer below the ``clk`` pin, so that the tree builder builds them a
tree of their own and balances it against the others. ``post_cts.tcl``
would add delay cells ahead of that buffer if the tree came out early,
and ``views.tcl`` writes their arrival at each corner to
``vtx_part_CORNER.clock``, which the top's tree and its balance check
read in place of the view's latest register.

The table compares the routed partitions of both runs, measured without
derates on each run's own parasitics (``part-route-5`` by a one-off
session on its database, ``part-route-6`` by the views' session).

===========================================  ===============  ===============
Figure                                       part-route-5     part-route-6
===========================================  ===============  ===============
Boundary registers, spread at slow           514 ps           24 ps
Boundary registers, spread at fast           288 ps           17 ps
Boundary registers, mean at slow             1.753 ns         2.119 ns
Boundary registers, mean at fast             0.813 ns         1.050 ns
Other registers, mean at slow                1.846 ns         2.008 ns
Other registers, range at slow               1.537 to 2.451   1.580 to 2.504
Figure the top balances to, slow             2.451 ns         2.119 ns
Hold buffers after the tree                  337              377
===========================================  ===============  ===============

The boundary tree comes out 0.11 ns after the mean of the other
registers at the slow corner and 0.08 ns at the fast corner, within the
specification's 200 ps, so no delay cell was added. The spread of the
partition's other registers is unchanged, since their tree is still the
stock one. The first run of this tree on the new RTL overflowed global
routing by one Metal3 track in one gcell at bank 0's pin row after
``repair_design``; the partition's Metal3 adjustment went from 0.40 to
0.35 for the rebuild, which then routed clean.
