#!/usr/bin/env python3
"""Spoils the sign-off run's power-grid currents: the first straight
Metal1 resistor of VDD carries 1 mA, over twice what a 0.44 um rail may
(the kit's 1 mA per um). Everything else of the ir folder is copied as it is.

Usage: edit.py IR_FOLDER OUTPUT_FOLDER
"""

import os
import shutil
import sys

source, output = sys.argv[1:3]
os.makedirs(output, exist_ok=True)
for name in ("VDD.current.csv", "VSS.current.csv", "VDD.log", "VSS.log"):
    if name != "VDD.current.csv":
        shutil.copyfile(os.path.join(source, name), os.path.join(output, name))
changed = 0
with open(os.path.join(source, "VDD.current.csv")) as handle, \
        open(os.path.join(output, "VDD.current.csv"), "w") as target:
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
print(f"wrote {output}")
