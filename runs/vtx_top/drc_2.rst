.. =====================================================================
.. drc_2.rst: top DRC with the partition's own run named
.. =====================================================================

Top DRC with the partition's sign-off run named
===============================================

Run
---

The top's full sign-off run ``top-signoff-1`` ran drc before the
partition's ``[[macro]]`` entry named the partition's own passing run,
so the deck read the partition GDS flat, kit SRAMs included, and
reported 4,096 off-grid Metal1 pin markers inside those SRAMs. Run
``top-drc-2`` repeated drc alone on the same databases (commit dd54de8),
with the configuration of commit 31523e1, in its own output folder:

.. code-block:: text

   signoff run signoff/vtx_top.toml -j 4 --only drc --out build/signoff/vtx_top.drc

   PASS  drc          3 of 3 items passed, 779 s
           note: black boxes, not checked inside: vtx_part (passed in build/signoff/vtx_part.full/report.json)
           note: density was not checked
           note: nothing fails under the pending row vtx_top:drc:rule/metal1_pin_Offgrid in signoff 1.6d: remove the row if its fault is mended

Diagnosis
---------

With the partition's passing run named, the command takes the partition
as a signed-off block, checks the top's own shapes and the partition's
outline, and reads no SRAM internals. The markers of ``top-signoff-1``
came from reading the partition flat, not from a fault of the command,
so the ``tool:`` row did not stand. Whether 4,096 was a cap of the report
is moot, since no marker is left to count.

Fix
---

The pending row for ``vtx_top:drc:rule/metal1_pin_Offgrid`` is removed.
The deck's run time fell from 2 h 6 min to 13 min.

The table compares the two runs.

=======================  ===============  ==============
Figure                   top-signoff-1    top-drc-2
=======================  ===============  ==============
Partition GDS read as    drawn, flat      signed-off block
Deck rules run           862              862
Markers                  4,096            0
drc time                 2 h 6 min        13 min
=======================  ===============  ==============
