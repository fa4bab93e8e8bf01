.. =====================================================================
.. macro_clock.rst: SRAM clock pins taken off the balanced tree
.. =====================================================================

SRAM clocks ahead of the register tree
======================================

Run
---

The first clock tree of the partition was built with the stock tree
builder (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100 um) from the
placed database, followed by setup and hold repair against the SDC read
again with the tree in place. Global routing then stopped:

.. code-block:: text

   [INFO CTS-0036]  inserted 68 delay buffers
   [INFO RSZ-0046] Found 564 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 604 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

The tree builder balances the 18 SRAM clock pins against the registers
behind the clock gates. It did so with chains of 10 to 14
``sg13g2_buf_16`` cells in front of every macro, which put the macro
clocks at 2.0 to 2.2 ns at the slow corner against a register mean of
1.86 ns. Every SRAM input then needed its full hold time of 0.85 to
1.05 ns as delay cells, and 604 hold buffers crowded the pin fronts of
banks 0 and 1. The congestion report named gcells beside those pin rows
with an overflow of one track each, after the incremental route that
follows ``repair_design``.

Fix
---

``flow/vtx_part/pre_cts.tcl`` cuts the macro clock pins from ``clk``
before the tree is built. ``flow/vtx_part/post_cts.tcl`` gives each
macro one clock buffer beside its clock pins, fed from the net of the
nearest clock gate. Those nets run about 1 ns ahead of the registers at
the slow corner, so the SRAM inputs meet hold with few delay cells and
the SRAM read paths gain the same time.

Result
------

The table compares the two trees on the same placement.

==================================  ===============  ===============
Figure                              Balanced macros  Early macros
==================================  ===============  ===============
Tree delay buffers                  68               12
Hold endpoints after the tree       564              92
Hold buffers after the tree         604              92
Hold buffers at global route        not reached      144
Global route overflow               stopped          0
Setup WNS at global route (slow)    not reached      +0.18 ns
==================================  ===============  ===============

Not checked in this run: timing after extraction, which the routed
runs that follow report.
