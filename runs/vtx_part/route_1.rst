.. =====================================================================
.. route_1.rst: routed partition from first route to sign-off
.. =====================================================================

Routed partition
================

Runs
----

Four routed databases of the partition were taken through sign-off, each
from the clock tree of ``macro_clock`` with the changes below. The table
gives sign-off's own figures (setup at ``slow_1p08V_125C``, hold at
``fast_1p32V_m40C``, the worst of the three modes).

======  ======================================  ========  ========  =================  =================
Run     Change                                  Setup     Hold      Port skew (slow)   Electrical misses
======  ======================================  ========  ========  =================  =================
1       first route                             -0.093    -0.024    0.41 ns            46 slew, 27 cap
2       Metal3 0.40, margins 30, clock repair   +0.413    -0.084    0.59 ns            4 slew, 2 cap
3       margins 40, hold margin 0.15            +0.053    +0.029    0.28 ns            4 slew
4       Metal5 capacitance from extraction      +0.463    +0.069    0.33 ns            none
======  ======================================  ========  ========  =================  =================

Run 1
-----

The flow's own report gave +0.27 ns of setup slack. Sign-off, with its
own extraction, found 46 pins over the slew limit at the slow corner
(worst 3.58 ns on ``offset[8]`` against 2.51 ns), a clock slew of 415 ps
at the typical corner against 150 ps, and a gating setup miss at bank
3's clock gate. The long nets had been routed around the macro stack
(``topmetal1_crossing``). Two clock nets of the register tree ran from
the band between banks 0 and 1 to leaf buffers and one flop in the
north band, over 1,600 um of wire each.

Run 2
-----

``repair_clock_nets -max_wire_length 400`` after the tree split 30 long
clock wires with 32 buffers, and ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 30
were set. The first global route of this run overflowed by one track in
four gcells along x = 684 um, where the band between banks 0 and 1 opens
into the east channel. Metal3 is the only horizontal layer there below
the straps, so its adjustment went from 0.50 to 0.40 in
``flow/common/route_layers.tcl``, and the route then had no overflow.

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.084145 ns, g_bank[0].u_bank/last_word[27]$_DFFE_PP_/Q
        to u_time_table/read_data[28]$_DFF_P_/SCD; 6 of 3962 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk: 0.59439 ns (at most 0.5),
        pk_peak[6]$_DFFE_PP_/CLK at 2.627, mean 2.033; 11 of 145 port registers over

The hold miss is a scan path from bank 0's gated tree to the time
table's read registers. The flow had repaired it to +0.05 ns at global
route, but the register tree's branch over the macro stack came out
0.13 ns later after extraction than estimated. The same branch carried
the eleven late port registers.

Run 3
-----

``HOLD_SLACK_MARGIN`` went to 0.15 ns, to cover that 0.13 ns, and the
repair margins to 40. This added 665 hold buffers over the two repairs
and left setup at +0.053 ns, but hold, port skew and capacitance passed.
The four slew misses that remained were on one net, an ``sg13g2_a21oi_1``
in the east channel driving ``g_bank[1].u_bank/b_din[14]`` 630 um west,
at 2.71 ns after extraction.

A least-squares fit of the extracted capacitance of 3,225 routed nets
against their length on each layer showed the cause:

=========  =================  =================  =====
Layer      Platform (fF/um)   Fitted (fF/um)     Ratio
=========  =================  =================  =====
Metal2     0.169              0.122              0.72
Metal3     0.183              0.167              0.91
Metal4     0.166              0.176              1.06
Metal5     0.086              0.189              2.20
=========  =================  =================  =====

Run 4
-----

``flow/vtx_part/layer_rc.tcl`` gives Metal5 the fitted capacitance and
keeps the platform's other figures. Repair at global route then found
111 slew and 45 capacitance misses, where it had found 62 and 30, and
inserted 79 hold buffers. Setup was +0.13 ns at global route and
+0.463 ns at sign-off, hold +0.069 ns, and every check passed but
``record``, which needs a row in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       15 of 15 items passed
   SIGNOFF FAIL vtx_part (not signed off): 28 passed; failed: record

Run 5
-----

The RTL then lost its assertions, with the synthesized logic unchanged,
and ``make vtx_part-final`` rebuilt the partition from synthesis in 15
minutes. The database, its figures and sign-off's verdict equalled run
4's: setup +0.4634 ns, hold +0.0690 ns, 28 checks passed and ``record``
failed for want of a row.

Clock tree of the final database
--------------------------------

The insertion delay from the clock pin to the 1,592 registers is given
below, with the partition's 5% late derate and no driving cell on the
clock pin, as ``make vtx_part-views`` reports it. The macros and clock
gates are clocked about 1 ns ahead of the registers on purpose
(``macro_clock``) and are left out.

=================  ==========  ==========  ==========
Corner             Mean (ns)   Min (ns)    Max (ns)
=================  ==========  ==========  ==========
slow_1p08V_125C    1.930       1.608       2.574
typ_1p20V_25C      1.289       1.026       1.768
fast_1p32V_m40C    0.928       0.710       1.295
=================  ==========  ==========  ==========

Sign-off gave a clock latency of 1.949 ns and a clock skew of 1.007 ns
at the slow corner, port registers within 0.329 ns of the mean (limit
0.5 ns) and a worst clock slew of 109 ps at the typical corner. The
spread comes from the register tree's branches that cross the macro
stack and from the lane clock gate's subtree, which arrive latest.

Not checked here: flat timing with the top, which needs the top's
database on these views.
