.. =====================================================================
.. release_1_2.rst: the release build of release 1.2
.. =====================================================================

Release 1.2 build
=================

1. Runs
-------

Release 1.2 is commit ad79f53. It adds spare cell groups at both levels,
the partition's hold stage on the routed wires and the top's timing
views with the insertion delay of the whole block, and it takes the
locked top limits that give ``scan_en`` its budget in ``shift``. It was
built in a clean clone of that commit with an empty build folder, on
eight threads a level, by ``make signoff`` and then ``make handoff``,
and the release bars were run at both levels on the same databases. The
runs are listed below with the time from the start of ``make signoff``
at which each ended.

.. table:: Release runs

   ===============  =======================================================  ==========
   Run              What ran                                                 Ends at
   ===============  =======================================================  ==========
   part-route-25    partition from synthesis to GDS and views                15 min
   part-signoff-17  full sign-off run of the partition                       22 min
   top-route-23     top from synthesis to GDS, the ECO included              39 min
   top-signoff-15   full sign-off run of the top                             51 min
   checks           ``make signoff-checks``, the project's own checks          68 min
   handoff          ``make handoff``                                          69 min
   part-release-5   ``signoff run --release`` of the partition               73 min
   top-release-5    ``signoff run --release`` of the top                     79 min
   ===============  =======================================================  ==========

``make signoff`` ended with status 0, and so did ``make handoff`` and
both release runs. The final DEF of each level has the same MD5
checksum as that of ``part-route-24`` and ``top-route-22``, the build of
5405b09 in which the spares were first judged, although that build had
no routed hold stage. The stage found nothing to repair in either:

.. code-block:: text

   [INFO FLW-1103] before hold repair, slow: setup 0.073 ns, hold 0.207 ns
   [INFO FLW-1103] before hold repair, fast: setup 2.537 ns, hold 0.090 ns
   [INFO FLW-1103] before hold repair, typ: setup 1.798 ns, hold 0.202 ns
   [INFO FLW-1104] hold met with margin on the routed wires, nothing to repair

The stage took 93 s of the partition's route stage (9 min 8 s). Its
repair, and the cause of the 33-ps gap between the flow's routed hold
figure and the sign-off's in release 1.1, are shown on the release 1.1
database in ``vtx_part/hold_stage``.

2. Verdicts
-----------

The sign-off command gave the verdicts below, in the full runs and
under the release bars alike.

.. code-block:: text

   SIGNOFF PASS vtx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vtx_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared both runs with ``runs/signoff.csv``, written
by ``part-signoff-16`` and ``top-signoff-14`` on the build of 5405b09,
and passed 19 of 19 and 20 of 20 items. The sign-off figures of the two
levels are given below.

.. table:: Sign-off figures, release 1.2

   ===========================  ===========================  ===========================
   Figure                       vtx_part (part-signoff-17)   vtx_top (top-signoff-15)
   ===========================  ===========================  ===========================
   Setup at slow                +0.073 ns                    +0.091 ns
   Hold at slow, typ, fast      +0.207, +0.202, +0.090 ns    +0.086, +0.055, +0.033 ns
   Port skew, ``func`` at slow  0.111 ns                     0.309 ns
   Clock slew at typ            97.1 ps                      126.0 ps
   Static drop, VDD and VSS     0.090%, 0.083%               0.511%, 0.559%
   Power at the workload        50.91 mW                     212.38 mW
   Cell area                    255,364 um2                  290,812 um2
   ===========================  ===========================  ===========================

The partition's worst setup path runs from the time table's read
register ``u_time_table/read_data[8]`` to ``u_mbist/fail[0]``, and the
top's from ``u_merge.peak[250]`` to ``u_merge.stage_bin[34]``, the
merge's compare as in release 1.1. The top's ECO read the routed wires
as follows:

.. code-block:: text

   [INFO FLW-0971] before the ECO: setup -0.198 ns, hold 0.033 ns, 0 slew, 0 capacitance items
   [INFO FLW-0977] sg13g2_buf_2 and sg13g2_buf_16 ahead of the top's tree, 11 edge registers to trim, 0.137 ns left
   [INFO FLW-0992] 25 capture registers to trim for setup
   [INFO FLW-0993] 14 capture registers trimmed again after resizing
   [INFO FLW-0973] 85 nets changed by the ECO
   [INFO FLW-0971] after the ECO: setup 0.091 ns, hold 0.033 ns, 0 slew, 0 capacitance items

The top's route stage took 16 min 56 s. Before the ECO the top missed
setup by 0.198 ns on the merge's compare, more than the 0.036 ns of
release 1.1, and the ECO's clock trims on 50 registers and its resizing
recovered it. No change of the merge's logic was needed.

The project's own checks gave the results below.

