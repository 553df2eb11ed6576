import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_properties, sram_lef, picture, width = sys.argv[1:6]

# MERGED LAYOUT
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
layout = view.cellview(0).layout()

# SRAM OUTLINES
# The SRAM's GDS cell is empty, so each SRAM is drawn as a box of its LEF size on a layer
# of its own, in this picture only.
sram, size = None, None
with open(sram_lef) as lines:
    for line in lines:
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            sram = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
if sram is None or size is None or layout.cell(sram) is None:
    sys.exit(f"no SRAM outline from {sram_lef} in {gds_file}")
outline = layout.layer(1000, 0)
layout.cell(sram).shapes(outline).insert(db.DBox(0, 0, *size))

# LAYERS SHOWN
# M1 shows the rows of cells, M6 the wires that cross the ways and the folded tree, M7 the
# wires along the channels, and the boundary layer the partitions' outlines.
colours = {"19/0": 0xd8d8d8, "1000/0": 0x3060c0, "60/0": 0xf0a040, "70/0": 0xe89090, "235/0": 0x000000}
view.load_layer_props(layer_properties)
view.add_missing_layers()
view.max_hier()
shown = set()
node_iterator = view.begin_layers()
while not node_iterator.at_end():
    node = node_iterator.current()
    key = f"{node.source_layer}/{node.source_datatype}"
    node.visible = key in colours
    if node.visible:
        shown.add(key)
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 1 if key == "235/0" else 0
        node.transparent = False
    view.set_layer_properties(node_iterator, node)
    node_iterator.next()
if shown != set(colours):
    sys.exit("layers not found: " + " ".join(sorted(set(colours) - shown)))

# PICTURE
box = layout.top_cell().dbbox()
view.zoom_box(box)
height = round(int(width) * box.height() / box.width())
view.save_image(picture, int(width), height)
print(f"picture {picture}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
