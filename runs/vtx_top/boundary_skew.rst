.. =====================================================================
.. boundary_skew.rst: attempts at the flat check's boundary skew
.. =====================================================================

Boundary skew across the partition edge
=======================================

1. Target and cause
-------------------

The flat timing check judges every register pair across a partition's
edge and allows 150 ps between their clock arrivals, the budget of the
specification's clocking section (9.3). The top's mean against the
partitions' boundary registers passes that budget at both corners
(clock balance, 0.108 ns at slow and 0.065 ns at fast on
``top-route-8``). The pairs do not, for two reasons that add up.

- The two sides scale differently between the corners. Measured on the
  routed databases, the partition side (trunk and partition tree) is
  2.17 times later at slow than at fast, since its tree is built of
  lightly loaded ``sg13g2_buf_16`` (2.2 to 2.3) with two long-wire
  stages (1.8). The top's registers are 2.35 times later, since its
  tree is ``sg13g2_buf_8`` (2.3 to 2.45) and its delay cells
  ``dlygate4sd1`` and ``buf_2`` (2.5 to 2.55). A balance that meets one
  corner therefore misses the other, and the best compromise leaves
  the top late at slow and early at fast.
- The routed top spreads its boundary registers over about 0.2 ns at
  each corner, twice the spread that the tree's estimate gave.

One pair stands out: in each mode the check also times the scan path
from ``u_part3``'s last chain register into the first flop of the top's
segment (``u_fifo.g_entry[10].entry[16]``), a FIFO register behind an
entry's clock gate, whose tree the trim cannot delay without breaking
the gate's enable timing. It arrives 0.27 ns (slow) and 0.30 ns (fast)
before the partition's register, the worst figure of every run.

2. Attempts
-----------

The table lists the attempts, each a different clock plan of the top.

.. table:: Attempts at the boundary skew

   ==============  =======  ================================================  ==============================
   Run             Commit   Clock plan                                        Boundary skew (worst)
   ==============  =======  ================================================  ==============================
   top-route-4     32159bc  Tree balanced to the partition view's boundary    0.696 ns at slow
                            insertion by a delay chain ahead of the top's
                            tree (``vtx_top/route_4``)
   top-route-8     d3a9d92  Estimates fitted to the sign-off extraction,      -0.268 ns (slow), -0.301 ns
                            wires cut at 500 um, slew buffers, delay cells    (typ), -0.299 ns (fast)
                            from the port down, balance by the larger
                            corner error (``vtx_top/clock_plan``)
   top-route-11    2ece627  As ``top-route-8`` with the tree of               no routed result
                            ``sg13g2_buf_16``, the trunk's buffer, so that
                            both sides scale alike
   top-route-12    2ece627  As ``top-route-11``, each scan segment starting   -0.203 ns (slow), -0.155 ns
                            at the spine register nearest to the              (fast), with setup -0.652 ns
                            partition's scan output
   ==============  =======  ================================================  ==============================

3. The tree of sg13g2_buf_16
----------------------------

These runs ran on working trees of commit 2ece627, from the placed
database of ``top-route-8`` (its global placement for
``top-route-12``, whose scan stitch comes after it). A first trial
(``top-cts-3``) built every clock cell of the top from
``sg13g2_buf_16``, the delay cells included. The tree's estimate then
balanced both corners (+0.025 ns at slow, -0.009 ns at fast, against
+0.072 and -0.099 ns for ``top-route-8``), but legalising 556 delay
cells of that size in the strip moved the merge's logic apart. Its
compare path, +0.61 ns with ideal clocks at placement, read -6.65 ns on
the tree database, with the loads of its gates up to four times larger,
and the trial was stopped before global routing.

