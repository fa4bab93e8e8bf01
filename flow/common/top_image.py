# =====================================================================
# top_image.py: floorplan picture of the merged top GDS
# =====================================================================

import pya

WIDTH_PX       = 1000
MARGIN_UM      = 12.0
LEGEND_GAP_UM  = 40.0
LEGEND_BOX_UM  = 60.0
LEGEND_ROW_UM  = 70.0
LEGEND_STEP_UM = 700.0
LABEL_GAP_UM   = 25.0

# Fill, edge and stipple of each drawn area, stipple 0 being solid
STYLES = {
    "die":       (None,     0x505050, 1),
    "boundary":  (None,     0x2c4a78, 1),
    "partition": (0xeef1f6, None,     0),
    "filler":    (0xdfe3e8, None,     0),
    "logic":     (0x8fbf8f, None,     0),
    "strip":     (0x5fa7b8, None,     0),
    "macro":     (0xe8923a, 0x8a4a0c, 0),
    "legend":    (None,     0x202020, 1),
    "label":     (None,     0xffffff, 1),
}
ORDER = ("partition", "filler", "logic", "strip", "macro", "boundary", "die", "legend", "label")

LEGEND = (
    ("macro",    "SRAM macro"),
    ("logic",    "partition logic"),
    ("filler",   "filler cells"),
    ("strip",    "top logic strip"),
    ("boundary", "partition"),
)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.bbox()
dbu = layout.dbu

# The drawn areas go on layers 1000 and up, which the kit leaves free
drawn = {name: layout.layer(pya.LayerInfo(1000 + index, 0)) for index, name in enumerate(ORDER)}


def is_filler(name):
    return name.startswith("sg13g2_fill_") or name.startswith("sg13g2_decap_")


# ---------------------------------------------------------------------
# Areas of each level on layers of their own
# ---------------------------------------------------------------------
# Cells are drawn as their merged outlines in the cell that places them,
# so the four partitions share one copy and the SRAMs' own shapes are
# never read.
for cell in (top, layout.cell(layout.cell_by_name("vtx_part"))):
    logic = pya.Region()
    filler = pya.Region()
    for instance in cell.each_inst():
        name = instance.cell.name
        if name.startswith("RM_IHPSG13_"):
            cell.shapes(drawn["macro"]).insert(instance.bbox())
        elif name == "vtx_part":
            top.shapes(drawn["partition"]).insert(instance.bbox())
            top.shapes(drawn["boundary"]).insert(instance.bbox())
        elif name.startswith("sg13g2_"):
            (filler if is_filler(name) else logic).insert(instance.bbox())
    cell.shapes(drawn["filler"]).insert(filler.merged())
    cell.shapes(drawn["strip" if cell is top else "logic"]).insert(logic.merged())

top.shapes(drawn["die"]).insert(die)

# ---------------------------------------------------------------------
# Legend below the die
# ---------------------------------------------------------------------
# The labels sit on a layer edged in the background colour, which hides
# the mark that the viewer draws at each text's origin.
legend_top = die.bottom - int(round(LEGEND_GAP_UM / dbu))
for index, (style, label) in enumerate(LEGEND):
    left = die.left + int(round(index * LEGEND_STEP_UM / dbu))
    box = pya.Box(left, legend_top - int(round(LEGEND_BOX_UM / dbu)),
                  left + int(round(LEGEND_BOX_UM / dbu)), legend_top)
    top.shapes(drawn[style]).insert(box)
    if style != "boundary":
        top.shapes(drawn["legend"]).insert(box)
    anchor = pya.Trans(box.right + int(round(LABEL_GAP_UM / dbu)), box.center().y)
    text = pya.Text(label, anchor)
    text.valign = pya.Text.VAlignCenter
    top.shapes(drawn["label"]).insert(text)
legend_bottom = legend_top - int(round(LEGEND_ROW_UM / dbu))

# ---------------------------------------------------------------------
# View of the drawn areas alone
# ---------------------------------------------------------------------
# The supply straps on TopMetal1 and TopMetal2 are left out, since at
# this size they cover the partitions in solid bands.
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name in ORDER:
    fill, edge, stipple = STYLES[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{1000 + ORDER.index(name)}/0"
    properties.name = name
    properties.dither_pattern = stipple
    properties.fill_color = fill if fill is not None else 0xffffff
    properties.frame_color = edge if edge is not None else properties.fill_color
    properties.width = 2 if name == "boundary" else 1
    view.insert_layer(view.end_layers(), properties)

view.min_hier_levels = 0
view.max_hier_levels = 2
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#202020")
view.set_config("default-font-size", "1")

# Instance labels are switched off, since the SRAMs' names, cut short at
# this size, show as stray marks beside each macro.
view.set_config("min-inst-label-size", "100000")

frame = pya.Box(die.left, legend_bottom, die.right, die.top).enlarged(int(round(MARGIN_UM / dbu)))
view.zoom_box(frame.to_dtype(dbu))
height = int(round(WIDTH_PX * frame.height() / frame.width()))
view.save_image(png, WIDTH_PX, height)
