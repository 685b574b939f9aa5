# Top layout picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Read the macro sizes from the LEFs
def_file, picture = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
sizes = {}
for lef in (os.path.join(platform, "lef", "sg13g2_stdcell.lef"), os.environ["PARTITION_LEF"]):
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# Read the die and the placed instances from the DEF
text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
print(f"picture: read {def_file}, {len(components)} placed instances")

# Draw the partitions and the cells as boxes, each on its own layer
layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("ebc_top")
layers = {"partition": layout.layer(1, 0), "cell": layout.layer(2, 0), "die": layout.layer(3, 0)}
canvas.shapes(layers["die"]).insert(db.DBox(*die))
for instance, master, x, y, orientation in components:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    kind = "partition" if master == "ebc_partition" else "cell"
    left, bottom = int(x) / scale, int(y) / scale
    canvas.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))

# Colour the layers and write the picture
# The view draws only a layout that it loaded itself, so the boxes pass
# through a scratch file beside the picture.
scratch = os.path.splitext(picture)[0] + ".gds"
layout.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
colours = {"1/0": 0xff9db4d8, "2/0": 0xffc0392b, "3/0": 0xff000000}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    source = properties.source.split("@")[0]
    properties.fill_color = colours.get(source, 0xff808080)
    properties.frame_color = colours.get(source, 0xff808080)
    properties.dither_pattern = 1 if source == "3/0" else 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(picture, 1600, 1070)
os.remove(scratch)
print(f"picture: wrote {picture}")
