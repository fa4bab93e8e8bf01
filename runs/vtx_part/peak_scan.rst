.. =====================================================================
.. peak_scan.rst: peak-scan placement in the routed partition
.. =====================================================================

Peak-scan placement in the east channel
=======================================

1. Design and question
----------------------

Each of the four histogram banks of ``vtx_part`` feeds one ``vtx_peak_scan``
(``g_bank[N].u_scan``). The bank's read register (``word``), word address
and word valid drive the scan, and the scan's peak, peak valid and busy go
to ``pk_peak``, ``pk_valid`` and the idle logic in the north band. The
global placer put all four scans in the east channel (x 708.79 to
899.04 um) and not in the band that faces their bank's pins, as was
already seen at the first placement. This record measures the routed
partition of run ``part-route-6`` (commit 32159bc) to decide whether the
scans should be grouped with their banks. No flow stage was rerun.

The figures come from OpenROAD sessions on ``6_final.odb`` with two
threads. Timing used the slow Liberty of the cells and of both SRAM
masters, ``func.sdc`` with ``::clock_tree_built`` set, propagated clocks
and ``6_final.spef``. That session reported the partition at:

.. code-block:: text

   worst slack max 0.53
   tns max 0.00

2. Locations
------------

The table gives, for each bank, its macro, the band its pins face, the
area-weighted centre of its scan's cells with the box that holds the
middle 80% of them in x and y, and the centre of its read registers.
Distances are Manhattan, in um, from scan centre to read-register
centre.

====  ===============  ===========  ============  ==========================  ==============  ========
Bank  Macro y (um)     Band faced   Scan centre   Scan 10-90% box             Read registers  Distance
====  ===============  ===========  ============  ==========================  ==============  ========
0     680.40-817.37    1/0          (805, 771)    x 754-878, y 671-834        (461, 680)      435
1     415.80-552.77    1/0          (847, 593)    x 818-889, y 391-890        (531, 546)      364
2     268.38-405.35    3/2          (801, 390)    x 739-869, y 221-800        (424, 245)      522
3     3.78-140.75      3/2          (789, 278)    x 739-838, y 32-936         (452, 144)      472
====  ===============  ===========  ============  ==========================  ==============  ========

All four macros span x 0.96 to 703.79 um, and their 32 ``A_DOUT`` pins
run from x 20 to 685 um along the pin edge. The read registers follow the
pins, so the word bus already spans the whole macro width before it
reaches any scan. Band 3/2 lies at y 150.75 to 258.38 um and band 1/0 at
y 562.77 to 670.40 um, each 107.6 um of rows between the halos.

Each scan is a strip in the channel that starts near its own bank's
height and runs north. All four reach the channel beside the time
table, and scans 0 and 1 reach into the north band. The output stage of
each scan therefore lies near ``pk_peak``. Its 22 to 24 output
connections total 2.1 to 3.8 mm of star length, 96 to 167 um each.

3. Wires and timing
-------------------

The bank-to-scan group is the 40 connections from ``word``,
``word_address[6:0]`` and ``word_valid``, traced through the repeaters
that the flow added. The scan-to-output group is every scan output that
has a load at the top level. Routed length is the sum of
``report_wire_length -detailed_route`` over all nets of a group, repeater
segments included. Star length is the half-perimeter of the driver and
all final loads, with the repeaters left out.

The table gives the wire figures of each bank in mm.

====================================  =======  =======  =======  =======
Figure                                Bank 0   Bank 1   Bank 2   Bank 3
====================================  =======  =======  =======  =======
Bank-to-scan connections              40       40       40       40
Bank-to-scan routed nets              77       75       72       78
Bank-to-scan routed length            31.77    21.16    28.35    30.35
Bank-to-scan star length              22.95    16.24    21.73    21.13
Same, bank loads only                 19.07    12.61    14.29    12.32
Longest bank-to-scan star (um)        880      1,005    1,042    1,094
Scan-to-output connections            24       22       23       24
Scan-to-output routed length          3.25     2.32     5.13     2.85
Scan-to-output star length            2.74     2.11     3.83     2.57
Nets inside the scan                  1,373    1,364    1,360    1,356
Routed length inside the scan         31.16    33.10    35.82    36.90
Inside, star length of nets >100 um   6.13     9.64     12.11    14.36
====================================  =======  =======  =======  =======

The table gives the worst setup slack of each group at the slow corner
in ns. Bank to scan starts at the 40 source registers and ends at the
scan's registers. Scan to output starts at the scan's registers and ends
at any register or output outside it.

============  =======  =======  =======  =======
Path          Bank 0   Bank 1   Bank 2   Bank 3
============  =======  =======  =======  =======
Bank to scan  +1.930   +1.500   +1.804   +1.817
Inside scan   +3.006   +2.009   +3.050   +2.616
Scan to out   +4.063   +3.094   +3.419   +3.135
============  =======  =======  =======  =======

The worst bank-to-scan path of bank 0 spends 1.85 ns in the read
register and the repeater that carries the bus to the channel, and then
4.17 ns in the scan's logic.

.. code-block:: text

   0.850    2.968 ^ g_bank[0].u_bank/word[13]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1.000    3.968 ^ fanout4473/X (sg13g2_buf_1)
   0.895    4.862 ^ g_bank[0].u_scan/_1395_/X (sg13g2_xor2_1)
            8.141   data arrival time
            1.930   slack (MET)

