.. =====================================================================
.. clock_plan.rst: the top's tree on parasitics fitted to sign-off
.. =====================================================================

Top clock tree on fitted parasitics
===================================

1. Cause
--------

The routed top of ``top-route-4`` placed its registers 0.4 ns later
than the partitions' boundary registers at the slow corner, although
its tree had been balanced to within 0.08 ns. The register arrivals of
the same design, read four ways at the slow corner, show where the
figure moved.

.. table:: Mean clock arrival of the top's registers, top-route-4, slow corner

   ==============================================  ==========  ============
   Parasitics                                      Top (ns)    Partition
                                                               pins (ns)
   ==============================================  ==========  ============
   Tree database, platform estimate from placement 3.20        1.015
   Global route database, platform estimate        3.14        1.032
   Routed, flow extraction (nominal)               3.55        1.081
   Routed, sign-off extraction (slow)              3.75        1.142
   ==============================================  ==========  ============

Two faults add up. The sign-off extraction takes the slow corner at
1.12 times the nominal capacitance and the fast corner at 0.88 times,
while the flow extracted the nominal figure for every corner, and the
partition's views did the same. The platform's layer figures, used for
every estimate, are far from the extraction: a least-squares fit of
the routed top's nets against its sign-off extraction at typical
(``flow/common/rc_fit.py`` on 4,450 nets of 20 um or more) gave the
following figures per um.

.. table:: Fitted parasitics against the platform's

   ========  ===============  =============  ===============  =============
   Layer     Fitted R (ohm)   Fitted C (fF)  Platform R       Platform C
   ========  ===============  =============  ===============  =============
   Metal2    0.44             0.100          2.54             0.169
   Metal3    0.44             0.207          1.54             0.183
   Metal4    0.44             0.144          0.63             0.166
   Metal5    0.44             0.220          0.68             0.086
   ========  ===============  =============  ===============  =============

Against the placement estimate, the same extraction held 0.72 times
the resistance and 1.32 times the capacitance on clock nets, and 0.94
and 1.26 times on signal nets (route detours included).

The tree itself spread the top's registers widely. With sg13g2_buf_4
every 200 um, the registers of ``top-route-4`` ranged over 0.94 ns at
the slow corner (10% to 90% over 0.35 ns), inside each gated tree as
much as between them, and 1,102 clock pins stood over 150 ps of slew at
typical on the fitted estimate, most of them registers that the tree
builder had hung on a branch buffer a millimetre away.

2. Fix
------

- ``flow/vtx_top/layer_rc.tcl`` gives the top's estimates the fitted
  figures, each corner at its sign-off capacitance scale
  (``flow/common/corner_rc.tcl``). The views of both levels read the
  nominal extraction with each corner's capacitance.
- The tree is built of sg13g2_buf_8 every 300 um.
- ``clock_slew_fix`` in ``flow/vtx_top/clock_trim.tcl`` puts a
  sg13g2_buf_4 beside every group of registers whose clock slew at the
  slow corner passes 0.17 ns.
- ``clock_trim`` walks the tree from the port and puts delay cells ahead
  of each buffer or clock gate whose registers are all early against a
  common target (the 99.5% quantile of the arrivals), then ahead of
  single registers still early by more than 0.06 ns.
- The balance against the partitions adds the delay cell that most
  lowers the larger of the slow and the fast error, ahead of the top's
  tree behind a buffer, or ahead of the trunk.

With the fitted estimate, the tree database of ``top-route-4`` predicted
its routed registers in sign-off within 0.05 ns at both corners
(3.68 against 3.71 ns for the merge at slow, 1.42 against 1.41 ns at
fast). The trunk to the partition pins came out 5% later than routed,
because the estimate does not see its double-width rule.

3. First routed top, top-route-7
--------------------------------

``top-route-7`` built the top of commit d001aca on the partition of
``part-route-6`` with its views at each corner's capacitance (8
threads). Its tree step reported:

.. code-block:: text

   [INFO FLW-0985] clock slew round 1: 208 nets over 0.170 ns, 534 buffers
   [INFO FLW-0983] clock trim, before, slow: registers from 2.182 to 2.988 ns, 10% to 90% 2.346 to 2.726
   [INFO FLW-0983] clock trim, after, slow: registers from 2.391 to 2.943 ns, 10% to 90% 2.774 to 2.865
   [INFO FLW-0986] clock tree: 540 slew buffers, 753 delay cells to even it out
   [INFO FLW-0956] top registers against partition registers: +0.133 ns slow, -0.069 ns fast

Global routing had no overflow, and repair on its parasitics converged
(setup +0.004 ns, 62 hold buffers). Detailed routing took 40 min to no
violation, and antenna repair then inserted 80 diodes and rerouted.
The ECO in the router's session read the routed wires as follows,
changed 449 nets and started its route from 6,659 violations, and the
run was stopped there.

.. code-block:: text

   [INFO FLW-0971] before the ECO: setup -0.230 ns, hold -1.000 ns, 37 slew, 2 capacitance, 5 fanout items
   [INFO FLW-0973] 449 nets changed by the ECO

The hold miss lies in the FIFO's scan paths. Six FIFO branch nets
(``clknet_3_1_1`` and ``clknet_3_0_1`` of entries 11, 12, 13, 33, 35 and
39) routed with detours to 0.59 to 0.81 pF and 2.3 to 2.7 kohm, about
four times their span of 870 um, and clocked their registers up to
1.4 ns late. Read with the flow's extraction at each corner's
capacitance, the routed registers otherwise came 3% sooner than their
estimate (mean 3.21 against 3.31 ns at slow), the trunk 13% sooner
(0.857 against 0.988 ns at slow, 0.355 against 0.411 at fast), and the
registers' spread grew from 0.09 to 0.22 ns (10% to 90%, slow).

4. Changes for the closing run
------------------------------

- The tree's wires are cut at 500 um (``repair_clock_nets``) before the
  slew buffers and the trim.
- The balance scales the estimates of the trunk by 0.87 and of the
  top's registers by 0.97, as ``top-route-7`` routed them.
- Repair at global route keeps 0.15 ns of setup and 0.1 ns of hold
  margin, and the in-session ECO is off (``VTX_TOP_ECO``).

5. What the balance cannot reach
--------------------------------

No delay cell meets both corners. Measured in place, the partitions'
boundary registers arrive 2.16 times later at slow than at fast
(trunk and partition tree, with the partition's wire delay), while
every cell the top can add scales by 2.3 to 2.7 (sg13g2_buf_8 in a
chain 2.33, sg13g2_buf_2 2.55, sg13g2_dlygate4sd1_1 2.48). Only wire
delay scales less, by about 1.3. The balance therefore leaves the top
early at the fast corner when it meets the slow one, by about 0.12 ns
at best, and the boundary skew of the flat check adds the spread of the
registers on both sides to that.
