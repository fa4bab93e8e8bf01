.. =====================================================================
.. place_1.rst: first placement of the partition
.. =====================================================================

Partition trial placement
=========================

Run
---

The partition was synthesized at full size with eight lanes, floorplanned
on the macro stack of the specification and placed with scan flops and
clock gates in (runs ``part-place-1`` and ``part-place-ci``).

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 0.98
   clk period_min = 7.35 fmax = 136.00

Cell count and lanes
--------------------

Synthesis gave 10,803 cells with the five macros, 10,411 without the 392
ABC buffers, against the 13,000 planned for a partition. Fewer lanes
would take the count further from the plan, so ``LANES`` stays at 8.
Placement brought the count to 13,785 standard cells (206,063 um2). Of
these, 2,049 are tie-high cells on the reset pins of flops that have no
reset, one per flop, which repair does not share.

Floorplan
---------

At 54% of the placeable area, the synthesized logic needs about 382,000
um2. With the 900-um width and the two 127-um bank bands kept, the logic
band under the north pins comes out at 73 um, not the 150 um estimated
before synthesis, and the outline at 900 x 1,096.2 um. The target check
measured 53.9% (206,087 um2 of cells over 382,164 um2 placeable).

The placer put the peak-scan logic of all four banks in the east channel
beside the banks, because the bank bands fill with the read-modify-write
logic. Timing is met there, but the bands are not used as the
specification describes, and this is to be looked at again with the clock
tree and routing.

Timing
------

The worst setup path is the time-table read into its read register
(arrival 6.77 ns, required 7.75 ns), the path of finding R7. Hold at the
fast corner was -0.28 ns at the SRAM inputs (``A_BM``, ``B_DIN``), as
expected before the clock tree and hold repair.

Not checked
-----------

Clock tree, routing, IR drop and current density were not part of this
run.
