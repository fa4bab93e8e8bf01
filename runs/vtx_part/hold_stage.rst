.. =====================================================================
.. hold_stage.rst: hold repair of the routed partition
.. =====================================================================

Hold repair of the routed partition
===================================

1. Cause
--------

Release 1.1 met hold at ``fast_1p32V_m40C`` by 3 ps in sign-off, on the
path from ``u_time_table/read_data[57]`` into
``g_lane[7].u_lane/bin[0]``. The lane gate ``u_lane_gate`` hangs behind
two repair buffers on long clock wires (``wire4844``, 0.205 ns, and
``u_lane_gate/wire4842``, 0.242 ns), so the lane registers take the
clock about 0.37 ns after the time table's. The flow repaired hold only
at global route, to a margin of 0.15 ns on estimated parasitics, and
nothing repaired it after detailed routing.

The flow's own final report read -0.031 ns on that path, where the
sign-off read +0.003 ns. The two extractions are the same: the
sign-off's typical parasitics equal the flow's ``6_final.spef`` line for
line, apart from the escaping of hierarchical names. The difference is
the capacitance at each corner. The stock final report reads its
nominal extraction once for both corners, while the sign-off takes
1.12 times the capacitance at slow and 0.88 times at fast. At fast the
flow therefore saw the long clock wires ahead of the lane gate 0.034 ns
slower than the sign-off did. The SDC does not matter here. The flow's
``flow.sdc`` and the sign-off's ``func.sdc`` gave the same hold slack
on the path within 4 fs, with the same derates, clock propagation and
no pin latencies on either side.

The release database was timed in one session with slow and fast
loaded, with the parasitics read in three ways. The table below gives
those figures and the sign-off's own.

===================================================  ============  =============
Parasitics read                                      Hold at fast  Setup at slow
===================================================  ============  =============
Nominal capacitance at both corners, after the SDC   -0.031 ns     +0.764 ns
Each corner's capacitance, after the SDC             +0.003 ns     +0.691 ns
Each corner's capacitance, before and after the SDC  +0.003 ns     +0.558 ns
Sign-off, one corner a session                       +0.003 ns     +0.539 ns
===================================================  ============  =============

The setup figures differ on the port path from ``bc_data[25]`` to
``residual_base[8]``, whose input delay counts from the registers' mean
clock arrival. The SDC takes that arrival when it is read, so it must
be read after the parasitics, as the sign-off does. With the slow corner
alone loaded this gives the sign-off's +0.539 ns exactly. With slow and
fast loaded together the mean is taken differently, and the flow reads
0.019 ns more setup slack than the sign-off on that path. The stock
final report, which reads the SDC that the flow wrote, gave +0.319 ns
of setup. That figure was not traced.

2. Fix
------

The route stage's hook after detailed routing now runs
``flow/vtx_part/routed_hold.tcl``. It adds the antenna margin of
``antenna_margin.tcl`` as before, then saves a copy of the database,
extracts it in a session of its own (``flow/common/eco_extract.tcl``,
shared with the top's ECO), and reads the parasitics at each corner's
capacitance, with the SDC read between two reads of the parasitics.
The typical corner, which the flow does not load, is timed in a third
session (``corner_timing.tcl``). If hold anywhere is under
``VTX_ROUTED_HOLD_MARGIN``, ``repair_timing -hold`` runs with the nets
into the clock gates' enables held, as at global route. Unchanged cells
are locked while the new cells are legalised, the wires of the changed
nets are removed, and the changed nets are routed again, followed by a
second antenna pass. The stage then times all three corners again, and
warns if any is under ``VTX_ROUTED_HOLD_TARGET``.

The stage's settings are given below. ``make vtx_part-route`` runs it,
and ``VTX_PART_HOLD=0`` leaves only the antenna margin.

===========================  ========  ===========================================
Variable                     Value     Use
===========================  ========  ===========================================
``VTX_ROUTED_HOLD_TARGET``   0.02 ns   hold slack that every corner must keep
``VTX_ROUTED_HOLD_MARGIN``   0.04 ns   repair target, 20 ps above it for rerouting
``VTX_ROUTED_SETUP_MARGIN``  0.03 ns   setup slack that hold repair may not go under
===========================  ========  ===========================================

The finish stage also reads the final extraction at each corner's
capacitance (``final_timing.tcl``) after the stock report, so the log
of the last report shows the sign-off's figures. The stock metrics in
``6_report.json`` are still taken on nominal capacitance.

3. Results
----------

Run ``part-hold-dev-1`` took the release 1.1 partition from its global
route (commit e042ae8 for the route stage, 0eb6857 for finish) through
detailed routing, the hold stage and finish, at 4 threads. The stage
found 8 endpoints under its margin and added 8 cells:

.. code-block:: text

   [INFO FLW-1103] before hold repair, fast: setup 2.502 ns, hold 0.003 ns
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO FLW-1105] 8 sg13g2_dlygate4sd3_1 added
   [INFO FLW-1106] 16 nets changed by hold repair
   [INFO FLW-1103] after hold repair, slow: setup 0.558 ns, hold 0.232 ns
   [INFO FLW-1103] after hold repair, fast: setup 2.502 ns, hold 0.042 ns
   [INFO FLW-1103] after hold repair, typ: setup 1.803 ns, hold 0.137 ns

The hook took 430 s of the route stage's 20 min 48 s, including the
antenna margin's own routing pass. On the release's routed database
alone, where the antenna margin added nothing, the hold stage took
279 s. The rerouted nets closed with no routing violations and no
antenna violations. The instance count went from 16,140 to 16,148.

Sign-off timing (``signoff run signoff/vtx_part.toml --only timing``)
gave the figures below, the worst of the three modes.

=================================  ===============  ================
Figure                             Release 1.1      part-hold-dev-1
=================================  ===============  ================
Setup at ``slow_1p08V_125C``       +0.539 ns        +0.539 ns
Hold at ``slow_1p08V_125C``        +0.228 ns        +0.232 ns
Hold at ``typ_1p20V_25C``          +0.076 ns        +0.137 ns
Hold at ``fast_1p32V_m40C``        +0.003 ns        +0.042 ns
Path into ``g_lane[7]`` bin[0]     +0.003 ns        +0.201 ns
=================================  ===============  ================

The worst hold path is now ``u_time_table/read_data[12]`` into
``g_lane[1].u_lane/bin[3]`` at +0.0416 ns. All 8 timing checks passed.

Run ``part-hold-dev-2`` repeated the route and finish stages with
commit 0eb6857 throughout. It gave the same 8 cells and the same
sign-off figures to the femtosecond. Its hook took 380 s of a route
stage of 18 min 20 s.

4. Not checked
--------------

Only the timing checks of the sign-off ran. DRC, LVS, the strict
antenna deck, the partition's views and the top were not run on the
new database, and the top's ECO was not run with ``eco_extract.tcl`` at
its new place. The flow was not rebuilt from a clean checkout: the
route stage started from the release's global-route database. The
typical corner is checked after repair but not repaired, since the
flow loads only slow and fast. The antenna pass after the hold repair
routes again even when ``repair_antennas`` adds no diode, which costs
about two minutes.
