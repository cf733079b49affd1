"""Draws a placed DEF with its LEF views into a PNG: python3 layout_image.py DEF PNG LEF..."""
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
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# M1 shows the standard cells, M4 the SRAMs by their supply bars, M6 the supply straps and the die
# outline the block's edge.
shown = {"M4": 0x3080e0, "OUTLINE": 0x000000, "M1": 0x505050, "M6": 0xe8b0e8}
layout = view.cellview(0).layout()
view.clear_layers()
names = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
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
view.save_image(image_file, 1400, 1400)
