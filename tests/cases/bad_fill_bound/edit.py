#!/usr/bin/env python3
"""Spoils the fill bound's figures with the fill: func setup at the slow
corner 0.1 ns worse, as if the fill cost a path that much more.

Usage: edit.py FILL_FIGURES OUTPUT
"""

import sys

source, output = sys.argv[1:3]
lines = []
changed = 0
with open(source) as handle:
    for line in handle:
        fields = line.split()
        if fields[:3] == ["slow", "func", "setup_ns"]:
            line = f"slow func setup_ns {float(fields[3]) - 0.1:.3f}\n"
            changed += 1
        lines.append(line)
if changed != 1:
    sys.exit(f"{source}: {changed} func setup figures at the slow corner, one wanted")
with open(output, "w") as handle:
    handle.writelines(lines)
print(f"wrote {output}")
