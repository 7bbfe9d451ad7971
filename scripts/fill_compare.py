#!/usr/bin/env python3
"""How the fill of a metal-only ECO differs from its base's, by layer.

A report for the ECO record: for each filled layer, the filler shapes that
only the base's GDS or only the ECO's holds, and the area they span. Activ
filler depends only on the cells' outlines, which a metal-only change
keeps, so the report says whether it came out the same.
"""

import argparse
import sys

import klayout.db as kdb

LAYERS = [("Activ", 1), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]
FILLER = 22


def shapes(layout, top, layer):
    index = layout.find_layer(layer, FILLER)
    if index is None:
        return set()
    return {shape.bbox() for shape in top.shapes(index).each()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", default="ceq")
    args = parser.parse_args()
    layouts = []
    for path in (args.base, args.eco):
        layout = kdb.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f"ERROR: no top cell {args.top} in {path}")
        layouts.append(layout)
    dbu = layouts[0].dbu
    print(f"# Filler shapes of {args.eco} against {args.base}")
    print(f"{'layer':10s} {'base':>8s} {'eco':>8s} {'base only':>10s} {'eco only':>9s}  changed area spans")
    for name, layer in LAYERS:
        base, eco = (shapes(layout, layout.cell(args.top), layer) for layout in layouts)
        gone = base - eco
        new = eco - base
        span = "-"
        if gone or new:
            box = kdb.Box()
            for item in gone | new:
                box += item
            span = f"({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) to ({box.right * dbu:.1f}, {box.top * dbu:.1f})"
        print(f"{name:10s} {len(base):8d} {len(eco):8d} {len(gone):10d} {len(new):9d}  {span}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
