# =====================================================================
# layout_image.py: draws the shapes listed by layout_image.tcl
# =====================================================================

import pya

COLOURS = {
    "blockage": 0x404040,
    "macro": 0x8c8c8c,
    "supply": 0x6a5acd,
    "pin": 0xff3030,
}
UNIT_COLOURS = [0x2e8b57, 0x1e90ff, 0xffa500, 0xda70d6, 0x00ced1, 0xcdcd00, 0xff6347, 0x9acd32]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
outline = None

with open(shapes) as listing:
    for line in listing:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            outline = box
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()

# Blockages and macros below the cells, pins and supply stripes on top
order = ["die", "blockage", "macro"]
order += sorted(kind for kind in layers if kind.startswith("cell:"))
order += ["supply", "pin"]
units = 0
for kind in order:
    if kind not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{len(order)}/0@1"
    properties.source_layer_index = layers[kind]
    properties.name = kind
    if kind == "die":
        properties.frame_color = 0xffffff
        properties.dither_pattern = 1
    elif kind.startswith("cell:"):
        colour = UNIT_COLOURS[units % len(UNIT_COLOURS)]
        units += 1
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    else:
        properties.fill_color = COLOURS[kind]
        properties.frame_color = COLOURS[kind]
        properties.dither_pattern = 0 if kind != "supply" else 5
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_box(pya.DBox(outline.left * layout.dbu, outline.bottom * layout.dbu,
                       outline.right * layout.dbu, outline.top * layout.dbu))

width = 640
height = int(round(width * outline.height() / outline.width()))
view.save_image(png, width, height)
