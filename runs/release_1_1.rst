.. =====================================================================
.. release_1_1.rst: the release build of release 1.1
.. =====================================================================

Release 1.1 build
=================

1. Runs
-------

Release 1.1 is commit c336287. It was built in a clean clone of that
commit with an empty build folder, on eight threads a level, by
``make signoff`` and then ``make handoff``, and the release bars were
run at both levels on the same databases. The runs are listed below
with the time from the start of ``make signoff`` at which each ended.

.. table:: Release runs

   ===============  =======================================================  ==========
   Run              What ran                                                 Ends at
   ===============  =======================================================  ==========
   part-route-23    partition from synthesis to GDS and views                13 min
   top-route-21     top from synthesis to GDS, the ECO included              35 min
   part-signoff-14  full sign-off run of the partition                       82 min
   top-signoff-12   full sign-off run of the top                             95 min
   checks           ``make signoff-checks``, the project's own checks          114 min
   handoff          ``make handoff``                                          116 min
   part-release-4   ``signoff run --release`` of the partition               120 min
   top-release-4    ``signoff run --release`` of the top                     127 min
   ===============  =======================================================  ==========

The partition's sign-off run inside ``make signoff`` did not start:

.. code-block:: text

   SIGNOFF ERROR: /var/cache/rel11/signoff/vtx_part.full holds files that signoff did not write; give another --out

A clean build of the commit before (8d8767f) had been stopped in the
same place 14 minutes into it, to rebuild from c336287. Its partition
sign-off run named no path of the clone on its command line, so it was
not stopped with the rest, and it went on writing into the new build
folder, which had the same absolute path. ``make signoff`` then went
on with the top's build and started the top's sign-off run, which was
stopped, since it would have judged the top against that partition
report. With no process of the earlier build left, both output folders
were emptied and ``make signoff-part``, ``make signoff-top`` and
``make signoff-checks`` were run in the same checkout on the databases
that ``make signoff`` had built, which is what ``make signoff`` runs
after the two builds. The times above count from the start of
``make signoff``, and the sign-off runs started 75 minutes into it.

The databases are those of the build of f02583a: the final DEF of each
level and the partition's three Liberty views have the same MD5
checksums as those of ``part-route-22`` and ``top-route-20``.

2. Verdicts
-----------

The sign-off command gave the verdicts below.

.. code-block:: text

   SIGNOFF PASS vtx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vtx_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check of both runs compared their figures with
``runs/signoff.csv`` (written by ``part-signoff-13`` and
``top-signoff-11``) and passed, 20 of 20 items at the top.

The top's ECO read the routed wires as follows:

.. code-block:: text

   [INFO FLW-0971] before the ECO: setup -0.036 ns, hold 0.033 ns, 0 slew, 0 capacitance items
   [INFO FLW-0977] sg13g2_buf_8 and sg13g2_buf_16 ahead of the top's tree, 129 edge registers to trim, 0.111 ns left
   [INFO FLW-0992] 10 capture registers to trim for setup
   [INFO FLW-0993] 5 capture registers trimmed again after resizing
   [INFO FLW-0973] 174 nets changed by the ECO
   [INFO FLW-0971] after the ECO: setup 0.056 ns, hold 0.033 ns, 0 slew, 0 capacitance items

The top's route stage took 16 min 13 s, of which the ECO took 366 s.

The project's own checks gave the results below.

.. code-block:: text

   CHECK PASS scan_shift: vtx_part, 2 chains, 794 to 798 flops, 1,592 in all, 27 macro enables held low
   CHECK PASS scan_shift: vtx_top, 8 chains, 1,083 to 1,091 flops, 8,696 in all, 108 macro enables held low
   CHECK PASS mbist_netlist: IDCODE 15654001, done, not running, 20 fail bits clear after 6084 cycles
   CHECK PASS reset_fourstate: rtl, in_ready, out_valid, tdo and scan_out[7:0] known from reset to 3000 cycles after release
   CHECK PASS reset_fourstate: netlist, in_ready, out_valid, tdo and scan_out[7:0] known from reset to 3000 cycles after release
   CHECK PASS ir_total: 0.81% of 2.00%
   CHECK PASS current_density vtx_part: worst 57% of the derated limit, in Metal1 cell pins
   CHECK PASS current_density vtx_top: worst 42% of the derated limit, in Metal1 cell pins
   CHECK PASS current_density: 0 of 2 runs fail
   CHECK PASS clock_trunk: 10 trunk nets within the derated limit, double width and spacing
   CHECK PASS flat_timing func slow_1p08V_125C: setup WNS 0.056 ns, hold WNS 0.146 ns, boundary skew 0.110 of 0.150 ns
   CHECK PASS flat_timing func typ_1p20V_25C: setup WNS 2.157 ns (not judged), hold WNS 0.087 ns, boundary skew 0.089 of 0.150 ns
   CHECK PASS flat_timing func fast_1p32V_m40C: setup WNS 3.113 ns (not judged), hold WNS 0.010 ns, boundary skew -0.113 of 0.150 ns
   CHECK PASS flat_timing bist slow_1p08V_125C: setup WNS 0.056 ns, hold WNS 0.146 ns, boundary skew 0.110 of 0.150 ns
   CHECK PASS flat_timing bist typ_1p20V_25C: setup WNS 2.157 ns (not judged), hold WNS 0.087 ns, boundary skew 0.089 of 0.150 ns
   CHECK PASS flat_timing bist fast_1p32V_m40C: setup WNS 3.113 ns (not judged), hold WNS 0.010 ns, boundary skew -0.113 of 0.150 ns
   CHECK PASS flat_timing shift slow_1p08V_125C: setup WNS 2.256 ns, hold WNS 0.146 ns, boundary skew 0.110 of 0.150 ns
   CHECK PASS flat_timing shift typ_1p20V_25C: setup WNS 4.386 ns (not judged), hold WNS 0.087 ns, boundary skew 0.089 of 0.150 ns
   CHECK PASS flat_timing shift fast_1p32V_m40C: setup WNS 5.601 ns (not judged), hold WNS 0.010 ns, boundary skew -0.113 of 0.150 ns
   CHECK PASS flat_timing: 0 of 9 runs fail
   CHECK PASS antenna_strict vtx_part: 0 items, each at most 220 of 200
   CHECK PASS antenna_strict vtx_top: 0 items, each at most 220 of 200
   CHECK PASS drc_places: 0 markers inside the kit SRAMs, 1 partition markers that the whole layout does not repeat, none elsewhere
   CHECK PASS pin_order: 69 north pins in the order of north_pins.txt, 23 test pins west, 5 taps a rail on TopMetal2 south
   CLOCK BALANCE PASS at slow: 0.042 ns at most, limit 0.150 ns
   CLOCK BALANCE PASS at fast: 0.070 ns at most, limit 0.150 ns
   PASS  scan chains of 794, 798 flops, 1592 scan flops in all, 0 exempt, spread 0.50%, target 2 chains within 2%
   TARGETS MET: targets_final.cfg on 6_final.odb
   PASS  scan chains of 1084, 1090, 1083, 1090, 1084, 1091, 1084, 1090 flops, 8696 scan flops in all, 84 exempt, spread 0.73%, target 8 chains within 2%
   TARGETS MET: targets_final.cfg on 6_final.odb

