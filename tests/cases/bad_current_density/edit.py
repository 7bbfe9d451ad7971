#!/usr/bin/env python3
"""Bad inputs of the current density check.

In OUTPUT_FOLDER/ir, the sign-off run's power-grid currents with the first
straight Metal1 resistor of VDD carrying 1 mA, over twice what a 0.44 um
rail may (the kit's 1 mA per um); everything else of the ir folder is
copied as it is. In OUTPUT_FOLDER/sources.toml, the sign-off configuration's
[power] table with the first feed point of VDD left out, so that the feed
points no longer carry the rail's whole current.

Usage: edit.py IR_FOLDER CONFIGURATION OUTPUT_FOLDER
"""

import os
import shutil
import sys
import tomllib

source, configuration, output = sys.argv[1:4]
ir = os.path.join(output, "ir")
os.makedirs(ir, exist_ok=True)
for name in ("VSS.current.csv", "VDD.log", "VSS.log"):
    shutil.copyfile(os.path.join(source, name), os.path.join(ir, name))
changed = 0
with open(os.path.join(source, "VDD.current.csv")) as handle, \
        open(os.path.join(ir, "VDD.current.csv"), "w") as target:
    for number, line in enumerate(handle):
        fields = line.rstrip("\n").split(",")
        if number and not changed and fields[0] == fields[3] == "Metal1" and fields[2] == fields[5] \
                and fields[1] != fields[4]:
            fields[6] = "1.000e-03"
            line = ",".join(fields) + "\n"
            changed += 1
            print(f"line {number + 1}: {line.strip()}")
        target.write(line)
if changed != 1:
    sys.exit(f"{source}: no straight Metal1 resistor of VDD found")

with open(configuration, "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
dropped = sources["VDD"].pop(0)
with open(os.path.join(output, "sources.toml"), "w") as handle:
    handle.write("[power]\n")
    for net, points in sources.items():
        handle.write(f"sources.{net} = [\n")
        handle.write(",\n".join(f'  ["{layer}", {x}, {y}]' for layer, x, y in points))
        handle.write("\n]\n")
print(f"left out the VDD feed point {dropped}")
print(f"wrote {ir} and {output}/sources.toml")
