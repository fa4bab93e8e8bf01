.. =====================================================================
.. mutant_baseline.rst: bench failing on the RTL as Yosys reads it
.. =====================================================================

Mutant baseline on the RTL as Yosys reads it
============================================

Run
---

The first mutant check ran the bench with no mutant on the RTL as Yosys
reads it, and every run failed while the same bench passed on the RTL:

.. code-block:: text

   BENCH FAIL at 11159.2 ns, cycle 1339: primitive word 0 is a0720000,
   expected a0720028 (tag 519/519 vertex 64/64 sum 0/40)

Diagnosis
---------

Traces of both runs first differed at the updated word of every
histogram bank. The RTL wrote the incremented byte with a variable
part-select (``updated[8*modify_byte +: 8]``). Yosys writes that back as
a select whose start lies below bit 0 of an 8-bit signal, which the
language defines, and the simulator ignored the negative start, so every
bin stayed at zero. An Icarus run and Yosys's own evaluation of the same
netlist were correct, and the synthesized netlist passed all ten bench
runs in a gate-level simulation.

Fix
---

The byte is now selected by comparing each byte position with the
selected one, proved equal to the old form by Yosys. The mutant check
then passed its bars.

===============  ==========  ==============  ==========
Check            Before      After           Bar
===============  ==========  ==============  ==========
baseline runs    0 of 10     10 of 10        10 of 10
all mutants      \-          26 of 30        26
control mutants  \-          15 of 20        14
===============  ==========  ==============  ==========

The survivors then got sharper bench runs (a next-edge read check in the
bank SRAM model, bypass windows in the ``bins`` run, stuck-at, coupling
and read-after-read faults in the MBIST runs), which brought the counts
to 28 of 30 and 18 of 20.
