.. =====================================================================
.. cts_1.rst: clock tree of the top and its balance with the partitions
.. =====================================================================

Top clock tree
==============

Structure
---------

Each partition register is clocked the partition's insertion delay
after its ``clk`` pin, so the top must deliver ``clk`` to the pins that
much ahead of its own registers. The stock tree puts the four partition
pins on its macro tree and balances the pins, not the registers behind
them. ``pre_cts.tcl`` therefore takes the four pins off the clock net
before the tree is built, and ``post_cts.tcl`` then

- builds one buffered trunk from the port to the four pins along the
  lowest row of the strip, with its root midway between two branch
  points and each branch point midway between its two pins, so that
  every pin is reached through four ``sg13g2_buf_16`` and the same
  length of wire;
- compares the mean arrival at the top's registers with the pin arrival
  plus the insertion delay that the partition's view of the corner gives
  (``max_clock_tree_path``), without derates, and puts delay cells in
  front of the top's tree or of the trunk until the slow corner agrees
  within 60 ps;
- gives the trunk nets a rule of double width and double spacing, reads
  the SDC again with the tree in place and repairs timing.

Buffer distance
---------------

The first tree, buffered every 100 um, added 2,030 cells for 2,419
registers. Each of the 48 FIFO entries gates 32 flops that the placer
spreads over the FIFO's 1.3 mm, one bit slice beside the next, and every
entry got an H-tree of depth 9 to 10. Legalizing the new buffers in the
strip moved a fifth of all cells:

.. code-block:: text

   total displacement     300984.1 u
   average displacement       21.5 u
   max displacement          355.7 u
   delta HPWL                   19 %

``CTS_BUF_DISTANCE`` was raised to 200 um. The cluster diameter (50 or
100 um) made no difference, because the 32-sink entry nets are not
clustered.

==========================  ==========  ==========
Tree                        100 um      200 um
==========================  ==========  ==========
Cells added by the tree     2,030       1,177
Cells moved over 20 um      2,537       809
Average displacement (um)   21.5        5.0
HPWL increase               19%         4%
==========================  ==========  ==========

Balance
-------

The trunk reaches all four pins within 8 ps of each other. On the views
of the partition's tree (development runs), the top's own tree already
came out at about 2.4 ns at the slow corner, so one ``sg13g2_buf_2``
went in front of the top's tree and one in front of the trunk:

.. code-block:: text

   [INFO FLW-0955] clock delay: 1 cells before the top tree, 1 before the trunk
   [INFO FLW-0956] top registers against partition registers: +0.015 ns slow, -0.017 ns fast

The fast corner follows the slow one within 35 ps, because the delay
cells and the partition's own buffers scale alike between the corners
(a ``dlygate4sd3_1`` is 0.66 ns slow and 0.28 ns fast, 2.36 times; the
partition's tree 2.28 times).

The figures of the run on the routed partition's views, and the check by
``make vtx_top-balance`` one corner a session, are in ``route_1``.

Not checked
-----------

The balance is judged against the latest partition register that the
view states. The partition's mean register is about 50 ps earlier, which
is inside the 150-ps budget but not measured here.
