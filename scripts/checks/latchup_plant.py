#!/usr/bin/env python3
# Abutted ties too long for their contact, in a copy of a GDS

import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: latchup_plant.py GDS TOPCELL OUT")
source, top_name, target = sys.argv[1:]

# SG13G2 drawing layers (the kit's sg13g2.lyp)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
PSD = (14, 0)
NWELL = (31, 0)

# Read the layout
print(f"latchup_plant: reading {source}")
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    print(f"latchup_plant: FAIL no cell {top_name} in {source}")
    sys.exit(1)
box = top.dbbox()
if box.empty():
    print(f"latchup_plant: FAIL cell {top_name} is empty")
    sys.exit(1)


# Draw a transistor with an abutted tie of the given length
# The 1 um wide Activ holds a 0.13 um gate at 1 um, the source contact at
# 2 um and the tie from 3 um on. A PMOS has pSD over the transistor, so that
# its tie is N+ as in the library's cells, and an NMOS has pSD over the tie.
# The rules grow the source contact by 6.09 um, to 8.25 um, and flag the tie
# beyond that.
def transistor(x, y, tie, well):
    shapes = {
        ACTIV: [db.DBox(x, y, x + 3.0 + tie, y + 1.0)],
        GATPOLY: [db.DBox(x + 1.0, y - 0.2, x + 1.13, y + 1.2)],
        CONT: [db.DBox(x + 2.0, y + 0.42, x + 2.16, y + 0.58)],
        PSD: [db.DBox(x - 0.5, y - 0.5, x + 3.0, y + 1.5)] if well else
             [db.DBox(x + 3.0, y - 0.5, x + 3.5 + tie, y + 1.5)],
    }
    if well:
        shapes[NWELL] = [db.DBox(x - 1.0, y - 1.5, x + 4.0 + tie, y + 2.5)]
    for (layer, datatype), boxes in shapes.items():
        index = layout.layer(layer, datatype)
        for shape in boxes:
            top.shapes(index).insert(shape)


# Place the structures below and left of the layout
# The PMOS with a 9 um tie breaks LU.c and the NMOS with a 9 um tie breaks
# LU.c1. The PMOS with a 4 um tie keeps within LU.c.
x = box.left - 100.0
y = box.bottom - 100.0
transistor(x, y, 9.0, True)
print(f"latchup_plant: PMOS with a 9 um N-well tie at ({x:.3f}, {y:.3f}) um, breaks LU.c")
transistor(x, y + 20.0, 9.0, False)
print(f"latchup_plant: NMOS with a 9 um substrate tie at ({x:.3f}, {y + 20.0:.3f}) um, breaks LU.c1")
transistor(x + 30.0, y, 4.0, True)
print(f"latchup_plant: PMOS with a 4 um N-well tie at ({x + 30.0:.3f}, {y:.3f}) um, within LU.c")

# Write the copy
layout.write(target)
print(f"latchup_plant: wrote {target}")
