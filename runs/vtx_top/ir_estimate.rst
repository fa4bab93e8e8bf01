.. =====================================================================
.. ir_estimate.rst: grid-only IR estimate of the top floorplan
.. =====================================================================

Grid-only IR estimate of the top
================================

Run
---

Before placement was tuned, the top's grid was checked with the planned
currents (run ``top-ir-1``, ``make vtx_top-ir``). The supply enters at
five taps per rail on TopMetal2 along the south margin. TopMetal2 straps
run north to south over each partition's TopMetal1 supply stripes (96
straps, 835 um of width per rail), joined to them by TopVia2 arrays.

Inputs
------

The planned power is 312 mW: 130 mW for the 20 macros and 36.4 mW for
the logic of each partition and of the top, from the planned 260,000 um2
per level at 0.14 mW per 1,000 um2. That density is the top's placed
logic (25.7 mW over 235,000 um2 at the typical corner, inputs toggling
at a quarter of the cycles) plus an allowance of 30% for the clock tree.
The analysis loads 1.25 times that power, 390 mW or 325 mA. Each
partition draws its share at its supply pins. These figures are
estimates, since no workload has been simulated on a netlist yet.

Result
------

The drop at 1.25 times the planned power is below the top's share of the
budget on both rails.

.. code-block:: text

   VDD drop at 1.25x: 11.43 mV, 0.952 %, so 0.762 % at the planned power, against the top's 1.04 %: met
   VSS drop at 1.25x: 11.84 mV, 0.986 %, so 0.789 % at the planned power, against the top's 1.04 %: met

The highest current densities, against 60% of the technology LEF's DC
limit, are 28% in TopVia2 next to a tap, 26% in TopMetal1 on a partition
supply pin and 10% in the TopMetal2 straps.

Not checked
-----------

The partition's own drop and the drop with the workload's activity were
not part of this run.
