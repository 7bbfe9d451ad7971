#!/usr/bin/env python3
"""Spoils a filled GDS: one Metal3 filler shape over the first clock wire on
Metal3, and one Activ filler shape in the middle of the first row cell.

Usage: make_gds.py FILLED_GDS KEEPOUT OUTPUT
"""

import sys

import klayout.db as kdb

filled, keepout, output = sys.argv[1:4]
layout = kdb.Layout()
layout.read(filled)
top = layout.cell("ceq")

wire = None
with open(keepout) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 6 and fields[0] == "clock" and fields[1] == "Metal3":
            wire = kdb.Box(*(int(value) for value in fields[2:]))
            break
if wire is None:
    sys.exit("no clock wire on Metal3 in " + keepout)
centre = wire.center()
top.shapes(layout.layer(30, 22)).insert(kdb.Box(centre.x - 500, centre.y - 500, centre.x + 500, centre.y + 500))

for inst in top.each_inst():
    if inst.cell.name.startswith("sg13g2_") and "fill" not in inst.cell.name:
        centre = inst.bbox().center()
        top.shapes(layout.layer(1, 22)).insert(kdb.Box(centre.x - 500, centre.y - 500, centre.x + 500, centre.y + 500))
        break
layout.write(output)
print(f"wrote {output}")
