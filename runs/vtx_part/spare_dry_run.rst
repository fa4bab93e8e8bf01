.. =====================================================================
.. spare_dry_run.rst: metal-only spare cell patch on the routed partition
.. =====================================================================

Spare cell dry run on the routed partition
==========================================

1. Patch
--------

The routed partition holds 17 spare groups, four in each band between
the macros, five in the east column and four in the north band. A patch
in ``eco/spare_dry_run/patch.tcl`` (``make spare-dry-run``) wires two
spare inverters in series ahead of one load pin, so that the function
is unchanged. It reads a copy of the routed database into a flow
variant of its own, moves, adds and removes no cell, fill included,
and routes the changed nets on the existing routing with the
incremental global router and one detailed route. The variant's report,
GDS and sign-off then follow.

The load pin is found by query, on the flow's constraints and the
partition's extracted parasitics. Candidates are inputs of
combinational cells within 40 um of a group in a band between the
macros, on signal nets of at most five pins, with at least 3 ns of
setup and 0.3 ns of hold slack. The pin with the most setup slack was
``g_bank[0].u_bank/_0775_/A1``, a data input of an ``sg13g2_mux2_1``
on the net ``word_address[30]``. Its path runs from the register
``word_address[6]`` through that mux to ``b_addr[6]``, one gate between
two registers, with 6.984 ns of setup slack in a cycle of 8.333 ns and
0.303 ns of hold slack. The nearest group is ``spare_10`` at
(538.32, 625.59) um, in the band between banks 0 and 1, 37.3 um away.

The connections before and after the patch are given below.

========================  ========================  ==============================
Pin                       Before                    After
========================  ========================  ==============================
``_0775_/A1``             ``word_address[30]``      ``spare_10_patch_output``
``spare_10_inv0/A``       ``spare_10_low0`` (tie)   ``word_address[30]``
``spare_10_inv0/Y``       open                      ``spare_10_patch_middle``
``spare_10_inv1/A``       ``spare_10_low0`` (tie)   ``spare_10_patch_middle``
``spare_10_inv1/Y``       open                      ``spare_10_patch_output``
========================  ========================  ==============================

Only these two inverters and the tie net ``spare_10_low0`` lose their
dont_touch, and only in the scratch copy.

2. Runs
-------

Four runs were made, all from the same routed partition, that of
``part-route-24``, whose final DEF equals that of release 1.2
(``release_1_2``). The table
lists what each changed.

============  =======  ==========================================================
Run           Commit   Patch and route
============  =======  ==========================================================
spare-dry-1   f1329da  nearest group ``spare_10``, as in section 1
spare-dry-2   6751656  far group ``spare_06`` in the band of banks 2 and 3,
                       441.5 um south of the load, across banks 1 and 2
                       (``SPARE_DRY_GROUP=spare_06``)
spare-dry-3   6751656  as spare-dry-1, with antenna repair by jumpers only
                       after the route (working tree, not committed)
spare-dry-4   2642a1d  as spare-dry-1, with the clock nets' non-default rules
                       lifted for the route and put back afterwards
============  =======  ==========================================================

The router reached both groups. In spare-dry-2 the patch runs 404 and
426 um north and south on TopMetal1 over banks 1 and 2, since the
macros block Metal1 to Metal4, and drops to Metal5 and below only in
the bands. The detailed route ended with no violation in every run.

3. Sign-off
-----------

Each run was judged by ``eco/spare_dry_run/vtx_part_spare.toml``, which
takes the locked partition limits, the release's design file and macro
models, the variant's database and GDS, and a ``[frozen]`` table with
the unpatched routed database as start and ``keep = ["base_layers"]``.
The verdict lines of spare-dry-1 (``build/signoff/spare-dry-1``) were:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 33 s
   PASS  routing      6 of 6 items passed, 107 s
   PASS  drc          3 of 3 items passed, 383 s
   SIGNOFF PARTIAL vtx_part_spare (not signed off): 3 passed

The sign-off antenna check, run afterwards on the same variant
(``build/signoff/spare-dry-1-antenna``), failed on a net that the patch
did not touch, while the unpatched database passes it:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 9 s
           fail nets: 1 nets break an antenna rule: g_bank[3].u_scan/_0013_ on Metal2
           at g_bank[3].u_scan/group_bin[2]$_DFF_P_/D (ratio 250.46, at most 200.00)

The verdicts of all four runs are summarized below.

============  ======  =======  ====  =======  ======================
Run           frozen  routing  drc   antenna  ``nets_rerouted``
============  ======  =======  ====  =======  ======================
spare-dry-1   pass    pass     pass  fail     73
spare-dry-2   pass    pass     pass  fail     72
spare-dry-3   pass    pass     pass  fail     73
spare-dry-4   pass    pass     pass  pass     63
============  ======  =======  ====  =======  ======================

Every run reported 0 cells added, removed, resized or moved, and 0
router violations.

4. Untouched nets
-----------------

``route_diff.py`` compares the routed nets of the base and patched
DEFs shape by shape. In spare-dry-1, 4 patched nets and 49 other nets
changed, the other nets up to 616 um from the patch and 35 of them
clock nets with a non-default rule. The same incremental global route and detailed route on
the unchanged database changed 48 of those same 49 nets, so only
``net4508``, beside the patch, moved because of it. At its first
iteration the fresh router session marks 108 Metal Spacing violations
in the unchanged database (91 on Metal1, 17 on Metal2), every one of
them on a clock net with a non-default rule or against one, which the
flow's route step ended without:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:g_bank\[3\].u_scan/_0013_ net:clknet_1_1_1_g_bank\[2\].u_scan\/gated_clk
       bbox = (798.3400, 776.2600) - (798.6200, 776.4300) on Layer Metal2

