.. =====================================================================
.. release_1_3.rst: the release build of release 1.3
.. =====================================================================

Release 1.3 build
=================

1. Runs
-------

Release 1.3 is commit c1f9625. It carries the three RTL mends of the
TAP and the MBIST start (``function/tap_mbist_mends``), the FIFO
entries in tiles (``vtx_top/grt_3``), and the top's ECO with paired
trims and the trim check. ``make signoff`` ran in a clean clone of
commit c1f9625 with an empty build folder, on a new machine and on the
thread counts that the Makefile pins. The release bars, ``make
handoff`` and the failing cases of the netlist and power checks then
ran on the same databases. The runs are listed below with the time from
the start of ``make signoff`` at which each ended.

.. table:: Release runs

   ===============  =======================================================  ==========
   Run              What ran                                                 Ends at
   ===============  =======================================================  ==========
   part-route-28    partition from synthesis to GDS and views                13 min
   part-signoff-21  full sign-off run of the partition                       19 min
   part-release-6   ``signoff run --release`` of the partition               40 min
   top-route-32     top from synthesis to GDS, the ECO included              41 min
   top-signoff-20   full sign-off run of the top                             54 min
   top-release-6    ``signoff run --release`` of the top                     63 min
   checks           ``make signoff-checks``, the project's own checks          74 min
   handoff          ``make handoff``                                         87 min
   ===============  =======================================================  ==========

The partition's release bar ran beside the top's route stage, and the
top's beside the project's checks. ``make signoff`` ended with status 0
after 74 minutes, and so did ``make handoff``. The final DEF and
netlist of each level have the same MD5 checksums as those of the
working build, ``part-route-26`` and ``top-route-30``
(``6_final.def`` of the top 8fd18011a2c8677f320049ffee1a1db3, of the
partition 9a47a0620a4c9d5075dbccece3309a9c), and the sign-off figures
of both levels are equal to those of ``part-signoff-19`` and
``top-signoff-18``.

An earlier release build of commit 22d2e0e (``part-route-27``,
``part-signoff-20``, ``top-route-31``, ``top-signoff-19``) gave the
same final DEFs and SIGNOFF PASS at both levels, and ``make handoff``
passed on it at c1f9625. The machine was replaced while its release
bars ran, so they gave no verdict, and its databases were lost. The
build above replaces it.

2. Verdicts
-----------

The sign-off command gave the verdicts below, in the full runs and
under the release bars alike.

.. code-block:: text

   SIGNOFF PASS vtx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vtx_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared both runs with ``runs/signoff.csv`` of
c1f9625, whose rows were written by ``part-signoff-16`` and
``top-signoff-18``, and passed 19 of 19 and 20 of 20 items. The sign-off figures of the two
levels are given below.

.. table:: Sign-off figures, release 1.3

   ===========================  ===========================  ===========================
   Figure                       vtx_part (part-signoff-21)   vtx_top (top-signoff-20)
   ===========================  ===========================  ===========================
   Setup at slow                +0.073 ns                    +0.068 ns
   Hold at slow, typ, fast      +0.207, +0.202, +0.090 ns    +0.102, +0.075, +0.019 ns
   Clock slew at typ            97.1 ps                      103.7 ps
   Static drop                  0.090%                       0.563%
   Power at the workload        50.91 mW                     213.69 mW
   Cell area                    255,364 um2                  272,341 um2
   ===========================  ===========================  ===========================

The top's worst setup path runs from ``u_merge.peak[99]`` to
``u_merge.stage_sum[19]``, the merge's compare. The top's ECO in
``top-route-32`` printed the same figures as in ``top-route-30``:

.. code-block:: text

   [INFO FLW-0971] before the ECO: setup 0.187 ns, hold 0.031 ns, 0 slew, 0 capacitance items
   [INFO FLW-0971] after the ECO: setup 0.067 ns, hold 0.019 ns, 0 slew, 0 capacitance items
   [INFO FLW-0998] 3 trim cells removed by the trim check
   [INFO FLW-0971] after the trim check: setup 0.068 ns, hold 0.019 ns, 0 slew, 0 capacitance items

The project's own checks gave the results below.

