# =====================================================================
# drc_partition_cases.py: layouts for the second look of drc_places
# =====================================================================
#
# Writes two small layouts around the place of the marker in
# drc_marker_in_partition.lyrdb, a Metal2 pad of 0.21 x 0.29 um (area
# 0.061 um2, against the kit's minimum of 0.144) at (1376.535,
# 1135.535), which lies inside partition u_part1 of the top:
#
#   lone_pad.gds   the pad alone; the kit's DRC repeats M2.d on it, so
#                  the marker stands and drc_places must fail.
#   joined_pad.gds the pad and the 0.2 um Metal2 wire that it ends, as
#                  in the whole layout; the kit's DRC gives no M2.d on
#                  it, so the marker is one that the whole layout does
#                  not repeat and drc_places passes.
#
# Usage: klayout -b -r drc_partition_cases.py -rd out=FOLDER

import os
import klayout.db as db

out = globals().get("out") or os.environ.get("out", ".")
METAL2 = (10, 0)


def write(name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vtx_top")
    layer = layout.layer(*METAL2)
    for x1, y1, x2, y2 in boxes:
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
    layout.write(os.path.join(out, name))


PAD = (1376.535, 1135.535, 1376.745, 1135.825)
WIRE = (1376.54, 1132.22, 1376.74, 1135.78)
write("lone_pad.gds", [PAD])
write("joined_pad.gds", [PAD, WIRE])
