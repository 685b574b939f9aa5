# Top layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

# Read the DEF with the kit's LEF views and the partition's abstract
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.environ["PARTITION_LEF"],
]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
view = lay.LayoutView(True)
view.load_layout(def_file, options, True)
view.max_hier()
print(f"picture: read {def_file}")

# Drop the name labels, which hide the layout at this scale
layout = view.active_cellview().layout()
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        texts = [shape for shape in cell.shapes(index).each(db.Shapes.STexts)]
        for shape in texts:
            cell.shapes(index).erase(shape)

# Draw outlines, the spine's routing and the upper layers
view.clear_layers()
colours = {"OUTLINE": 0x808080, "Metal3": 0x2060ff, "Metal4": 0x20c0c0, "Metal5": 0xd08000,
           "TopMetal1": 0xc02020, "TopMetal2": 0x9040c0}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or str(info)
    key = next((layer for layer in colours if name.startswith(layer)), None)
    if key is None or name.endswith(".LABEL") or name.endswith(".PIN"):
        continue
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.fill_color = colours[key]
    node.frame_color = colours[key]
    node.dither_pattern = 1 if key in ("TopMetal1", "TopMetal2") else 5
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(picture, 1600, 1090)
print(f"picture: wrote {picture}")
