.. =====================================================================
.. release_1.rst: the release build of release 1.0
.. =====================================================================

Release 1.0 build
=================

1. Runs
-------

Release 1.0 is commit f7c9a6b. It was built in a clean clone of that
commit with an empty build folder, on eight threads a level, by
``make signoff`` and then ``make handoff``, and the release bars were
run at both levels on the same databases. The runs are listed below
with the time from the start of ``make signoff`` at which each ended.

.. table:: Release runs

   ===============  =======================================================  ==========
   Run              What ran                                                 Ends at
   ===============  =======================================================  ==========
   part-route-11    partition from synthesis to GDS and views                12 min
   part-signoff-9   full sign-off run of the partition, beside the top build 18 min
   top-route-14     top from synthesis to GDS, the ECO included              26 min
   top-signoff-8    full sign-off run of the top                             38 min
   checks           ``make signoff-checks``, the project's own checks          53 min
   handoff          ``make handoff``                                          55 min
   part-release-3   ``signoff run --release`` of the partition               \-
   top-release-3    ``signoff run --release`` of the top                     \-
   ===============  =======================================================  ==========

Two earlier clean builds did not become the release. The first, of
commit 2ece627 (``top-route-10``), lost the router's patch shapes in
the ECO (``vtx_top/eco``). The second, of commit 7f9446b
(``part-route-10``, ``top-route-13``, ``part-signoff-8``,
``top-signoff-7``, ``part-release-2``, ``top-release-2``), gave SIGNOFF
PASS at both levels and under the release bars, but its later steps
called the flow's finish again, which merges a GDS anew each time. The
partition's GDS was merged again after the top had read it, and the
top's three times after ``top-signoff-7`` had judged it, so the
hand-off's manifest failed:

.. code-block:: text

   MANIFEST FAIL: 1 problems, written anyway to build/handoff/MANIFEST

Commit f7c9a6b has those steps ask for the final database files, which
the flow writes once, and runs the partition's sign-off beside the
top's build.

2. Verdicts
-----------

The sign-off command gave the verdicts below.

.. code-block:: text

   SIGNOFF PASS vtx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vtx_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's ECO read the routed wires as follows:

.. code-block:: text

   [INFO FLW-0971] before the ECO: setup -0.010 ns, hold 0.036 ns, 0 slew, 0 capacitance items
   [INFO FLW-0973] 2 nets changed by the ECO
   [INFO FLW-0971] after the ECO: setup 0.054 ns, hold 0.036 ns, 0 slew, 0 capacitance items

The project's own checks gave the results below.

.. code-block:: text

   CHECK PASS scan_shift: vtx_part, 2 chains, 796 to 796 flops, 1,592 in all, 27 macro enables held low
   CHECK PASS scan_shift: vtx_top, 8 chains, 1,086 to 1,088 flops, 8,696 in all, 108 macro enables held low
   CHECK PASS mbist_netlist: IDCODE 15654001, done, not running, 20 fail bits clear after 6084 cycles
   CHECK PASS reset_fourstate: netlist, in_ready, out_valid, tdo and scan_out[7:0] known from reset to 3000 cycles after release
   CHECK PASS ir_total: 0.80% of 2.00%
   CHECK PASS current_density vtx_part: worst 52% of the derated limit, in Metal1 cell pins
   CHECK PASS current_density vtx_top: worst 48% of the derated limit, in Metal1 cell pins
   CHECK PASS clock_trunk: 10 trunk nets within the derated limit, double width and spacing
   CHECK FAIL flat_timing func slow_1p08V_125C: boundary skew -0.268 ns over 0.150
   CHECK FAIL flat_timing func typ_1p20V_25C: boundary skew -0.301 ns over 0.150
   CHECK FAIL flat_timing func fast_1p32V_m40C: boundary skew -0.299 ns over 0.150
   CHECK FAIL flat_timing: 9 of 9 runs fail
   CHECK PASS antenna_strict vtx_part: 8 items, each at most 220 of 200
   CHECK PASS antenna_strict vtx_top: 8 items, each at most 220 of 200
   CHECK PASS drc_places: all 0 markers inside the kit SRAMs
   CHECK PASS pin_order: 69 north pins in the order of north_pins.txt, 23 test pins west, 5 taps a rail on TopMetal2 south
   CLOCK BALANCE PASS at slow: 0.108 ns at most, limit 0.150 ns
   CLOCK BALANCE PASS at fast: 0.065 ns at most, limit 0.150 ns
   TARGETS MET: targets_final.cfg on 6_final.odb
   TARGETS MET: targets_final.cfg on 6_final.odb

The flat check fails in ``bist`` and ``shift`` with the same figures as
in ``func``, on boundary skew alone (``vtx_top/boundary_skew``), so
``make signoff`` ended with ``FAILED signoff-checks``. The two target
lines are the partition's (utilization 64.8%) and the top's (64.4%,
chains of 1,086 to 1,088 flops). ``make handoff`` then wrote the views,
reports and manifest:

.. code-block:: text

   MANIFEST PASS: 39 files of 2 runs at commit f7c9a6b7970e, written to build/handoff/MANIFEST

The release bars gave SIGNOFF PASS at both levels (30 checks for
``vtx_part``, 31 for ``vtx_top``). They judge the sign-off command's
checks, and the flat check's row, a project check, does not enter them.

3. Comparison with the README
-----------------------------

Every figure of the README's target table, except the channel width
between partitions, a floorplan figure of ``top-place-ci``, was read
again from the release runs above and from the reports of the
project's checks in the same build folder. The partition's database is the same, byte for byte,
as that of ``part-route-8`` (the same DEF checksum), and the partition's
figures are unchanged. The top differs from ``top-route-8`` by the one
cell that the ECO resized. Its setup went from -0.010 to +0.054 ns, its
cell area from 282,582 to 282,587 um2, and every other figure of the
table (hold, clock slew, power, drop, current density, clock balance,
flat timing, chains, pins) is the same to the digits given. The top's
route stage took 8 min 17 s, the ECO 84 s of it. The drop
map picture was written again from ``top-signoff-8``.

``make check-mbist-faults`` ran on the release netlists after the hand-off
and gave the failing macro's status word as before:

.. code-block:: text

   CHECK FAIL mbist_netlist: MBIST_STATUS 004001, fail bits 12

runs/signoff.csv was written by a further full run of the top with
``--record`` on the same databases (SIGNOFF PASS, 30 checks passed, the
record check not applicable in a recording run). The mutants' record of
``runs/function`` was not rerun, beyond the
mutant runs inside both sign-off runs.
