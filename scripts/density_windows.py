#!/usr/bin/env python3
"""Density of the filled block by layer, over the die and by 800 um window.

A report for the chip's own density sums, not a check: the kit's density
rules are judged by the sign-off command (signoff/ceq_density.toml), which
reports a window only when it breaks a rule. This report gives every
layer's density over the die and its least and greatest 800 by 800 um
window, with the windows placed as the kit's density deck places them:
every 400 um from the die's lower left corner, and one more row and column
that end on the die's top and right edges. A layer's shapes are its drawing
and filler datatypes (Activ also its mask datatype), less its slits, as the
kit's deck counts them. Each window is read in its own tile, so the SRAMs'
arrays are flattened one window at a time, and each layer in a process of
its own.
"""

import argparse
import multiprocessing
import sys

import klayout.db as kdb

# name: (layer, datatypes added, datatypes taken away)
LAYERS = {
    "Activ": (1, (0, 20, 22), ()),
    "GatPoly": (5, (0, 22), ()),
    "Metal1": (8, (0, 22), (24,)),
    "Metal2": (10, (0, 22), (24,)),
    "Metal3": (30, (0, 22), (24,)),
    "Metal4": (50, (0, 22), (24,)),
    "Metal5": (67, (0, 22), (24,)),
    "TopMetal1": (126, (0, 22), (24,)),
    "TopMetal2": (134, (0, 22), (24,)),
}
WINDOW = 800.0
STEP = 400.0


class Areas(kdb.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = (tile, obj)


def origins(low, high):
    """Window origins along one side, as the kit's deck places them."""
    size = high - low
    if size <= WINDOW:
        return [low]
    count = 1 + int((size - WINDOW) // STEP)
    found = [low + index * STEP for index in range(count)]
    if low + WINDOW + (count - 1) * STEP < high:
        found.append(high - WINDOW)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="ceq")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"ERROR: no top cell {args.top} in {args.gds}")
    die = top.dbbox()
    xs = origins(die.left, die.right)
    ys = origins(die.bottom, die.top)
    # Window origins fall on three grids in each direction at most: the
    # 400 um grid from the corner, and the last row or column
    grids_x = sorted({round((x - die.left) % WINDOW, 6) for x in xs})
    grids_y = sorted({round((y - die.bottom) % WINDOW, 6) for y in ys})

    print(f"# Density of the filled block, run {args.run}: {args.gds}, written by scripts/density_windows.py")
    print("# A report for the chip's density sums; the kit's rules are judged by signoff/ceq_density.toml")
    print(f"# die {die.width():.2f} x {die.height():.2f} um; windows of {WINDOW:.0f} um at x = "
          + ", ".join(f"{x:.2f}" for x in xs) + " and y = " + ", ".join(f"{y:.2f}" for y in ys))
    print(f"{'layer':10s} {'die %':>7s} {'least window %':>15s} {'at':>18s} {'greatest window %':>18s} {'at':>18s}")
    jobs = [(args.gds, args.top, name, xs, ys, grids_x, grids_y) for name in LAYERS]
    with multiprocessing.Pool(args.threads) as pool:
        lines = pool.map(layer_line, jobs, chunksize=1)
    failed = [line for line in lines if line.startswith("ERROR")]
    for line in lines:
        print(line)
    return 1 if failed else 0


def layer_line(job):
    """One layer's line of the table, read in a process of its own."""
    gds, top_name, name, xs, ys, grids_x, grids_y = job
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    die = top.dbbox()
    number, added, taken = LAYERS[name]
    present = [datatype for datatype in added if layout.find_layer(number, datatype) is not None
               and not top.dbbox(layout.find_layer(number, datatype)).empty()]
    if not present:
        return (f"{name:10s} {0.0:7.2f} {0.0:15.2f} {'every window':>18s} {0.0:18.2f} {'every window':>18s}"
                "  (nothing drawn)")
    windows = {}
    for gx in grids_x:
        for gy in grids_y:
            processor = kdb.TilingProcessor()
            processor.dbu = layout.dbu
            processor.threads = 1
            processor.tile_size(WINDOW, WINDOW)
            processor.tile_origin(die.left + gx - (WINDOW if gx > 0 else 0), die.bottom + gy - (WINDOW if gy > 0 else 0))
            plus, minus = inputs(processor, layout, top, number, added, taken)
            receiver = Areas()
            processor.output("areas", receiver)
            processor.queue(f"_output(areas, ((({plus}){minus}) & _tile).area)")
            processor.execute(f"density of {name}")
            for tile, area in receiver.areas.values():
                box = tile.to_dtype(layout.dbu)
                left, bottom = round(box.left, 3), round(box.bottom, 3)
                if any(abs(left - x) < 0.01 for x in xs) and any(abs(bottom - y) < 0.01 for y in ys):
                    if box.right <= die.right + 0.01 and box.top <= die.top + 0.01:
                        windows[(left, bottom)] = area * layout.dbu * layout.dbu / (WINDOW * WINDOW)
    missing = len(xs) * len(ys) - len(windows)
    if missing:
        return f"ERROR: {name}: {missing} of {len(xs) * len(ys)} windows not read"
    least = min(windows, key=windows.get)
    greatest = max(windows, key=windows.get)
    die_density = die_share(layout, top, number, added, taken, die)
    return (f"{name:10s} {100 * die_density:7.2f} {100 * windows[least]:15.2f} {str(least):>18s} "
            f"{100 * windows[greatest]:18.2f} {str(greatest):>18s}")


def inputs(processor, layout, top, number, added, taken):
    """The layer's datatypes as inputs, and the expression's two halves."""
    labels = []
    for datatype in added + taken:
        index = layout.find_layer(number, datatype)
        label = f"l{datatype}"
        if index is None:
            processor.input(label, kdb.Region())
        else:
            processor.input(label, layout, top.cell_index(), index)
        labels.append((datatype in taken, label))
    plus = " + ".join(label for minus, label in labels if not minus)
    minus = "".join(f" - {label}" for is_minus, label in labels if is_minus)
    return plus, minus


def die_share(layout, top, number, added, taken, die):
    """A layer's share of the die, summed over tiles."""
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = 1
    processor.tile_size(200.0, 200.0)
    processor.tile_origin(die.left, die.bottom)
    plus, minus = inputs(processor, layout, top, number, added, taken)
    receiver = Areas()
    processor.output("areas", receiver)
    processor.queue(f"_output(areas, ((({plus}){minus}) & _tile).area)")
    processor.execute("die density")
    total = sum(area for _, area in receiver.areas.values()) * layout.dbu * layout.dbu
    return total / (die.width() * die.height())


if __name__ == "__main__":
    sys.exit(main())
