.. =====================================================================
.. cts_2.rst: clock-tree buffers, shared ties and the strip's density
.. =====================================================================

Top clock tree, second pass
===========================

Cause
-----

Detailed routing of ``top-route-1`` stalled on shorts in the middle of
the strip. Row by row, the middle 2.4 mm of the strip was 60% full after
placement and 77% after the tree (93% in the fullest rows), although
placement had started at 53.6%. A count of the tree database by cell
showed where the area came from:

.. code-block:: text

   sg13g2_sdfrbpq_1               2370     150504
   sg13g2_buf_16                  1121      50849
   sg13g2_tiehi                   2337      16961

The tree builder, left to choose, had taken ``sg13g2_buf_16`` for every
clock buffer. Each storage register of the FIFO has no reset, and the
kit has no flip-flop without one, so each got its own tie cell on
``RESET_B`` from the floorplan step.

Fix
---

- ``CTS_BUF_LIST`` names ``sg13g2_buf_4`` alone. Offered buf_2 to buf_8,
  the builder took buf_8 throughout (29,000 um2).
- ``flow/common/tie_share.tcl``, after global placement, merges tie
  cells of one kind within a 20-um bin onto one cell, eight loads each.
- The scan outputs are held low outside shift by an AND with
  ``scan_en`` (``flow/vtx_top/scan.tcl``), for the four-state reset
  check.

The table compares the tree databases (run ``top-cts-2``, working tree
of commit 558e4a3, 4 threads). Density is cell area over row area in the
strip between x = 600 and 3,000 um.

==============================  ============  ============
Figure                          top-cts-1     top-cts-2
==============================  ============  ============
Clock buffers                   1,121 buf_16  1,231 buf_4
Clock buffer area (um2)         50,849        17,868
Tie cells                       2,337         998
Hold buffers                    311           442
Strip middle, mean row density  77%           64%
Fullest row                     93%           86%
Setup WNS in the tree's hook    -0.12 ns      0.00 ns
==============================  ============  ============

Not checked
-----------

The clock balance with the partitions came out at +0.161 ns at the slow
corner and -0.156 ns at the fast one in the tree's hook, outside the
150-ps window at both corners. The hold buffers grew by 131.