The non-default rules of the clock tree double the spacing only, and
the sign-off's router check holds those nets to the LEF's spacing and
passes. Rerouting these markers lengthened the Metal2 of
``g_bank[3].u_scan/_0013_`` and broke its antenna rule. spare-dry-2
moved the same 48 nets and nothing else besides its patch.

The antenna repair of spare-dry-3 (``repair_antennas -jumper_only``)
found the violation but placed no jumper, and took 130 s. It was
dropped. spare-dry-4 lifts the rules of the 59 clock nets that the
patch does not touch for its route and puts them back. The router's
first iteration then ended with 13 violations instead of 121, and the
route changed 5 nets: the 4 patched nets and ``net4508``. A fresh
router session on the database of spare-dry-4 marks the same 108
places as on the base, none of them on a patched net.

5. Layers
---------

The per-layer shapes and lengths on the patched nets of spare-dry-4,
taken from the two final DEFs, are given below. Via1 joins Metal1 and
Metal2, Via2 joins Metal2 and Metal3.

=========================  =======  =======  ===============  ================
Net                        Via1     Via2     Metal2 um        Metal3 um
=========================  =======  =======  ===============  ================
``word_address[30]``       4 to 4   6 to 5   28.62 to 29.52   129.96 to 101.16
``spare_10_low0``          9 to 7   12 to 9  39.00 to 51.44   75.36 to 45.60
``spare_10_patch_middle``  0 to 2   0 to 2   0 to 5.04        0 to 10.08
``spare_10_patch_output``  0 to 2   0 to 2   0 to 17.70       0 to 39.36
=========================  =======  =======  ===============  ================

The GDS of the base and of each patched variant were compared in
``gds_layers.py``. Every standard cell, fill cell and macro stands in the
same place in both (32,951 instances). The layers that differ are
listed below, with the number of differing shapes of the top cell.

============  ==========================  ====================================
Run           Layers changed              Differing shapes
============  ==========================  ====================================
spare-dry-1   Metal2 to Metal5,           Metal2 136, Metal3 93, Metal4 18,
              Via1 to Via4                Metal5 5
spare-dry-2   Metal2 to TopMetal1,        Metal2 123, Metal3 84, Metal4 20,
              Via1 to TopVia1             Metal5 8, TopMetal1 2 (1,366 um2)
spare-dry-4   Metal2, Metal3, Via1, Via2  Metal2 24, Metal3 16
============  ==========================  ====================================

Metal1 drawing, pins and labels and every layer below it are the same
in all runs.

6. Timing
---------

The setup and hold slack at the load pin, read on each variant's final
database and SPEF with the flow's constraints, are given below, with
the flow's final report for the whole partition.

============  ===============  ==============  ============  ===========
Database      Load setup (ns)  Load hold (ns)  WNS (ns)      Hold WS (ns)
============  ===============  ==============  ============  ===========
Base          6.984            0.303           +0.1334       +0.0762
spare-dry-1   6.857            0.345           +0.1327       +0.0758
spare-dry-2   6.146            0.569           +0.1327       +0.0758
spare-dry-4   6.853            0.346           +0.1323       +0.0767
============  ===============  ==============  ============  ===========

The second inverter of spare-dry-2 drives 426 um of TopMetal1, with
0.42 ns of cell delay on the setup path.

7. Step times
-------------

Every step ran with 4 threads. The times below are wall-clock times.

============================  ===========  ===========  ===========  ===========
Step                          spare-dry-1  spare-dry-2  spare-dry-3  spare-dry-4
============================  ===========  ===========  ===========  ===========
Patch and route               204 s        227 s        354 s        160 s
of which detailed route       195 s        218 s        213 s        149 s
Final report and SPEF         41 s         37 s         45 s         38 s
GDS                           5 s          5 s          7 s          6 s
Sign-off frozen, routing,     385 s        373 s        369 s        349 s
drc (side by side)
of which drc                  383 s        372 s        368 s        347 s
Sign-off antenna              9 s          11 s         8 s          8 s
============================  ===========  ===========  ===========  ===========

The global route took under 1 s in every run, since the stored guides
are reused.

8. Discarding the patch
-----------------------

The patched variants lived only in ``build/``, and no release target
or configuration reads them. They were deleted after the runs with
``make spare-dry-run-clean``, and the checksums of the base variant's
``6_final.odb``, ``6_final.gds`` and ``6_final.def`` were the same after
the runs as before.

9. Not checked
--------------

- Only frozen, routing, drc and antenna were run. Slack, lvs, equiv and
  the flat timing of the top were not, and the top was not rebuilt.
- Lifting the non-default rules leaves the 58 clock nets that the router
  wrote back with their segments marked ``TAPER`` in the database (1,094
  such lines in the DEF against 521). Their shapes are unchanged, as the
  GDS comparison shows, but a later route would hold them to the LEF's
  spacing. The ``nets_rerouted`` figure of the frozen check counts
  those nets. spare-dry-1 changed such marks too (266 lines).
- The cause of the 108 markers of a fresh router session was not found.
- The doubled spacing of the clock nets beside the new wires of
  spare-dry-4 was not measured.
- No spare in the east column was used.
