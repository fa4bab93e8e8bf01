.. =====================================================================
.. grt_1.rst: global routing of the top
.. =====================================================================

Top global route
================

Congestion in the strip
-----------------------

The partitions block Metal1 to TopMetal1 over 85% of the die and the
straps take most of TopMetal2 over them, so every horizontal wire of
the top runs in the 117-um strip. With the common layer adjustments
(Metal3 0.5, the others 0.15) the first global route did not converge.
After 15 passes the overflow stood at 5,035 tracks in the middle
1.75 mm of the strip, and 6,567 more where nets had been pushed over the
partitions, where the horizontal capacity is zero. The router then began
to drop the trunk's wide rule:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_trunk_root

In the overflowing cells of the strip, clock nets of the FIFO entries
made up 36% of the wires (8,943 of 24,996 net crossings), the repair
buffers' nets 33% and the FIFO data 9%. Each of the 48 entry trees spans
the FIFO's 1.3 mm, because the placer lays the entries out bit slice by
bit slice.

``pre_global_route.tcl`` lowers the adjustment of Metal3 and Metal5 for
the top alone:

==================================  ==========  ==========  ==========
Run                                 Metal3 0.5  0.15        0.05, M5 0.05
==================================  ==========  ==========  ==========
Strip overflow after 10 passes      6,717       1,511       35
Overflow at the end                 not run out not run out 0
Global route time                   stopped     stopped     47 s
==================================  ==========  ==========  ==========

The last overflow of that run sat on the four nets from the trunk's last
buffers into the partition pins, at 300 tracks each: the pins lie in the
partition's blocked edge, where the wide rule has no room. Those four
nets of a few micrometres keep the default rule, and the route then
ended with no overflow.

Faults found on the way
-----------------------

``set_dont_touch`` on the partition nets, meant to keep repair from
splitting a diode from its pin, stopped timing repair:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm _09817_/A of dont_touch net bist_done\[2\]

The diodes now go in at the start of detailed routing, after the last
repair, with an incremental global route (``partition_diodes.tcl``):
518 diodes on 520 partition nets.

The flow SDC leaves ``scan_en`` and ``test_mode`` free. Timed at the
functional period, their nets missed by up to 5.16 ns at ``u_part3/scan_en``
and held repair at global route for over ten minutes. Each sign-off mode
fixes them by case analysis, so the flow SDC now gives them no setup
check. The same free ``test_mode`` exposed a fault of the sign-off
constraints: the 4-ns bound on ``rst_n``, meant for the wire to the
synchronizer, also covered the whole reset tree behind the test-mode
mux, which missed by 2.03 ns in ``shift``. In test mode the bound is now
one period.

Repair after global routing
---------------------------

On global-route parasitics, gates left at 1.2 ns of slew on long strip
nets (``u_decoder.word_valid`` drove 0.136 pF at 0.86 ns) made decoder
paths 1.1 ns late, and setup repair did not move them in 370 steps. The
flow SDC now limits slew to 1.2 ns, which the slew margin halves, and
placement buffered 561 more nets. Repair on the global route still did
not converge: ``repair_design`` took 569 s for 169 buffers, and setup
repair went from -1.03 to -2.01 ns in its first 20 steps. The flow now
skips repair after global routing (``SKIP_INCREMENTAL_REPAIR``) and the
tree's repair stands. In ``func`` the tree's database met setup at the
slow corner on placement parasitics except four FIFO clock gates, the
worst at -0.16 ns.

Not checked
-----------

These runs used views of the partition's tree, not of its routed
database. Timing after global routing was not measured in the sign-off
modes.
