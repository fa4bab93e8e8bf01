.. =====================================================================
.. drc_3.rst: the Metal2 area marker of top-signoff-10 and -11
.. =====================================================================

The Metal2 area marker of the top's DRC
=======================================

Marker
------

The extra rules of the top's sign-off DRC in ``top-signoff-10`` and
``top-signoff-11`` gave one marker, which the sign-off's DRC item
passed and the project's marker check (``make check-drc-places``)
failed, since it lay outside every kit SRAM:

.. code-block:: text

   M2.d  polygon: (1376.535,1135.535;1376.535,1135.825;1376.745,1135.825;1376.745,1135.535)

The earlier records placed it in the top's strip. It lies inside
partition ``u_part1`` (placed at 957.6, 41.58, with an outline of
900.0 x 1096.2 um), 2 um below the partition's upper edge at 1137.78.

Shapes
------

Read with KLayout's Python module on the databases of ``top-route-20``
and ``top-signoff-11``, in a box of 1.3 x 1.4 um around the marker:

- In the top's GDS from the flow (``6_final.gds``, with the partitions'
  cells in it) the shape is the Metal2 pad of a ``Via2_YX`` inside the
  cell ``vtx_part``. The via has its cut, and the pad joins a Metal2
  wire of 0.2 x 3.56 um (1376.54, 1132.22 to 1376.74, 1135.78), so the
  Metal2 polygon is about 0.72 um2, above the minimum of 0.144 um2.
- In the layout that the sign-off's DRC of the top reads, which holds a
  part of each partition's shapes near its edge, flattened into the top
  cell, the pad is there without the via's cut and without the wire.
  Alone it is 0.061 um2, which M2.d reports.

The kit's own DRC (``run_drc.py``, main and extra rules, flat, no
density) on a window of 20.2 x 20.3 um around the marker gave M2.d on
the pad when the window was cut from the sign-off's layout, and no
marker on the pad when it was cut from the flow's whole GDS. Every
marker of the second window lay on the window's own edges, which cut
wires and cells there.

The marker therefore comes from the part of the partition that the
sign-off's layout leaves out, not from the layout. How the sign-off
chooses the partition shapes that it keeps was not read.

Check
-----

``signoff/checks/drc_places.py`` gives each marker that lies inside a
partition's outline and outside its kit SRAMs a second look: it cuts a
window of the whole top GDS, the marker's box grown by 10 um on each
side (``signoff/checks/drc_window.py``), runs the kit's full DRC on it,
and lets the marker go only if no marker of the same rule touches the
marker's box. A marker in the top's own area, a marker that the window
repeats, and a second look that cannot run or be read fail the check.
``make check-drc-places-faults`` shows it:

- failing on a marker in the strip (as before);
- failing on the marker above when the layout is the pad alone
  (``tests/cases/checks/drc_partition_cases.py``, ``lone_pad.gds``);
- failing when the kit's DRC cannot be started;
- passing when the layout is the pad with its wire (``joined_pad.gds``).

On the build of f02583a (``top-signoff-11``'s reports, the top GDS of
``top-route-20``) it gives:

.. code-block:: text

   second look 1: M2.d at (1376.535, 1135.535) inside a partition: 278 markers in the window, 0 of M2.d on the marker
   kit SRAM outlines: 20 (4 partitions x 5)
     M2.d                         inside SRAMs      0   not in the whole layout      1   elsewhere      0
   CHECK PASS drc_places: 0 markers inside the kit SRAMs, 1 partition markers that the whole layout does not repeat, none elsewhere

The row of this marker leaves ``signoff/pending``, which holds no row
after it.
