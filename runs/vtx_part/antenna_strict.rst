.. =====================================================================
.. antenna_strict.rst: strict antenna markers inside SRAM bank 1
.. =====================================================================

Strict antenna markers inside SRAM bank 1
=========================================

1. Markers
----------

The stricter antenna deck written by ``flow/common/antenna_strict.py``
reported 10 items in 5 rules on the routed partition, and the same 10
items in the ``vtx_part`` cell of the top. The kit's own antenna deck
passes both. The report lines were as follows.

.. code-block:: text

   rules in the report: 31
     Ant.b_Metal3                2
     Ant.b_Metal4                2
     Ant.b_Metal5                2
     Ant.b_TopMetal1             2
     Ant.b_TopMetal2             2
   CHECK FAIL antenna_strict vtx_part: 10 items in 5 rules

Every item is one of two gate polygons, (326.81, 502.895) to
(326.94, 503.88) and (326.81, 504.92) to (326.94, 505.48) in partition
coordinates, 0.2009 um2 together. Both lie in one flip-flop,
``RSC_IHPSG13_DFNQMX2IX1``, of the row register block
(``RM_IHPSG13_2P_ROWREG6``) inside the kit macro
``RM_IHPSG13_2P_256x32_c2_bm_bist`` of ``g_bank[1].u_bank/u_sram/u_macro``,
placed MX at (0.96, 415.8). No standard cell, tie or diode of the
project lies under the markers.

2. Net
------

The two gates are one poly line of that flip-flop, crossing its n and
p diffusions, and the macro's Metal1 and Metal2 join it to pin
``B_ADDR[6]``. The LEF gives that pin a gate area of 0.20085 um2 and
14.38 um2 of Metal2 inside the macro. Outside the macro the net is
``g_bank[1].u_bank/u_sram/net4224``, whose only driver is the buffer
``g_bank[1].u_bank/u_sram/place4225`` (``sg13g2_buf_2``) at
(556.8, 578.34), 232 um east of the pin. The router left the pin on
Metal2 up to y 558.2, ran 151 um east on Metal3 at y 558.2, went up on Metal4
at x 475.2 to y 578.8 and ran the last 83 um on Metal5. The buffer's
output diffusion of 0.7068 um2 joins the net only through the via stack
under that Metal5 wire, so the gates have no diode until Metal5 is
built.

The areas on the net at each step, with their ratio to the gate area as
the deck wrote them, are in the table below.

=========  ==========  =============  ==========================
Layer      Area (um2)  Ratio to gate  Drawn by
=========  ==========  =============  ==========================
Metal1     0.18        0.91           macro
Metal2     15.57       77.50          macro 14.38, route 1.12
Metal3     30.21       150.39         route
Metal4     4.18        20.80          route
Metal5     16.57       0              route, buffer joined here
=========  ==========  =============  ==========================

3. Ratio
--------

The figure of 0.36 printed first in each item is the Via1 ratio
(two Via1 cuts of 0.0361 um2 over 0.2009 um2), not the checked value.
The checked value is the cumulative metal ratio, 228.80 after Metal3
and 249.59 after Metal4, against the Ant.b limit of 200. The kit's deck
sets its diode flag because the net reaches a diffusion of over
0.16 um2 through some layer, and then applies the Ant.e limit of 20,000.
The edited deck keeps the flag at 0 and sets a step's ratio to 0 only
once the layers up to that step join the diffusion, which here is
Metal5.

The Metal3 and Metal4 items are real by the kit's cumulative rule. The
Metal5, TopMetal1 and TopMetal2 items carry the same 249.59 forward,
because the edited deck keeps the sum of the lower steps after the
diode joins and still tests it against Ant.b. The net has no metal
above Metal5.

The router's own check passed the net because it left out the macro's
Metal2. Its verbose report for this net gives a Metal2 ratio of 5.56,
the routed stub only, where the deck sees 77.50.

.. code-block:: text

       Layer: Metal3
         Cumulative area ratio:  155.95
         Required ratio:  200.00 (Cumulative area)
       Layer: Metal4
         Cumulative area ratio:  176.74
         Required ratio:  200.00 (Cumulative area)
   [INFO ANT-0002] Found 0 net violations.

Adding the macro's 14.38 um2 of Metal2 gives 227.6 after Metal3 and
248.3 after Metal4, and the macro's Metal1 brings these to within 0.4
of the deck's figures. The markers therefore
come from the project's route on a kit pin, not from the kit macro's
layout, whose own part of the ratio (72.5 by the LEF) is well inside
the limit.

4. Reproduction
---------------

The net was traced in the partition GDS with the deck's connectivity,
and its shapes alone were written into a small GDS of 36 polygons. Both
decks ran on it in about 2 s with 2 threads. The table below gives the
outcome for the net as routed, for its part inside the macro alone, and
for the net with an n diffusion of 2 um2 joined to the Metal2 stub at
the pin.

==============================  ==========  ==============================
Case                            Kit deck    Strict deck
==============================  ==========  ==============================
Net as routed                   pass        10 items, Ant.b_Metal3 to
                                            Ant.b_TopMetal2
Part inside the macro           pass        pass
Diffusion joined at the pin     pass        pass
==============================  ==========  ==============================

The 10 items from the net as routed match those of the partition run in
polygon and in every ratio, read back with the klayout ``rdb`` module.

5. Fix
------

The router's antenna repair cannot see the fault. Run again on the
routed partition with ``repair_antennas -ratio_margin 40``, it found no
violation, because the IHP technology LEF gives a gate with a driver's
diffusion of over 0.16 um2 a cumulative limit of 3,200 and more on
every layer, wherever that diffusion joins. The deck then marked the
same 10 items.

``flow/vtx_part/macro_diodes.tcl`` therefore places a
``sg13g2_antennanp`` beside every SRAM input whose own ratio in the LEF
(``ANTENNAMAXAREACAR``) is over 20, before detailed routing: 433 pins
of the partition. The partition rebuilt on commit a22bd1f routed with no
violation, and its boundary registers moved by 3 ps at slow. The strict
deck on its GDS no longer marks any SRAM pin, but marks one standard
cell's gate in the north band at (848.4, 935.7) um, whose net reaches
its driver on Metal4 after a Metal3 run:

.. code-block:: text

   Ant.b_Metal4 polygon: (848.425,935.72;...) ratio 201.25 of 200 (Metal3 189.39)
   CHECK FAIL antenna_strict vtx_part: 8 items in 4 rules

That net is ordinary routing, and the router's repair passes it for the
same reason as above. No general repair for it was found in the flow.

6. Not checked
--------------

The deck was run on the rebuilt partition only. The top's items and the
sign-off antenna check on the rebuilt partition come from the closing
run.
