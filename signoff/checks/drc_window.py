# =====================================================================
# drc_window.py: a flat window of a layout, for drc_places.py
# =====================================================================
#
# Cuts the box X0 Y0 X1 Y1 (um, in the top cell's coordinates) out of
# the top cell of IN.gds with every cell below it, flattens it, and
# writes it to OUT.gds as the cell "window", in the same coordinates.
#
# Usage: $PYTHON_EXE drc_window.py IN.gds OUT.gds X0 Y0 X1 Y1

import sys

import klayout.db as db


def main():
    src, out = sys.argv[1], sys.argv[2]
    x0, y0, x1, y1 = (float(v) for v in sys.argv[3:7])
    layout = db.Layout()
    layout.read(src)
    tops = layout.top_cells()
    if len(tops) != 1:
        print("drc_window: %s has %d top cells" % (src, len(tops)), file=sys.stderr)
        return 1
    index = layout.clip(tops[0].cell_index(), db.DBox(x0, y0, x1, y1))
    cell = layout.cell(index)
    cell.flatten(True)
    cell.name = "window"
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(index)
    layout.write(out, options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
