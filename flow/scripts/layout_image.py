"""Draws a DEF with its LEF views, or a merged GDS, into a PNG: python3 layout_image.py DEF|GDS PNG [LEF...]"""
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1

view = lay.LayoutView()
from_gds = def_file.endswith(".gds")
if from_gds:
    view.load_layout(def_file, True)
else:
    view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# M1 shows the standard cells, M4 the SRAMs by their supply bars, M6 the supply straps and the die
# outline the block's edge.
shown = {"M4": 0x3080e0, "OUTLINE": 0x000000, "M1": 0x505050, "M6": 0xe8b0e8}
layout = view.cellview(0).layout()
view.clear_layers()
names = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
# A GDS has layer numbers only. These are the kit's: M1 19, M2 20, M4 40, M6 60, boundary 100 (its
# partitions' and cells' outlines).
if from_gds:
    numbers = {"M1": 19, "M2": 20, "M4": 40, "M6": 60, "OUTLINE": 100}
    names = {name: db.LayerInfo(number, 0) for name, number in numbers.items()}
    shown = {"M2": 0xa0a0a0, "M1": 0x505050, "M4": 0x3080e0, "M6": 0xe8b0e8}
for name, color in shown.items():
    if name not in names:
        continue
    info = names[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if name in {"M1", "M4"} else 1
    properties.transparent = name == "M6"
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = layout.top_cell().dbbox()
if box.width() > 2 * box.height():
    view.save_image(image_file, 2400, round(2400 * box.height() / box.width()) + 40)
else:
    view.save_image(image_file, 1400, 1400)
