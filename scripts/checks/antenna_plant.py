#!/usr/bin/env python3
# Unprotected gate in a copy of a GDS

import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: antenna_plant.py GDS TOPCELL OUT")
source, top_name, target = sys.argv[1:]

# SG13G2 drawing layers (the kit's sg13g2.lyp)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)

# Read the layout
print(f"antenna_plant: reading {source}")
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    print(f"antenna_plant: FAIL no cell {top_name} in {source}")
    sys.exit(1)
box = top.dbbox()
if box.empty():
    print(f"antenna_plant: FAIL cell {top_name} is empty")
    sys.exit(1)
x = box.left - 100.0
y = box.bottom - 100.0

# Draw a 0.13 x 1 um gate, a contact on its field poly and a Metal1 plate
# No diffusion joins the gate's net, and the 60 x 60 um plate gives it a
# cumulative ratio of about 27,700 against the limit of 200. The structure
# goes 100 um below and left of the layout, where nothing is drawn.
shapes = {
    ACTIV: [db.DBox(x, y, x + 1.0, y + 1.0)],
    GATPOLY: [db.DBox(x + 0.435, y - 0.18, x + 0.565, y + 1.5), db.DBox(x + 0.32, y + 1.5, x + 0.68, y + 1.86)],
    CONT: [db.DBox(x + 0.42, y + 1.6, x + 0.58, y + 1.76)],
    METAL1: [db.DBox(x - 29.5, y + 1.3, x + 30.5, y + 61.3)],
}
for (layer, datatype), boxes in shapes.items():
    index = layout.layer(layer, datatype)
    for shape in boxes:
        top.shapes(index).insert(shape)
print(f"antenna_plant: gate at ({x + 0.5:.3f}, {y + 0.5:.3f}) um, Metal1 plate 60 x 60 um")

# Write the copy
layout.write(target)
print(f"antenna_plant: wrote {target}")
