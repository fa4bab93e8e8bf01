.. =====================================================================
.. place_1.rst: first placements of the top level
.. =====================================================================

Top trial placement
===================

Run
---

The top was synthesized with the partitions as hardened blocks, read
through their LEF abstract and one Liberty view per corner written from
the placed partition. Four partitions stand R0 under a 117-um logic
strip, with 34-um channels and a 41.6-um south margin. The first
placement (``top-place-1``) missed the limit of -0.42 ns:

.. code-block:: text

   mode func at slow_1p08V_125C
   wns max -0.42

Diagnosis
---------

The worst paths ended on ``u_merge.stage_bin`` and ``u_merge.stage_sum``,
through the merge's compare of 16 peaks. One ``o21ai_1`` on that path
drove a long wire with a 1.3-ns slew, which repair had left because the
slew was inside the cell's limit.

Fix
---

``SLEW_MARGIN`` was set to 50 in the top configuration, so that repair
resizes drivers well inside their limits. The second placement
(``top-place-2``) gave -0.09 ns (TNS -0.14 ns) in ``func`` and ``bist``
and +0.39 ns in ``shift``. The clean-checkout placement at a later commit
(``top-place-ci``) gave +0.03 ns in ``func`` and ``bist`` and +0.10 ns in
``shift``, with the same endpoints the worst.

=============  ==============  ==============  ==============
Run            func WNS (ns)   shift WNS (ns)  Cells placed
=============  ==============  ==============  ==============
top-place-1    -0.42           \-              \-
top-place-2    -0.09           +0.39           11,969
top-place-ci   +0.03           +0.10           11,954
=============  ==============  ==============  ==============

The flow's own placement report reads -4.77 ns. That path runs from
``scan_en`` to ``u_part3/scan_en`` and comes from the flow SDC, which
leaves ``scan_en`` free so that shift paths get hold repair. Every
sign-off mode holds ``scan_en`` by case analysis, so that path is not
timed there.

Scan
----

Eight top segments of 291 to 294 flops stand in front of the partition
chains of 796, so the chains measure 1,087 to 1,090 flops (0.28% apart).
The 84 TAP registers stay off the chains.

Not checked
-----------

The merge compare is still the longest path of the top and has little
margin. Clock tree, routing and flat timing across both levels were not
part of these runs.