Every project check passed, flat timing in all nine mode and corner
runs included, and ``make signoff-checks`` ended with status 0. The
first target line of each pair is the partition's (utilization 65.9%),
the second the top's (65.4%). The DRC marker check's second look is
described in ``vtx_top/drc_3``. ``make handoff`` then wrote the views,
reports and manifest:

.. code-block:: text

   MANIFEST PASS: 39 files of 2 runs at commit c33628750d10, written to build/handoff/MANIFEST

The release bars gave SIGNOFF PASS at both levels, with the same check
counts as the full runs, and noted that the kit's extra DRC rules are
not run at a release of over 10,000 cells. The full runs above ran them.

.. code-block:: text

   SIGNOFF PASS vtx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vtx_top: 31 passed; not applicable: frozen, rebuilt, faults

``make check-mbist-faults`` ran on the release netlists after the
hand-off and gave the failing macro's status word as in release 1.0:

.. code-block:: text

   MBIST_STATUS 004001 after 11 polls, 6084 clk cycles from the request
   CHECK FAIL mbist_netlist: MBIST_STATUS 004001, fail bits 12

3. Comparison with the README
-----------------------------

Every figure of the README's target table, except the channel width
between partitions (a floorplan figure of ``top-place-ci``), was read
again from the release runs above, from the reports of the project's
checks in the same build folder and from ``make cell-count`` on the
release databases. The figures of both sign-off runs equal those of
``part-signoff-13`` and ``top-signoff-11`` to every digit of their
reports, the RTL simulation's run time aside (3.6 s against 3.3 s).
The project's checks gave the same lines as on the build of f02583a,
except the two checks that changed after it: the DRC marker check now
passes on its second look, and the top's chain target counts the
partition's chains as 794 and 798 flops (1,083 to 1,091 in all) where
it had counted 796 each (1,085 to 1,089). The views of both levels in
the hand-off, the pictures of the README and the drop map were written
again from the release build. The figures of the integration notes
were read from the reports of the build of f02583a, which equal the
release's as above, and the top's insertion delays, the pin table and
the drop map's scale from the release's hand-off and checks.

Two findings of the release build are kept in the README's list of
what was noted and left: every one of the top's Liberty views states a
``max_clock_tree_path`` that ends at the partitions' clock pins (0.661,
0.428 and 0.299 ns at slow, typical and fast), while the top's
registers take the clock up to 3.10, 1.94 and 1.29 ns after ``clk``.
In release 1.0 only the typical and fast views stopped there. The
partition's hold at fast is met by 3 ps.

4. Worst setup path of the top
------------------------------

The top's worst setup path in ``top-signoff-12`` is again the merge's
compare, from a register of the running best's peak to a register of
the stage sum, as listed below (slow corner, ``func``, read from the
run's setup report).

.. table:: Worst setup path of the top, release 1.1

   ================  ==========================================
   Figure            Release 1.1 (top-signoff-12)
   ================  ==========================================
   Path              ``u_merge.peak[90]`` to
                     ``u_merge.stage_sum[16]``
   Slack             +0.056 ns
   Cells, Q to D     43 (32 gates, 11 repeaters)
   Launch clock      3.292 ns
   Capture clock     2.534 ns
   Data, Q to D      7.04 ns
   ================  ==========================================

The launch register is one of the merge's first-stage registers, which
meet the partitions and take the clock at the partitions' edge latency
(the ECO's trim target is 3.005 ns at slow), while the capture register
stays on the merge's own branch. The skew against the path is 0.758 ns,
against 0.552 ns in release 1.0, so the fourth plan does cost this path
setup through the clock. The ECO's capture trims took back part of it:
``u_merge.stage_sum[16]`` got an ``sg13g2_buf_2`` on its clock pin
(``FLW-0976``, setup +0.028 ns and hold +0.763 ns by the ECO's own
estimate). The path meets setup, so its logic was not changed. It stays
the top's smallest margin.
