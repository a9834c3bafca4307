import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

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
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (1001/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# LAYERS
# Cell outlines, macros, soft blockages, supply straps and pins only, so
# that the picture shows the floorplan rather than every wire.
colors = {
    "OUTLINE": 0x8ca0c8,
    "M4.OBS": 0x803030,
    "PLACEMENT_BLK": 0xf0a030,
    "M5": 0x50a050,
    "M6": 0xc8b040,
    "M7": 0x9050c0,
    "M4.PIN": 0xe02020,
    "M5.PIN": 0xe02020,
}
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    index = properties.layer_index()
    name = layout.get_info(index).name if index >= 0 else ""
    properties.visible = name in colors
    if properties.visible:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0 if name in ("M4.OBS", "M4.PIN", "M5.PIN") else 5
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(image, 1200, 780)
