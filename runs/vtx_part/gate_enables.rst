.. =====================================================================
.. gate_enables.rst: setup into the bank gates and port skew
.. =====================================================================

Setup into the bank clock gates and port skew
=============================================

Runs
----

The partition of commit bdf0e7e was built again on a new machine with
an empty build folder (``part-route-18``, 8 threads, 17 min to its
views). It repeated ``part-route-16`` to the digit, and its sign-off
failed on the same two items:

.. code-block:: text

   FAIL  slack        setup -0.11889 ns at slow, reset$_DFF_P_/Q to g_bank[2].u_bank/u_gate/u_cell/GATE
   FAIL  clocks       port_skew 0.578 ns (at most 0.5), u_mbist/table_expect[1]$_DFF_P_/CLK at 2.816, mean 2.238

Diagnosis
---------

The failing setup path crosses the partition from the edge register
``reset`` (north band) to the enable of bank 2's clock gate. Its data
path at slow, read on the flow's extraction at the sign-off's
capacitance, is listed below. The two hold delay cells take 1.74 ns,
and the gate takes its clock 1.0 ns before the registers.

.. code-block:: text

   2.469 ^ reset$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
   2.830 v reset$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   3.467 v hold5405/X (sg13g2_dlygate4sd3_1)
   4.573 v hold5401/X (sg13g2_dlygate4sd3_1)
   7.109 v place4309/X (sg13g2_buf_1)            five buffers of the fanout tree
   8.910 v g_bank[2].u_bank/_0878_/Y (sg13g2_nand2_1)
   8.963 v g_bank[2].u_bank/u_gate/u_cell/GATE (sg13g2_slgcp_1)
   9.462 ^ g_bank[2].u_bank/u_gate/u_cell/CLK, required 8.717

Both delay cells came from hold repair after global routing. The
registers that ``reset`` clears synchronously need hold delay at fast,
since the edge registers come 64 ps before the others there, and the
repair puts its cell on the first net of the path that it may change,
which is ``reset`` itself. The flow's own last report gave this path
+0.08 ns on its nominal extraction, so no later repair saw it.

The port skew register ``u_mbist/table_expect[1]`` is not an edge
register. It was the first flop of scan chain 0, and sign-off times
``scan_in[0]`` into its scan input in every mode, so it counts as a
port register. It sits behind the MBIST clock gate, 0.58 ns after the
registers' mean at slow.

Fixes
-----

A first trial (``part-route-19``) gave the routed estimates each
corner's capacitance, as the top already does, and started each chain
at the ungated edge register nearest to its ``scan_in`` pin. Hold
repair still put two delay cells on ``reset``, and the bank gate path
read -0.329 ns on the flow's extraction at slow. It was not signed off.

The fix that held (``part-route-20``, then commit a79cf3d) replaces the
flow's timing repair after the tree and after global routing by setup
repair followed by hold repair with every net into a clock gate enable
held untouched (``flow/vtx_part/gate_enables.tcl``). Before the hold
repair, each such net hands its other loads to a buffer of its own, so
that hold delay can still go on their side. A trial of the hold repair
alone on the tree database of ``part-route-18`` showed the effect at
global route:

.. code-block:: text

   without the held nets   426 hold endpoints, 158 cells, 13 of them fed from a net into an enable
   held, no split          RSZ-0064, 0.49 ns of hold left unrepaired
   held and split          [INFO FLW-0980] 139 nets into clock gate enables, 91 split from other loads
                           bank gate paths +3.14 to +4.32 ns, hold repaired to the margin

The net into each GATE pin stays free, since the MBIST gate's own hold
check needs a delay cell there. Commit a79cf3d also keeps a split
buffer from being split again at the second repair, which the trial
build did on 91 nets.

Results
-------

The sign-off of ``part-route-20`` (``part-signoff-11``) passed every
item except the two pending rows of the misses, which it reported as
clear. Commit a79cf3d, with the split guard, was built again
(``part-route-21``) and missed hold by 6 ps at fast. Commit a2ace71
gives the fast corner its nominal capacitance at global route again
(``flow/vtx_part/layer_rc.tcl``), and its build (``part-route-22``)
passes sign-off with 29 checks (``part-signoff-13``, a recording run
whose figures are in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS vtx_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Partition before and after

   ============================  ====================  ====================  ====================
   Figure                        part-signoff-10       part-signoff-11       part-signoff-13
   ============================  ====================  ====================  ====================
   Setup at slow                 -0.119 ns             +0.521 ns             +0.539 ns
   Hold at fast                  +0.111 ns             +0.013 ns             +0.003 ns
   Port skew at slow             0.578 ns              0.160 ns              0.169 ns
   Port registers                143 and one           143                   143
   Edge registers, slow, fast    2.105, 0.913 ns       2.093, 0.909 ns       2.098, 0.912 ns
   Standard-cell area            252,898 um2           252,220 um2           251,821 um2
   ============================  ====================  ====================  ====================

Hold at fast is now the smallest margin of the partition, on
``u_time_table/read_data[57]`` into ``g_lane[7].u_lane/bin[0]``. The
capture register hangs behind the lanes' clock gate, whose clock comes
through two repeaters of the tree's long wires (0.200 and 0.244 ns at
fast on part-route-21), and the flow's hold repair, with a margin of
0.15 ns, did not see that path short. Why the estimate missed it by
that much was not traced, and the margin of 3 ps is listed as a
weakness.
