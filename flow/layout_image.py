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
# Cell outlines, macros, supply straps and pins only, so that the picture
# shows the floorplan rather than every wire.
colors = {"OUTLINE": 0x7090c0, "M4": 0xd04040, "M5": 0x40a040, "M6": 0xc0a000, "M7": 0x8040c0}
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    name = info.name if info else ""
    properties.visible = name in colors or name.startswith("OUTLINE")
    if properties.visible:
        color = colors.get(name, colors["OUTLINE"])
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if name == "OUTLINE" else 5
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(image, 1200, 780)
