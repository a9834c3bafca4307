import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, changes, image = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.environ["PLATFORM_DIR"]

# CHANGE LIST
cells = set()
nets = set()
for path in (changes, *(os.path.join(os.path.dirname(changes), f"{stage}_changes.txt")
                        for stage in ("prerepaired", "repaired"))):
    with open(path) as listing:
        for line in listing:
            kind, _, name = line.strip().partition(" ")
            if kind == "cell":
                cells.add(name.replace("\\", ""))
            elif kind == "net":
                nets.add(name.replace("\\", ""))
if not cells:
    raise SystemExit(f"no ECO cells listed in {changes}")

# LEF AND DEF
# Net and instance names come in as properties, so that the ECO's own
# shapes can be picked out.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *(f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")),
    f"{platform}/lef/fakeregfile_64x64.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.net_property_name = "net"
config.instance_property_name = "inst"

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# MARKED SHAPES
# New cells are filled red and the wires of rerouted nets drawn blue, on
# layers of their own above the cell outlines.
new_layer = layout.layer(2000, 0, "ECO_CELLS")
wire_layer = layout.layer(2001, 0, "ECO_WIRES")
marked_cells = 0
for instance in top.each_inst():
    name = layout.properties(instance.prop_id)
    name = str(dict(name).get("inst", "")).replace("\\", "") if name else None
    if name in cells:
        top.shapes(new_layer).insert(instance.bbox().enlarged(1200, 1200))
        marked_cells += 1
marked_nets = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not info.name.startswith("M") or info.name.endswith((".PIN", ".OBS", ".LABEL")) or index in (new_layer, wire_layer):
        continue
    for shape in top.shapes(index).each():
        properties = layout.properties(shape.prop_id) if shape.prop_id else []
        net = str(dict(properties).get("net", "")).replace("\\", "")
        if net in nets:
            top.shapes(wire_layer).insert(shape.bbox().enlarged(60, 60))
            marked_nets.add(net)
print(f"eco_image: {marked_cells} of {len(cells)} cells and {len(marked_nets)} of {len(nets)} nets marked")
if marked_cells < len(cells):
    raise SystemExit("eco_image: some listed cells are not in the DEF")

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
view.max_hier()
colors = {"OUTLINE": 0xc8d0e0, "ECO_CELLS": 0xe02020, "ECO_WIRES": 0x2040e0}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    layer = properties.layer_index()
    name = view.cellview(index).layout().get_info(layer).name if layer >= 0 else ""
    properties.visible = name in colors
    if properties.visible:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0 if name != "OUTLINE" else 5
        properties.width = 0 if name == "OUTLINE" else 2
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(image, 1200, 780)
