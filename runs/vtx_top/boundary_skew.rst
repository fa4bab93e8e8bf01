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