.. code-block:: text

   CHECK PASS scan_shift: vtx_part, 2 chains, 794 to 798 flops, 1,592 in all, 27 macro enables held low
   CHECK PASS scan_shift: vtx_top, 8 chains, 1,083 to 1,091 flops, 8,696 in all, 108 macro enables held low
   CHECK PASS mbist_netlist: IDCODE 15654001, done, not running, 20 fail bits clear after 6084 cycles
   CHECK PASS reset_fourstate: rtl, in_ready, out_valid, tdo and scan_out[7:0] known from reset to 3000 cycles after release
   CHECK PASS reset_fourstate: netlist, in_ready, out_valid, tdo and scan_out[7:0] known from reset to 3000 cycles after release
   CHECK PASS ir_total: 0.80% of 2.00%
   CHECK PASS current_density vtx_part: worst 43% of the derated limit, in Metal1 cell pins
   CHECK PASS current_density vtx_top: worst 39% of the derated limit, in Metal1 cell pins
   CHECK PASS clock_trunk: 10 trunk nets within the derated limit, double width and spacing
   CHECK PASS flat_timing func slow_1p08V_125C: setup WNS 0.091 ns, hold WNS 0.086 ns, boundary skew 0.133 of 0.150 ns
   CHECK PASS flat_timing func typ_1p20V_25C: setup WNS 2.170 ns (not judged), hold WNS 0.055 ns, boundary skew -0.056 of 0.150 ns
   CHECK PASS flat_timing func fast_1p32V_m40C: setup WNS 3.129 ns (not judged), hold WNS 0.033 ns, boundary skew -0.096 of 0.150 ns
   CHECK PASS flat_timing shift slow_1p08V_125C: setup WNS 2.303 ns, hold WNS 0.086 ns, boundary skew 0.133 of 0.150 ns
   CHECK PASS flat_timing: 0 of 9 runs fail
   CHECK PASS clock_views slow: clk min 1.614/1.640 ns, max 3.334/3.330 ns (rise/fall), within 0.005 ns of flat
   CHECK PASS clock_views typ: clk min 1.046/1.078 ns, max 2.074/2.082 ns (rise/fall), within 0.005 ns of flat
   CHECK PASS clock_views fast: clk min 0.731/0.750 ns, max 1.442/1.455 ns (rise/fall), within 0.005 ns of flat
   CHECK PASS antenna_strict vtx_part: 0 items, each at most 220 of 200
   CHECK PASS antenna_strict vtx_top: 10 items, each at most 220 of 200
   CHECK PASS drc_places: 0 markers inside the kit SRAMs, 0 partition markers that the whole layout does not repeat, none elsewhere
   CHECK PASS pin_order: 69 north pins in the order of north_pins.txt, 23 test pins west, 5 taps a rail on TopMetal2 south
   CLOCK BALANCE PASS at slow: 0.082 ns at most, limit 0.150 ns
   CLOCK BALANCE PASS at fast: 0.055 ns at most, limit 0.150 ns
   CHECK PASS spares vtx_part: 17 groups, 306 cells, 3825 um2 (1.52% of 251539 um2 of other cells, fill excluded), worst distance 126.2 um, g_bank\[1\].u_bank/u_sram/place4011 at (447.8, 565.1), nearest group 09, reach 150 um
   CHECK PASS spares vtx_top: 19 groups, 342 cells, 4275 um2 (1.49% of 286537 um2 of other cells, fill excluded), worst distance 119.1 um, _08986_ at (982.3, 1256.8), nearest group 04, reach 150 um

The ``bist`` and ``shift`` lines of flat timing repeat the ``func``
figures at each corner, except the ``shift`` setup at typ and fast, and
are left out above. The final target checks passed at both levels,
with utilization 66.8% in the partition and 66.3% at the top, and the
chains as listed. The stricter antenna check lets ten items stand at
the top, one gate at (15.6, 1241.9) and (14.7, 1240.4) um near the
test pins, at a ratio of 200.92 of 200 on each layer from Metal3 up,
within the 220 that the sign-off's closing notes accept. Release 1.1
had none there. The kit's own antenna check in the sign-off passes.

``make handoff`` then wrote the views, reports, spare lists and
manifest:

.. code-block:: text

   MANIFEST PASS: 43 files of 2 runs at commit ad79f5362209, written to build/handoff/MANIFEST

``make check-mbist-faults`` ran on the release netlists after the
hand-off and gave the failing macro's status word as before:

.. code-block:: text

   MBIST_STATUS 004001 after 11 polls, 6084 clk cycles from the request
   CHECK FAIL mbist_netlist: MBIST_STATUS 004001, fail bits 12

3. Size
-------

``make cell-count`` on the release databases gave the counts below,
without fill and with the 306 spare cells of each partition and the 342
of the top included.

.. table:: Cell counts, release 1.2

   ========  ===========  ======  ======
   Level     Synthesized  Placed  Final
   ========  ===========  ======  ======
   vtx_part  10,856       14,302  16,428
   vtx_top   8,295        11,505  14,609
   Block     51,719       68,713  80,321
   ========  ===========  ======  ======

4. What was not run
-------------------

The spare dry run (``vtx_part/spare_dry_run``) patched the partition of
``part-route-24``, whose final DEF equals the release's. It was not
repeated on the release build. ``make check-views-faults`` and
``make check-drc-places-faults`` ran on the release build after the
hand-off and both ended with status 0:

.. code-block:: text

   FAULTS SEEN clock_views: release 1.1 figures, no max_clock_tree_path and no view each fail