``top-route-11`` kept the small delay cells and used ``sg13g2_buf_16``
for the tree alone. The tree's estimate came to +0.039 ns at slow and
-0.039 ns at fast, the register spread (10% to 90%) to 0.125 ns at slow,
and the worst setup after the tree to -1.22 ns on a FIFO gate as before.
``top-route-12`` added the scan segment starts (each first register
chosen 15 to 159 um from the partition's scan output) and balanced to
+0.016 ns at slow and -0.048 ns at fast. Both routed poorly: the larger
buffers lengthened the wiring by 8% and 12% (1,529,916 and 1,591,058 um
against 1,419,897 um after the same iterations), and ``top-route-11``
stood at 452 violations after six iterations when it was stopped.
``top-route-12`` reached no violation after 48 min of detailed routing,
one iteration of it 32 min on a single worker, against 8 min for the
tree of ``sg13g2_buf_8``. Its routed database, before the ECO, was
finished and judged by the sign-off's slack check and the flat check in
``func`` and ``shift`` at slow and fast:

.. code-block:: text

   figures: period_ns=8.333 setup_slack_ns=-0.65244 hold_slack_ns=0.019405
   CHECK FAIL flat_timing func slow_1p08V_125C: setup WNS -0.652 ns; boundary skew -0.203 ns over 0.150
   CHECK FAIL flat_timing func fast_1p32V_m40C: boundary skew -0.155 ns over 0.150

The scan pairs no longer stand out, and the pairs range from -0.203 to
+0.168 ns at slow and from -0.155 to +0.078 ns at fast. The worst pairs
are a spine register clocked 0.2 ns after a partition's address
register at slow, and at fast a scan pair into a spine register. Setup
misses on 51 endpoints, worst from the FIFO's read pointer into the
spine (-0.652 ns) and then the merge's compare paths (-0.487 ns).

4. Where it stands
------------------

The target stays open. ``top-route-12`` came closest (0.203 ns) but
misses setup by 0.652 ns and routes six times slower, so the release
keeps the tree of ``top-route-8`` and its figure of 0.30 ns. A tree
that scales as the partition side does needs buffers of the trunk's kind without the area
that ``sg13g2_buf_16`` takes in the strip, for example such buffers
only on the upper levels of the tree with room set aside for them, and
the routed spread needs a trim measured on the routed wires.

5. Fourth attempt: both sides built alike
-----------------------------------------

The clock path of a partition edge register in the routed partition of
``part-route-11`` shows why the two sides scaled apart. The edge tree
hung on the partition's main tree, behind two buffers that each drive a
long wire:

.. code-block:: text

   stage                                   slow (ns)  fast (ns)  ratio
   input buffer beside the clk pin          0.135      0.054     2.50
   main root, driving a long wire           0.223      0.121     1.84
   first branch buffer                      0.131      0.052     2.52
   repeater on a long wire                  0.296      0.167     1.77
   leaf and four tree-builder delay cells   0.657      0.306     2.15
   edge root and five edge-tree levels      0.734      0.323     2.27
   total                                    2.178      1.008     2.16

Everything the top can add to its own side scales by 2.3 to 2.5. The
plan of this attempt (specification, section 9.3) takes the partition's
edge root off the main tree, feeds it from the ``clk`` pin through delay
cells, and leaves both sides of every boundary pair built of clock cells
of the same kind. It also balances the top on its own edge registers
alone, ends each partition chain and starts each top segment on an edge
register, and trims on the routed top any top edge register that
routing left more than 80 ps early. The plan was reviewed before the
release build (``doc/design_review.rst``, section 5), and the review's
finding K1 led to the partition chain ends.

The runs on the way were built in working trees of commit dcaf3d9 and
are listed below.

.. table:: Runs of the fourth attempt

   ==============  ======================================================  ====================================
   Run             Change                                                  Result
   ==============  ======================================================  ====================================
   part-route-12   Edge root fed from the ``clk`` pin, three delay cells   Edge registers 1.758 ns (slow) and
                   set on the placement estimate                           0.754 ns (fast), 0.30 ns ahead of
                                                                           the other registers at slow; hold
                                                                           repair put three delay cells on
                                                                           ``reset``, setup -0.296 ns into a
                                                                           bank clock gate (sign-off timing)
   top-route-15    Top on ``part-route-12``, balanced on its edge          Balance -0.006 ns (slow), -0.037 ns
                   registers, scan segments from spine registers           (fast); sign-off timing setup
                                                                           +0.021 ns, hold +0.038 ns; flat
                                                                           skew -0.676 ns (slow), -0.455 ns
                                                                           (fast) on the scan pairs
   part-route-13   Edge estimate scaled by 0.86, the routed against the    Superseded before its views
                   estimated figure of ``part-route-12``
   part-route-14   Scan outputs counted as edge ports                      Stopped in routing: the chain's last
                                                                           flop sits behind the MBIST clock gate
                                                                           and cannot join the edge tree
   part-route-15   Each partition chain ends at an ungated edge register   Estimate 2.048 ns (slow), 0.898 ns
                                                                           (fast) after scaling, against 2.027
                                                                           and 0.948 ns for the other registers
   ==============  ======================================================  ====================================

The flat check of ``top-route-15`` read on both levels' sign-off timing
runs separates the parts of the miss. Without the scan pairs, the top's
edge registers lay at slow from -0.246 to +0.135 ns around the
partitions' edge registers (median +0.045 ns), and at fast from -0.138
to +0.006 ns (median -0.043 ns). The swing between the corners had
fallen from about 0.23 ns to 0.09 ns. The partitions' edge registers
spread over 25 ps at slow and 20 ps at fast. The scan pairs came from
``u_mbist/fail[0]``, the last flop of each partition's chain 0, which
sits behind the MBIST clock gate 0.28 ns after the edge registers at
slow:

.. code-block:: text

   worst -0.676 ns, u_part2/u_mbist/fail[0]$_SDFF_PP0_/CLK (3.431 ns) to u_spine.bc_data[79]$_DFFE_PP_/CLK (2.755 ns)
   u_spine.bc_data[91]$_DFFE_PP_/CLK u_part2/residual_base[2]$_SDFFE_PP0P_/CLK 2.518 2.780 0.262

Seventeen top edge registers in four leaf groups lay 0.07 to 0.25 ns
early at slow. The ECO's trim, tried on the routed database of
``top-route-15`` with its sign-off parasitics, chose a delay cell for
each of them and left each within 0.07 ns at both corners.

6. Clean build of commit 882cf7c
--------------------------------

Commit 882cf7c was built from a clean checkout with an empty build
folder by ``make signoff`` (runs ``part-route-16`` and ``top-route-16``,
judged by ``part-signoff-10`` and ``top-signoff-9``). The partition's
views state its edge registers as follows:

.. code-block:: text

   [INFO FLW-0963] Edge registers at slow: 143, mean 2.105 ns, min 2.094, max 2.114
   [INFO FLW-0963] Edge registers at typ: 143, mean 1.330 ns, min 1.322, max 1.337
   [INFO FLW-0963] Edge registers at fast: 143, mean 0.913 ns, min 0.907, max 0.918
   [INFO FLW-0961] Insertion delay at slow over 1592 registers: mean 2.116 ns, min 1.695, max 2.728
   [INFO FLW-0961] Insertion delay at fast over 1592 registers: mean 0.977 ns, min 0.784, max 1.331

The top's tree balanced on its 481 edge registers, and its ECO found
none of them early enough to trim:

.. code-block:: text

   [INFO FLW-0956] top registers against partition registers: -0.042 ns slow, -0.069 ns fast
   [INFO FLW-0971] before the ECO: setup -0.129 ns, hold 0.028 ns, 0 slew, 0 capacitance items
   [INFO FLW-0977] 0 edge registers to trim
   [INFO FLW-0971] after the ECO: setup 0.012 ns, hold 0.027 ns, 0 slew, 0 capacitance items

The flat check (``make check-flat`` on the outputs of both sign-off
runs) gave the results below.

.. code-block:: text

   CHECK FAIL flat_timing func slow_1p08V_125C: setup WNS -0.094 ns; boundary skew 0.168 ns over 0.150
   CHECK PASS flat_timing func typ_1p20V_25C: setup WNS 2.049 ns (not judged), hold WNS 0.065 ns, boundary skew -0.094 of 0.150 ns
   CHECK PASS flat_timing func fast_1p32V_m40C: setup WNS 3.002 ns (not judged), hold WNS 0.027 ns, boundary skew -0.118 of 0.150 ns
   worst 0.168 ns, u_part1/pk_peak[23]$_DFFE_PP_/CLK (3.015 ns) to u_merge.peak[103]$_DFF_P_/CLK (3.183 ns)

The ``bist`` and ``shift`` runs gave the same figures at each corner.

.. table:: Boundary skew before and after, worst pair of each run

   =======  ============================  ============================  =================================
   Corner   Release 1.0 (top-route-14)    Build of 882cf7c              Range of pairs, 882cf7c
   =======  ============================  ============================  =================================
   slow     -0.268 ns                     0.168 ns                      -0.142 to +0.168 ns
   typ      -0.301 ns                     -0.094 ns                     -0.094 to +0.056 ns
   fast     -0.299 ns                     -0.118 ns                     -0.118 to +0.087 ns
   =======  ============================  ============================  =================================

The scan pairs are no longer the worst. Both sides now scale alike to
within about 0.1 ns between the corners: at slow the top's merge
registers stand up to 0.17 ns after the partitions' edge registers, at
fast the pairs into the top lie from -0.118 to -0.014 ns. The balance
had estimated the top 0.042 ns early at slow, so routing moved the top's
side about 0.09 ns later at slow against its estimate. The project's clock balance check, which reads the
flow's extraction of the routed top at each corner's capacitance, gave
0.014 ns at slow and 0.041 ns at fast on the same database. The two
checks differ by about 0.1 ns on the top's side at slow, and whether the
extraction or the partition's view against its netlist causes it was
not traced.
The other project checks of the build passed (scan shift, MBIST, reset,
drop, current density, trunks, the stricter antenna check with no item
at either level, pins, DRC marker places, utilization). The setup miss
of the slow runs is the partition's own path from ``reset`` to bank 2's
clock gate, in each of the four copies.

The partition's own sign-off fails on two items that the plan brought:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.11889 ns (at least 0), reset$_DFF_P_/Q to g_bank[2].u_bank/u_gate/u_cell/GATE
   fail port_skew/func/slow_1p08V_125C/clk: 0.57764 ns (at most 0.5), u_mbist/table_expect[1]$_DFF_P_/CLK at 2.816, mean 2.238

The edge registers come 64 ps before the other registers at fast and
share only the ``clk`` pin with them, so hold repair put two
``sg13g2_dlygate4sd3_1`` on ``reset`` (1.74 ns at slow), which then
reaches the bank clock gate 0.119 ns late. A trial build with a repair
setup margin of 0.2 ns (``part-route-17``, working tree of 882cf7c)
left -0.023 ns, and the port skew at 0.595 ns. The port skew's cause, a
main-tree register 0.28 ns later than in release 1.0, was not found.

The top's worst setup path is the merge's compare in both builds, from
a register of the running best's peak to a register of the stage bin
through a chain of about 30 gates and 8 repeaters in one cycle. Its
capture register takes the clock earlier than its launch register, and
that skew takes about a third of a nanosecond from it, as listed below
(slow corner, ``func``).

.. table:: Worst setup path of the top

   ================  ==========================================  ==========================================
   Figure            Release 1.0 (top-signoff-8)                 Build of 882cf7c (top-signoff-9)
   ================  ==========================================  ==========================================
   Path              ``u_merge.peak[171]`` to                    ``u_merge.peak[34]`` to
                     ``u_merge.stage_bin[20]``                   ``u_merge.stage_bin[5]``
   Slack             +0.054 ns                                   +0.012 ns
   Cells             39 (31 gates, 8 repeaters)                  not counted         
   Launch clock      3.393 ns                                    3.263 ns
   Capture clock     2.841 ns                                    2.898 ns
   Data, Q to D      6.83 ns                                     7.48 ns
   ================  ==========================================  ==========================================

The fourth plan did not cost this path setup through the clock in the
build of 882cf7c (the skew against it fell from 0.552 to 0.365 ns), so
no change to its logic was made. Its margin stays the smallest of the
top. In release 1.1 the worst path runs from ``u_merge.peak[90]`` to
``u_merge.stage_sum[16]`` with 0.758 ns of skew against it and +0.056
ns of slack after the ECO's capture trims (``release_1_1``, section 4).

7. Where it stands
------------------

The target stays open with its best figure, 0.168 ns at slow, and 6 of
9 runs passing. Four clock plans have missed it (``top-route-4``,
``top-route-8``, ``top-route-12``, ``top-route-16``). What is left is a
swing of about 0.1 ns between the corners after routing and the spread
of the top's merge registers at slow. The next steps are to balance the
top on the routed arrivals at slow rather than on the tree's estimate,
and in the partition to keep ``reset`` off the bank gates' hold repair
and find the late main-tree register. Nothing of this build was
released.

8. Routed arrivals and the ECO's clock steps
--------------------------------------------

The build of bdf0e7e was repeated on a new machine (``part-route-18``,
``top-route-16`` again, the same figures). The flat check's arrivals of
its slow and fast runs were split into their parts, with the
partitions' edge registers (``pk_peak``, ``time_in``) against the top's
merge and spine registers that meet them:

.. code-block:: text

   part                                     slow (ns)               fast (ns)
   partition clk pins                       0.884 to 0.894          0.369 to 0.378
   partition edge registers                 3.002 to 3.029          1.283 to 1.301
   same, less the pin (view: 2.105, 0.913)  2.128                   0.918
   top merge registers (321)                2.942 to 3.183          1.172 to 1.264
   top spine registers (128)                3.010 to 3.145          1.217 to 1.274

The means met within 0.03 ns at slow and 0.08 ns at fast. The miss is
the top's spread after routing: 0.24 ns at slow. The latest,
``u_merge.peak[103]``, hangs behind three ``sg13g2_buf_4`` that the
tree step's slew repair put in series beside it in three rounds, 0.50
ns at slow:

.. code-block:: text

   11.012 ^ clkbuf_leaf_54_u_merge.merge_clk/X (sg13g2_buf_8)
   11.231 ^ clkslew8180/X (sg13g2_buf_4)
   11.363 ^ clkslew8184/X (sg13g2_buf_4)
   11.514 ^ clkslew8187/X (sg13g2_buf_4)
   11.516 ^ u_merge.peak[103]$_DFF_P_/CLK

The project's clock balance check read the flow's nominal extraction at
slow as well, and put the top's registers at 2.944 ns (2.837 to 3.058)
where flat timing had 3.047. Read at the corner's capacitance, as the
ECO already reads it, it gives 3.048 (2.942 to 3.183), the flat
figures to within 5 ps. The check now reads it so. The views' edge
insertion lies 0.023 ns (slow) and 0.005 ns (fast) below the flat
figure.

The ECO was given the clock steps of the specification, section 9.3:
larger masters for the last clock buffers of late edge registers, the
masters of the delay cell and buffer ahead of the top's tree chosen
for the smallest worst offset, the trims of early edge registers kept
within their launch paths' setup, and delay cells ahead of the capture
registers that miss setup. Tried on the saved database of
``top-route-16`` before its ECO, the first two steps lowered the worst
offset against the views from 0.192 to 0.154 and then 0.141 ns.

The first build with these steps (``top-route-17``, working tree, on
the partition of ``part-route-20``) went into its ECO at -0.562 ns of
setup on the merge's compare, because the top's tree had come out
different on the new partition views. The ECO's master swaps were then
taken as unchanged cells, locked, and left one overlap that stopped the
fill step (``DPL-0033``). With the routed state taken before the swaps
and the capture trims added (``top-route-18``), that top came to -0.053
ns of setup and +0.012 ns of hold, but its flat skew at slow grew to
0.191 ns: the clock port's two branches both came about 0.08 ns later
after the ECO's rerouting than the ECO had measured, and the buffer
swap ahead of the tree did not gain what it had been measured to gain.

The build of commit 1403a19 (``part-route-22``, ``top-route-19``,
judged by ``part-signoff-13`` and ``top-signoff-10``) gave the results
below.

.. code-block:: text

   [INFO FLW-0956] top registers against partition registers: -0.076 ns slow, -0.084 ns fast
   [INFO FLW-0971] before the ECO: setup -0.036 ns, hold 0.033 ns, 0 slew, 0 capacitance items
   [INFO FLW-0990] 5 clock buffers ahead of late edge registers, 0 resized, 0.118 ns left
   [INFO FLW-0977] sg13g2_buf_8 and sg13g2_buf_16 ahead of the top's tree, 129 edge registers to trim, 0.111 ns left
   [INFO FLW-0992] 5 capture registers to trim for setup
   [INFO FLW-0973] 163 nets changed by the ECO
   [INFO FLW-0971] after the ECO: setup -0.007 ns, hold 0.034 ns, 0 slew, 0 capacitance items

   CHECK FAIL flat_timing func slow_1p08V_125C: setup WNS -0.007 ns
   CHECK PASS flat_timing func typ_1p20V_25C: setup WNS 2.157 ns (not judged), hold WNS 0.087 ns, boundary skew 0.088 of 0.150 ns
   CHECK PASS flat_timing func fast_1p32V_m40C: setup WNS 3.113 ns (not judged), hold WNS 0.010 ns, boundary skew -0.113 of 0.150 ns
   CHECK PASS flat_timing shift slow_1p08V_125C: setup WNS 2.224 ns, hold WNS 0.146 ns, boundary skew 0.107 of 0.150 ns

The boundary skew is within its budget in all nine runs. The ``bist``
runs repeat the ``func`` figures, and the slow ``func`` and ``bist``
runs give a boundary skew of 0.107 ns, as ``shift`` does. Those two runs
fail on setup alone, on the top's path from ``u_merge.peak[90]`` to
``u_merge.stage_bin[17]``, which the top's own sign-off reports as
well (-0.007 ns). The ECO had not trimmed that capture register.

.. table:: Boundary skew, worst pair of each run

   =======  ======================  ======================  ======================  ======================
   Corner   Release 1.0             Build of 882cf7c        Build of 1403a19        Build of f02583a
   =======  ======================  ======================  ======================  ======================
   slow     -0.268 ns               0.168 ns                0.107 ns                0.110 ns
   typ      -0.301 ns               -0.094 ns               0.088 ns                0.089 ns
   fast     -0.299 ns               -0.118 ns               -0.113 ns               -0.113 ns
   =======  ======================  ======================  ======================  ======================

The clock balance check, now at each corner's capacitance, gives 0.042
ns at slow and 0.070 ns at fast on the means, with the top's edge
registers from 3.003 to 3.156 ns at slow (a spread of 0.153 ns against
0.24 before) and from 1.214 to 1.288 ns at fast.

The ECO measures its trims on the parasitics of before its own
rerouting, and the rerouting took up to 40 ps from the compare. Commit
f02583a has the capture trims aim at 0.08 ns of setup instead of the
repair's 0.03 ns. The route stage of ``top-route-19`` was run again
from its global route with it (``top-route-20``, judged by
``top-signoff-11``):

.. code-block:: text

   [INFO FLW-0992] 10 capture registers to trim for setup
   [INFO FLW-0993] 5 capture registers trimmed again after resizing
   [INFO FLW-0973] 174 nets changed by the ECO
   [INFO FLW-0971] after the ECO: setup 0.056 ns, hold 0.033 ns, 0 slew, 0 capacitance items

   CHECK PASS flat_timing func slow_1p08V_125C: setup WNS 0.056 ns, hold WNS 0.146 ns, boundary skew 0.110 of 0.150 ns
   CHECK PASS flat_timing func typ_1p20V_25C: setup WNS 2.157 ns (not judged), hold WNS 0.087 ns, boundary skew 0.089 of 0.150 ns
   CHECK PASS flat_timing func fast_1p32V_m40C: setup WNS 3.113 ns (not judged), hold WNS 0.010 ns, boundary skew -0.113 of 0.150 ns
   CHECK PASS flat_timing: 0 of 9 runs fail

Flat timing passes in all nine mode and corner runs, the first build
to do so, and the top's sign-off gives SIGNOFF PASS with 30 checks
(``top-signoff-11``), beside the partition's SIGNOFF PASS
(``part-signoff-13``). The boundary skew's worst pairs are 0.110 ns at slow, 0.089
ns at typ and -0.113 ns at fast, against 0.150 ns, so the budget is met
with 37 to 61 ps to spare. The swap of the buffer ahead of the top's
tree is not reliable after rerouting, as ``top-route-18`` showed, and
was not isolated.
