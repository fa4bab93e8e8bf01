# =====================================================================
# antenna_cases.py: two bad inputs for the stricter antenna deck
# =====================================================================
#
# Writes three small layouts, each a 0.5 x 0.5 um gate whose poly is
# contacted outside the active area and joined to Metal1. In the first
# two the Metal1 is 300 um2, a ratio of 1,200 against the kit's limit
# of 200:
#
#   unprotected.gds  no diode on the net at all; the kit's deck and the
#                    stricter one both report it.
#   late_diode.gds   a diode of 2 um2 joined to the net only through
#                    Via1 and Metal2, as a driver inside a partition is
#                    joined to the top's wire above it. The kit's deck
#                    gives the gate the diode allowance; the stricter
#                    one reports the Metal1 step.
#   marginal.gds     no diode and 52.5 um2 of Metal1, a ratio of 210,
#                    which both decks report and the verdict lets stand.
#
# Usage: klayout -b -r antenna_cases.py -rd out=FOLDER

import os
import klayout.db as db

out = globals().get("out") or os.environ.get("out", ".")
L = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
     "Metal2": (10, 0), "Via1": (19, 0)}


def box(cell, layout, name, x1, y1, x2, y2):
    layer = layout.layer(*L[name])
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def gate_net(cell, layout, metal_height):
    box(cell, layout, "Activ", 0.0, 0.0, 0.5, 0.5)        # gate area 0.25 um2
    box(cell, layout, "GatPoly", -0.2, 0.0, 1.2, 0.5)       # poly over the gate and onto field
    box(cell, layout, "Cont", 0.85, 0.17, 1.01, 0.33)       # contact on field poly
    box(cell, layout, "Metal1", 0.8, 0.0, 10.8, metal_height)


def write(name, late_diode, metal_height=30.0):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    gate_net(cell, layout, metal_height)
    if late_diode:
        box(cell, layout, "Via1", 10.0, 29.0, 10.19, 29.19)
        box(cell, layout, "Metal2", 9.9, 28.9, 30.3, 29.3)
        box(cell, layout, "Via1", 30.0, 29.0, 30.19, 29.19)
        box(cell, layout, "Metal1", 29.9, 26.0, 30.3, 29.3)  # Metal1 island of the driver
        box(cell, layout, "Cont", 30.02, 26.3, 30.18, 26.46)
        box(cell, layout, "Activ", 29.5, 25.5, 30.7, 27.2)   # 2 um2 n diffusion, no poly
    layout.write(os.path.join(out, name))
    print("wrote", os.path.join(out, name))


write("unprotected.gds", False)
write("late_diode.gds", True)
write("marginal.gds", False, 5.25)