Every group keeps at least 1.5 ns of setup slack, so timing gives no
reason to move the scans.

4. Density
----------

Density is standard-cell area over row area inside the region. Filler
cells are left out, and the regions are drawn clear of the macro halos.
The table gives each region and its largest owners.

=======================  ==========  ===========  =======  ===========================================
Region                   Rows (um2)  Cells (um2)  Density  Largest owners (um2)
=======================  ==========  ===========  =======  ===========================================
Band 3/2                 76,184      47,070       0.618    bank 2 21,333, bank 3 20,256, top 5,298
Band 1/0                 76,184      56,836       0.746    bank 0 24,448, bank 1 12,052, top 11,607
Channel beside banks     154,785     88,222       0.570    scans 54,611, bank 1 13,061, top 8,336
Channel beside table     21,866      14,516       0.664    scans 9,276, top 5,074
North band               56,813      37,964       0.668    top 16,099, time table 9,535, lanes 6,693
=======================  ==========  ===========  =======  ===========================================

Beside the scans, the channel next to the banks holds 22,655 um2 of bank
logic, mostly bank 1's (13,061 um2) that did not fit in band 1/0, and
8,336 um2 of top-level cells and repeaters. It also holds 2,481 um2 of
lane logic. Down its length the channel runs from 0.389 beside bank 3 to
0.676 beside band 1/0. Each scan is about 16,900 um2 of cells.

5. Picture
----------

The picture of ``part-route-6`` that this section described is no
longer in the repository. ``runs/pictures/vtx_part_routed.png`` has since
been replaced by the picture of a later run, and no picture of
``part-route-6`` was kept. As recorded at the time, it showed the four
bank macros and the time table clear of cells, the two bands and the
north band filled and densely routed, and the east column beside the
macros filled with cells over its full height, from bank 3 to the north
band, with a heavy vertical routing pattern. At that scale it did not
separate the scans from other cells.

6. Estimate of the move
-----------------------

The move was modelled by placing all scan pins of a bank at one point in
its half of its band, at the read registers' x. Those points are
(461, 644), (531, 590), (424, 232) and (452, 178) um. A point is the
most favourable case for the bank-to-scan wires, since it ignores the
scan's own size. Loads and drivers outside the scan stay where they are.

The table gives the star lengths, in mm, with the change in brackets.
The inside bound assumes that every internal net now longer than 100 um
would vanish, which overstates the gain.

===================================  ===============  ===============  ===============  ===============
Figure                               Bank 0           Bank 1           Bank 2           Bank 3
===================================  ===============  ===============  ===============  ===============
Bank to scan, scan in band           19.79 (-3.16)    18.47 (+2.23)    16.63 (-5.09)    16.32 (-4.81)
Scan to output, scan in band         14.99 (+12.24)   15.72 (+13.62)   25.44 (+21.60)   28.05 (+25.49)
Inside, at best                      (-6.13)          (-9.64)          (-12.11)         (-14.36)
Sum, at best                         +2.95            +6.21            +4.40            +6.32
===================================  ===============  ===============  ===============  ===============

Across the four banks the bank-to-scan wires would shorten by 10.8 mm of
star length, about 15 mm routed at the measured ratio of 1.36, which is
13% of their present routed 111.6 mm. Bank 1 gains nothing, because part
of its read registers already sit in the channel (up to x 811 um). The
peak outputs would lengthen by 73.0 mm, because 22 to 24 bits per bank
would then run from the band to the north band. Even with the most
generous inside figure every bank comes out longer.

The bands cannot take the cells. Adding its two scans would bring band
3/2 to 80,650 um2 (1.06 of its rows) and band 1/0 to 90,117 um2 (1.18).
To hold them at the placement density of 0.62, band 3/2 would need
184 um of rows and band 1/0 205 um, in place of 107.6 um. The die would
grow by about 174 um in height. The other way is to move bank logic out
into the channel to make room, which only trades one channel resident
for another.

The channel would not be freed for routing either. The macros block
Metal1 to Metal4, so the peak outputs and every other north-south net
beside the stack would still pass through the channel, or cross the
stack on TopMetal1, where the earlier crossing trials did not converge
in detailed routing. The cells in the channel would drop from 0.570 to
about 0.22 of its rows, with the routing left as it is.

7. Judgement
------------

The placer's choice stands. The scans sit on the direct line from the
banks to ``pk_peak``, so the long north run is carried inside each scan
as a strip in the channel, where there is room. Moving them into the
bands would save about 15 mm of bank-to-scan wire but lengthen the
peak outputs by far more, overfill both bands and make the die taller.
Every path keeps 1.5 ns or more of setup slack as placed. If the
bank-to-scan wires ever limit timing, the cheaper remedy is to drive the
read registers with stronger cells, not to move the scans.

8. Not checked
--------------

No placement trial with the scans fenced into the bands was run, so the
figures of section 6 are star-length estimates and not routed results.
The internal wiring of a scan reshaped to a half band was not estimated
reliably, and only the bound above is given. Hold timing, routing demand
in the channel and the fast and typical corners were not measured.
