# =====================================================================
# gds_layers.py: top-cell layers of two GDS files compared
# =====================================================================

# klayout -b -r gds_layers.py -rd before=A.gds -rd after=B.gds
# Routing lies in the top cell, and the cells are compared as placed
# instances, so nothing is flattened.
import pya


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout, layout.top_cell()


old_layout, old_top = load(before)
new_layout, new_top = load(after)


# Via cells are compared by count and the rest by place
def placements(layout, top):
    cells = []
    vias = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if "via" in name.lower():
            vias[name] = vias.get(name, 0) + 1
        else:
            cells.append((name, str(instance.cplx_trans)))
    return sorted(cells), vias


old_cells, old_vias = placements(old_layout, old_top)
new_cells, new_vias = placements(new_layout, new_top)
print("cells: %d before, %d after, %s" % (len(old_cells), len(new_cells),
      "the same in the same places" if old_cells == new_cells else "different"))
print("%-36s %10s %10s" % ("via cell", "before", "after"))
for name in sorted(set(old_vias) | set(new_vias)):
    if old_vias.get(name, 0) != new_vias.get(name, 0):
        print("%-36s %10d %10d" % (name, old_vias.get(name, 0), new_vias.get(name, 0)))

# SG13G2 layer numbers; datatype 0 is drawing, 2 pin and 25 text
names = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
         126: "TopMetal1", 134: "TopMetal2", 189: "prBoundary"}

layers = {}
for layout in (old_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = info

print("%-16s %10s %10s %10s %12s" % ("layer", "before", "after", "xor", "xor um2"))
for key in sorted(layers):
    info = layers[key]
    regions = []
    counts = []
    for layout, top in ((old_layout, old_top), (new_layout, new_top)):
        index = layout.find_layer(info)
        if index is None:
            regions.append(pya.Region())
            counts.append(0)
            continue
        shapes = top.shapes(index)
        counts.append(shapes.size())
        regions.append(pya.Region(shapes))
    difference = regions[0] ^ regions[1]
    area = difference.area() * old_layout.dbu * old_layout.dbu
    if counts[0] or counts[1]:
        label = "%s %d/%d" % (names.get(key[0], ""), key[0], key[1])
        print("%-16s %10d %10d %10d %12.4f" % (label, counts[0], counts[1], difference.count(), area))
