# =====================================================================
# gds_image.py: small picture of a routed GDS
# =====================================================================

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)

# Only the top cell's own wires are drawn, and every cell and macro as
# its outline, so that the SRAMs' inner metal does not hide the routing.
view.min_hier_levels = 0
view.max_hier_levels = 1

# Only the drawn routing metals and the outline are shown, because fill
# and pins turn to noise at this size. The numbers are the kit's GDS
# layers Metal2 to TopMetal1 and the boundary.
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 4)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in shown
    view.set_layer_properties(node, properties)
    node.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
outline = view.active_cellview().cell.dbbox()
width = 640
height = int(round(width * outline.height() / outline.width()))
view.save_image(png, width, height)