.. code-block:: text

   CHECK PASS scan_shift: vtx_part, 2 chains, 794 to 798 flops, 1,592 in all, 27 macro enables held low
   CHECK PASS scan_shift: vtx_top, 8 chains, 1,083 to 1,092 flops, 8,696 in all, 108 macro enables held low
   CHECK PASS mbist_netlist: IDCODE 15654001, done, not running, 20 fail bits clear after 6084 cycles
   CHECK PASS reset_fourstate: rtl, in_ready, out_valid, tdo and scan_out[7:0] known from reset to 3000 cycles after release
   CHECK PASS reset_fourstate: netlist, in_ready, out_valid, tdo and scan_out[7:0] known from reset to 3000 cycles after release
   CHECK PASS ir_total: 0.81% of 2.00%
   CHECK PASS current_density vtx_part: worst 43% of the derated limit, in Metal1 cell pins
   CHECK PASS current_density vtx_top: worst 36% of the derated limit, in Metal1 cell pins
   CHECK PASS clock_trunk: 11 trunk nets within the derated limit, double width and spacing
   CHECK PASS flat_timing func slow_1p08V_125C: setup WNS 0.068 ns, hold WNS 0.102 ns, boundary skew 0.106 of 0.150 ns
   CHECK PASS flat_timing func typ_1p20V_25C: setup WNS 2.413 ns (not judged), hold WNS 0.075 ns, boundary skew -0.099 of 0.150 ns
   CHECK PASS flat_timing func fast_1p32V_m40C: setup WNS 3.203 ns (not judged), hold WNS 0.019 ns, boundary skew -0.129 of 0.150 ns
   CHECK PASS flat_timing shift slow_1p08V_125C: setup WNS 2.481 ns, hold WNS 0.102 ns, boundary skew 0.106 of 0.150 ns
   CHECK PASS flat_timing: 0 of 9 runs fail
   CHECK PASS clock_views slow: clk min 2.308/2.354 ns, max 4.114/4.302 ns (rise/fall), within 0.005 ns of flat
   CHECK PASS clock_views typ: clk min 1.485/1.522 ns, max 2.568/2.716 ns (rise/fall), within 0.005 ns of flat
   CHECK PASS clock_views fast: clk min 1.023/1.046 ns, max 1.734/1.809 ns (rise/fall), within 0.005 ns of flat
   CHECK PASS antenna_strict vtx_part: 0 items, each at most 220 of 200
   CHECK PASS antenna_strict vtx_top: 0 items, each at most 220 of 200
   CHECK PASS drc_places: 0 markers inside the kit SRAMs, 0 partition markers that the whole layout does not repeat, none elsewhere
   CHECK PASS pin_order: 69 north pins in the order of north_pins.txt, 23 test pins west, 5 taps a rail on TopMetal2 south
   CLOCK BALANCE PASS at slow: 0.020 ns at most, limit 0.150 ns
   CLOCK BALANCE PASS at fast: 0.073 ns at most, limit 0.150 ns

The ``bist`` and ``shift`` lines of flat timing repeat the ``func``
figures at each corner, except the ``shift`` setup at typ and fast, and
are left out above. The final target checks passed at both levels,
with utilization 66.8% in the partition and 62.1% at the top, the
chains as listed, and the spare groups of both levels within their
area and reach. ``make handoff`` then wrote the views, reports, spare
lists and manifest:

.. code-block:: text

   MANIFEST PASS: 43 files of 2 runs at commit c1f9625cd169, written to build/handoff/MANIFEST

3. Size
-------

``make cell-count`` gave the counts below on the release build, without
fill and with the
306 spare cells of each partition and the 342 of the top included.

.. table:: Cell counts, release 1.3

   ========  ===========  ======  ======
   Level     Synthesized  Placed  Final
   ========  ===========  ======  ======
   vtx_part  10,856       14,302  16,428
   vtx_top   8,360        11,739  13,857
   Block     51,784       68,947  79,569
   ========  ===========  ======  ======

4. Failing cases
----------------

The failing cases of the project's checks then ran on the release
build. ``make check-sim-faults``, ``make check-views-faults`` and
``make check-drc-places-faults`` passed at c1f9625, each check failing
on its bad input for the expected reason:

.. code-block:: text

   FAULTS SEEN scan_shift: vtx_part chain 1 cut and a bank's A_MEN high, vtx_top chain 5 inverted
   CHECK FAIL mbist_netlist: MBIST_STATUS 004001, fail bits 12
   FAULTS SEEN mbist_netlist: partition 2 bank 1 reported as fail bit 12 alone
   FAULTS SEEN reset_fourstate: in_ready without reset, in the RTL and in the netlist
   FAULTS SEEN clock_views: release 1.1 figures, no max_clock_tree_path and no view each fail

``make check-power-faults`` stopped at its first step, because its
5-ns case of flat timing did not set ``scan_value``, which the top's
common constraints have read since ba5b838, so flat timing gave no
verdict:

.. code-block:: text

   Error: timing_tight_period.sdc, 8 can't read "scan_value": no such variable
   CHECK FAIL flat_timing func_slow_1p08V_125C: no verdict

The case was mended at 9645e1d, which changes no file of the design or
its flow, and the target then passed on the same build:

.. code-block:: text

   CHECK FAIL flat_timing func slow_1p08V_125C: setup WNS -3.265 ns
   CHECK FAIL ir_total: VDD 2.237% at 1.25 times over 2.00%; VDD top 1.700% over its share 1.04%
   CHECK FAIL current_density vtx_part: Metal1 at 347% of the derated limit; Metal1 cell pins at 426% of the derated limit
   CHECK FAIL clock_trunk: no extracted capacitance of net4840; net4840 has rule CTS_NDR_0, not double width and spacing; clk at 3752% of the derated limit; clk has rule CTS_NDR_0, not double width and spacing
   CHECK PASS check-power-faults: each check failed on its bad input

5. What was not run
-------------------

The spare dry run (``vtx_part/spare_dry_run``) patched the partition of
``part-route-24``, whose final DEF equals the release's. It was not
repeated on the release build.
