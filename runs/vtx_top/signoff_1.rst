.. =====================================================================
.. signoff_1.rst: first full sign-off run of the top
.. =====================================================================

Top sign-off, first full run
============================

Run
---

Run ``top-signoff-1`` judged the routed top of ``top-route-3`` (the
database that ``make`` rebuilt from a clean checkout of commit dd54de8)
with ``signoff run signoff/vtx_top.toml -j 8 --record``, in 2 h 8 min,
of which DRC took 2 h 6 min. It wrote the top's row of
``runs/signoff.csv``. The check lines as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   FAIL  structure    5 of 6 items passed, 35 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  crossings    10 of 10 items passed, 67 s
   PASS  bench        14 of 14 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  parasitics   3 of 3 items passed, 80 s
   PASS  macros       7 of 7 items passed, 81 s
   PASS  corners      15 of 15 items passed, 83 s
   FAIL  electrical   16 of 28 items passed, 84 s
   FAIL  slack        47 of 60 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 86 s
   FAIL  clocks       21 of 24 items passed, 140 s
   PASS  constrained  26 of 26 items passed, 140 s
   PASS  exceptions   3 of 3 items passed, 140 s
   PASS  sdc          30 of 30 items passed, 141 s
   FAIL  equiv        5 of 6 items passed, 190 s
   PASS  gatesim      20 of 20 items passed, 190 s
   PASS  power        4 of 4 items passed, 196 s
   PASS  ir           2 of 2 items passed, 292 s
   PASS  routing      6 of 6 items passed, 294 s
   FAIL  rtl          4 of 6 items passed, 306 s
   ERROR lvs          10 of 11 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 405 s
   FAIL  drc          3 of 4 items passed, 7580 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vtx_top (not signed off): 21 passed; failed: equiv, rtl, structure, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record

Run ``top-signoff-1b`` then ran ``--only lvs,levels,power,ir`` with the
partition's [[macro]] naming the report of the partition's own run
(``part-signoff-3``, on the same partition GDS). LVS passed but for the
pending row of the first run, which was then removed; levels passed;
power counted each partition with the 50.07 mW of its own run (207.78
mW in all at the workload), and the top's static drop was 0.545% (6.54
mV), against 0.073% in ``top-signoff-1``, which had left the
partitions' power out.

Misses by class
---------------

Each miss stands in ``signoff/pending`` with its figure.

=====================  ==============================================  ===================================================
Class                  Checks and figures                              Cause, as read from the reports
=====================  ==============================================  ===================================================
Repair after routing   slack setup -2.830 ns at slow (121 of 4,951     Each FIFO entry's clock-gate enable is one
                       endpoints); electrical slew, 30 pins, worst     ``sg13g2_nor3_1`` over about 0.16 pF of routed
                       3.38 ns against 2.507 ns                        wire. Global-route repair is skipped in the flow
                                                                       and no repair has run on the routed database. The
                                                                       gates take ``clk`` 2.5 ns before the registers
                                                                       that launch their enables.
Clock balance (B3)     slack hold -0.513 ns at slow (126 endpoints,    The top's tree is balanced to the partition view's
                       partition ``pk_peak`` into ``u_merge.peak``),   largest insertion delay, 2.451 ns at slow, while
                       -0.197 ns at typ, -0.025 ns at fast; recovery   the partitions' edge registers take ``clk`` about
                       -0.756 ns (``rst_n``)                           1.6 ns after their pin, so the top's registers
                                                                       are late (flat timing: boundary skew -1.565 ns).
Clock tree             clocks slew 415 ps at typ against 150 ps (869   The FIFO entries' leaf nets, each entry's flops
                       of 2,419 pins); electrical fanout               spread along the FIFO's 1.3 mm; the ``tck``
                       ``clkbuf_0_tck`` 16 against 8                   root was built over the fanout limit.
Scan stitching         structure: 6 undriven pins (``place6116`` to    Dead buffer chains that placement repair put on
                       ``place6172``); equiv and rtl macros: 8         the partitions' old scan_out nets; the partitions'
                       partition ``scan_in`` pins                      ``scan_in`` pins are rewired by stitching, which
                                                                       [[inserted]] cannot name (it takes ports only).
Register names         rtl registers: ``u_decoder.bist_run``,          Synthesis drops the three names (``_11590_`` to
                       ``in_ready``, ``mbist_running``                 ``_11592_``); equiv pairs them with the synthesized
                                                                       netlist.
Kit macros at the top  drc ``metal1_pin_Offgrid``, 4,096 markers       All inside the kit SRAMs held in the partitions'
                                                                       GDS (``make check-drc-places``); a ``tool:`` row.
Configuration          lvs error and levels fail                       The partition's [[macro]] did not name its run,
                                                                       and the partition's GDS had been written anew;
                                                                       both passed in ``top-signoff-1b``.
=====================  ==============================================  ===================================================

Figures
-------

=====================================  ================================
Figure                                 Value
=====================================  ================================
Line and branch coverage               99.0%, 98.1%
Mutants caught, all and control        28 of 30, 18 of 20
Setup slack, slow                      -2.830 ns
Hold slack, worst corner               -0.513 ns (slow)
Synthesized cells, top only            8,342
Placed cells, top only                 13,204
Cell area, top only                    257,857 um2
Wire, top only                         1,401,832 um
Router violations                      0
Power at the workload                  207.78 mW (``top-signoff-1b``)
Static drop at the workload            0.545% (``top-signoff-1b``)
=====================================  ================================

The project's own checks on the same results are in the README's target
table: scan shift, MBIST and four-state reset on the final netlists
pass; flat timing fails in all nine runs; the drop of both levels at
1.25 times the workload is 0.78% of 2%; current density is at most 29%
of the derated limit at the top and 47% in the partition; the clock
trunks' last stubs lack the double-width rule; the stricter antenna
check finds nothing at either level; the clock balance is +0.400 ns at
slow and +0.060 ns at fast.

Not covered
-----------

The DRC report's markers were counted by place only as far as the
report lists them: 4,096 may be the report's cap for one rule, so a
marker beyond it, inside or outside the SRAMs, would not be seen. The
density rules were not checked by the command (its note). No ECO or
repair has run on the routed top yet.
