import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

# SPARE ISLANDS FROM THE DEF
units = 1000
islands = {}
with open(definition) as source:
    for line in source:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*- (spare_r\d+c\d+)_\w+ \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            box = islands.get(match.group(1), [x, y, x, y])
            islands[match.group(1)] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
if not islands:
    raise SystemExit(f"no spare islands in {definition}")

# LEF AND DEF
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

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# Each island is marked by a box 1.5 um larger than its cells on every
# side, so that a 5 um island shows at this scale.
layout = view.cellview(0).layout()
top = layout.top_cell()
marker = layout.layer(db.LayerInfo(1002, 0, "SPARE"))
for x0, y0, x1, y1 in islands.values():
    top.shapes(marker).insert(db.DBox(x0 - 1.5, y0 - 1.5, x1 + 1.5 + 1.35, y1 + 1.5 + 0.27))
view.add_missing_layers()

# LAYERS
colors = {
    "OUTLINE": 0x8ca0c8,
    "M4.OBS": 0x803030,
    "M7": 0x9050c0,
    "M4.PIN": 0x202020,
    "M5.PIN": 0x202020,
    "SPARE": 0xe02020,
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    index = properties.layer_index()
    name = layout.get_info(index).name if index >= 0 else ""
    properties.visible = name in colors
    if properties.visible:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0 if name in ("M4.OBS", "M4.PIN", "M5.PIN", "SPARE") else 5
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(image, 1200, 780)
print(f"{len(islands)} spare islands marked")
