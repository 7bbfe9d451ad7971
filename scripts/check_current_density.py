"""Current density in the power grid, on the sign-off run's static currents.

Run inside OpenROAD's Python (openroad -python -exit), which reads the
database. Inputs, from the environment:
  CURRENT_DIR     the sign-off run's ir folder: VDD.current.csv, VSS.current.csv
                  (each resistor of the rail's grid model, its two nodes and
                  its current in amperes) and VDD.log, VSS.log (supply voltage)
  CURRENT_SIGNOFF_REPORT  the sign-off run's report.json (power on the workload)
  CURRENT_DB      the database that the sign-off run analysed
  CURRENT_LEF     the kit's technology LEF (DCCURRENTDENSITY AVERAGE)
  CURRENT_SOURCES the sign-off configuration that lists the rails' feed
                  points ([power] sources.NET = [[layer, x, y], ...])
  CURRENT_REPORT  the report to write
  CURRENT_NETS    rails to judge (default "VDD VSS")

Each metal resistor is judged as current / (width x limit), where the width
is that of the narrowest of the rail's drawn rectangles on that layer that
hold both of its nodes (rail, strap, stripe, via enclosure, cell or SRAM
pin), measured across the resistor's direction; a diagonal resistor is
measured across its longer side. Where no single rectangle holds both
nodes, every rectangle that holds either node counts. A resistor where a
rail meets a narrower pin or enclosure is so judged at the narrower shape,
which overstates its ratio.

Each via resistor is matched to the via array that it stands for: the array
of the rail on the cut layer between its two layers whose centre lies
nearest the resistor's midpoint. The currents of every resistor matched to
one array are added, and the sum is judged as current / (cuts x limit). The
grid model makes one resistor for a small array and one for each cut of a
larger one, and merges nodes that lie closer than its node pitch, so one
resistor can stand for several arrays; taking the nearest array's cuts alone
then overstates the ratio. A via resistor with no array of its cut layer
within MATCH_DISTANCE is judged as one cut, and counted in the report.

A feed point's current is the sum of the currents that leave the nodes of
its layer within FEED_WINDOW of it. The sum over a rail's feed points is
compared with the rail's total current, the sign-off run's power over the
supply voltage of the power rail's log.

The check fails on any ratio over 1, a missing file, a row that it cannot
parse, a layer or cut with no limit, a node on no shape of the rail, and
feed currents that do not add up to the rail's current within 0.5%.
"""

import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

import odb

MATCH_DISTANCE = 5.0   # um, via resistor midpoint to the centre of its array
FEED_WINDOW = 6.0      # um, half width of the square taken as a feed point
FEED_TOLERANCE = 0.005  # feed currents against power / supply
BUCKET = 20.0          # um, grid of the rectangle index
EPS = 1e-4             # um, rounding of the current file's coordinates
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
          "Node1 X location", "Node1 Y location", "Current"]

passed = 0
failed = 0
lines = []


def out(text=""):
    print(text)
    lines.append(text)


def item(ok, text):
    global passed, failed
    out(("PASS " if ok else "FAIL ") + text)
    if ok:
        passed += 1
    else:
        failed += 1


def close():
    out(f"{passed} passed, {failed} failed")
    report = os.environ.get("CURRENT_REPORT")
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(0 if failed == 0 else 1)


def lef_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA/um for routing, mA per cut for cuts."""
    limits = {}
    kinds = {}
    layer = None
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            start = re.match(r"^LAYER\s+(\S+)\s*$", line)
            if start:
                layer = start.group(1)
                continue
            if layer is None:
                continue
            if re.match(rf"^END\s+{re.escape(layer)}\s*$", line):
                layer = None
                continue
            kind = re.match(r"^TYPE\s+(\S+)\s*;", line)
            if kind:
                kinds[layer] = kind.group(1)
            dc = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if dc:
                limits[layer] = float(dc.group(1))
            elif line.startswith("DCCURRENTDENSITY"):
                raise ValueError(f"{path}: DCCURRENTDENSITY of {layer} in a form not read here: {line}")
    return limits, kinds


def toml_sources(path, net):
    """[(layer, x, y), ...] of [power] sources.NET in a sign-off configuration."""
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    points = power.get("sources", {}).get(net)
    if not points:
        return None
    return [(str(layer), float(x), float(y)) for layer, x, y in points]


class Rects:
    """Rectangles of one rail on one layer, in um, with a bucket index."""

    def __init__(self):
        self.rects = []
        self.labels = []
        self.index = defaultdict(list)

    def add(self, xl, yl, xh, yh, label=""):
        number = len(self.rects)
        self.rects.append((xl, yl, xh, yh))
        self.labels.append(label)
        for bx in range(int(math.floor(xl / BUCKET)), int(math.floor(xh / BUCKET)) + 1):
            for by in range(int(math.floor(yl / BUCKET)), int(math.floor(yh / BUCKET)) + 1):
                self.index[(bx, by)].append(number)

    def holding(self, x, y):
        found = []
        for number in self.index.get((int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET))), ()):
            xl, yl, xh, yh = self.rects[number]
            if xl - EPS <= x <= xh + EPS and yl - EPS <= y <= yh + EPS:
                found.append(number)
        return found


def across(rect, horizontal):
    xl, yl, xh, yh = rect
    return (yh - yl) if horizontal else (xh - xl)


def via_cuts(via):
    """Cut count and cut layer of a tech or block via."""
    if hasattr(via, "hasParams") and via.hasParams():
        params = via.getViaParams()
        return params.getNumCutRows() * params.getNumCutCols(), params.getCutLayer().getName()
    cuts = [box for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]
    if not cuts:
        return 0, None
    return len(cuts), cuts[0].getTechLayer().getName()


def via_metal_boxes(via, params_layers):
    """Metal (non-cut) boxes of a via, relative to its origin, in DBU."""
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def rail_geometry(block, net, dbu):
    """Rectangles on each routing layer and via arrays on each cut layer."""
    rects = defaultdict(Rects)
    arrays = defaultdict(list)  # cut layer -> [(cx, cy, cuts, name)]
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                cuts, cut_layer = via_cuts(via)
                cx = (box.xMin() + box.xMax()) / 2 / dbu
                cy = (box.yMin() + box.yMax()) / 2 / dbu
                arrays[cut_layer].append((cx, cy, cuts, via.getName()))
                x, y = box.getViaXY()
                for layer, xl, yl, xh, yh in via_metal_boxes(via, None):
                    rects[layer].add((x + xl) / dbu, (y + yl) / dbu, (x + xh) / dbu, (y + yh) / dbu)
            else:
                layer = box.getTechLayer()
                if layer.getType() == "ROUTING":
                    rects[layer.getName()].add(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            continue
        transform = inst.getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                if geometry.isVia():
                    continue
                layer = geometry.getTechLayer()
                if layer.getType() != "ROUTING":
                    continue
                # Python's dbTransform applies to points only
                corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = [corner.x() for corner in corners]
                ys = [corner.y() for corner in corners]
                rects[layer.getName()].add(min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu,
                                           f"pin {inst.getName()}/{iterm.getMTerm().getName()} ({inst.getMaster().getName()})")
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    rects[layer.getName()].add(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    return rects, arrays


def read_rows(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise ValueError(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise ValueError(f"{path} line {number}: {len(row)} fields: {row}")
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             abs(float(row[6]))))
            except ValueError:
                raise ValueError(f"{path} line {number}: cannot parse {row}")
            if not all(math.isfinite(value) for value in rows[-1][1:3] + rows[-1][4:]):
                raise ValueError(f"{path} line {number}: a value is not finite: {row}")
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def supply_volts(path):
    """The supply voltage that the rail's analysis log states."""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", line)
            if match:
                return float(match.group(1))
    return None


def main():
    global failed
    names = ["CURRENT_DIR", "CURRENT_DB", "CURRENT_LEF", "CURRENT_SOURCES", "CURRENT_SIGNOFF_REPORT"]
    for name in names:
        if not os.environ.get(name):
            item(False, f"inputs: {name} is not set")
            close()
    folder = os.environ["CURRENT_DIR"]
    nets = os.environ.get("CURRENT_NETS", "VDD VSS").split()
    out(f"# Current density in the power grid: {' '.join(nets)}")
    out(f"# currents {folder}/NET.current.csv, supply voltage {folder}/NET.log")
    out(f"# power figures.power_mw of {os.environ['CURRENT_SIGNOFF_REPORT']}")
    out(f"# database {os.environ['CURRENT_DB']}")
    out(f"# limits DCCURRENTDENSITY AVERAGE of {os.environ['CURRENT_LEF']}")
    out(f"# feed points sources of {os.environ['CURRENT_SOURCES']}")
    for path in [os.environ["CURRENT_DB"], os.environ["CURRENT_LEF"], os.environ["CURRENT_SOURCES"],
                 os.environ["CURRENT_SIGNOFF_REPORT"]] + \
            [f"{folder}/{net}.{kind}" for net in nets for kind in ("current.csv", "log")]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            item(False, f"inputs: {path} is missing or empty")
    if failed:
        close()

    try:
        limits, kinds = lef_limits(os.environ["CURRENT_LEF"])
    except ValueError as error:
        item(False, f"limits: {error}")
        close()
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["CURRENT_DB"])
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    # The cut layer between two routing layers
    order = [layer for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
    cut_between = {}
    for below, cut, above in zip(order, order[1:], order[2:]):
        if below.getType() == "ROUTING" and cut.getType() == "CUT" and above.getType() == "ROUTING":
            cut_between[(below.getName(), above.getName())] = cut.getName()
            cut_between[(above.getName(), below.getName())] = cut.getName()

    # Outlines of the macros, for the worst ratios over them
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            box = inst.getBBox()
            macros.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))

    out("")
    out("Limits (DCCURRENTDENSITY AVERAGE): " + ", ".join(
        f"{layer} {value:g} mA/{'cut' if kinds.get(layer) == 'CUT' else 'um'}"
        for layer, value in limits.items()))

    # A ground rail's log gives a supply of 0 V; it carries the current of
    # the power rails' supply
    logs = {net: supply_volts(f"{folder}/{net}.log") for net in nets}
    supplies = [volts for volts in logs.values() if volts]
    try:
        with open(os.environ["CURRENT_SIGNOFF_REPORT"]) as handle:
            power = float(json.load(handle)["figures"]["power_mw"]) * 1e-3
    except (OSError, KeyError, ValueError, TypeError) as error:
        item(False, f"power: no figures.power_mw in {os.environ['CURRENT_SIGNOFF_REPORT']}: {error}")
        close()
    summary = {}
    worst_items = []
    for net_name in nets:
        net = block.findNet(net_name)
        if net is None:
            item(False, f"{net_name}: no such net in the database")
            continue
        try:
            rows = read_rows(f"{folder}/{net_name}.current.csv")
        except ValueError as error:
            item(False, f"{net_name}: {error}")
            continue
        rects, arrays = rail_geometry(block, net, dbu)
        array_index = {cut: Rects() for cut in arrays}
        # Array centres as points in a bucket index
        for cut, entries in arrays.items():
            for number, (cx, cy, cuts, name) in enumerate(entries):
                array_index[cut].add(cx, cy, cx, cy)

        layer_worst = {}
        unlimited = set()
        off_shape = []
        unmatched = 0
        split_ends = 0
        array_current = defaultdict(float)   # (cut, number) -> amperes
        array_rows = defaultdict(int)
        metal_items = []
        for row in rows:
            layer0, x0, y0, layer1, x1, y1, current = row
            if layer0 == layer1:
                if layer0 not in limits or kinds.get(layer0) != "ROUTING":
                    unlimited.add(layer0)
                    continue
                horizontal = abs(x1 - x0) >= abs(y1 - y0)
                held0 = rects[layer0].holding(x0, y0)
                held1 = rects[layer0].holding(x1, y1)
                if not held0 or not held1:
                    off_shape.append(row)
                    continue
                shapes = rects[layer0]
                both = [number for number in held0 if number in held1]
                if not both:
                    split_ends += 1
                    both = held0 + held1
                width, number = min((across(shapes.rects[number], horizontal), number) for number in both)
                ratio = current / (width * limits[layer0] * 1e-3)
                label = shapes.labels[number]
                metal_items.append((ratio, layer0, (x0 + x1) / 2, (y0 + y1) / 2, current,
                                    f"width {width:.3f} um" + (f", {label}" if label else "")))
            else:
                cut = cut_between.get((layer0, layer1))
                if cut is None:
                    off_shape.append(row)
                    continue
                if cut not in limits:
                    unlimited.add(cut)
                    continue
                mx, my = (x0 + x1) / 2, (y0 + y1) / 2
                best = None
                for radius in (BUCKET / 2, MATCH_DISTANCE):
                    index = array_index.get(cut)
                    if index is None:
                        break
                    for bx in range(int(math.floor((mx - radius) / BUCKET)), int(math.floor((mx + radius) / BUCKET)) + 1):
                        for by in range(int(math.floor((my - radius) / BUCKET)), int(math.floor((my + radius) / BUCKET)) + 1):
                            for number in index.index.get((bx, by), ()):
                                cx, cy, cuts, name = arrays[cut][number]
                                distance = math.hypot(cx - mx, cy - my)
                                if distance <= MATCH_DISTANCE and (best is None or (distance, cuts) < best[:2]):
                                    best = (distance, cuts, number)
                    if best is not None:
                        break
                if best is None:
                    unmatched += 1
                    array_current[(cut, ("unmatched", mx, my))] += current
                    array_rows[(cut, ("unmatched", mx, my))] += 1
                else:
                    array_current[(cut, best[2])] += current
                    array_rows[(cut, best[2])] += 1
        via_items = []
        for (cut, key), current in array_current.items():
            if isinstance(key, tuple):
                cuts, name, cx, cy = 1, "no array found, one cut", key[1], key[2]
            else:
                cx, cy, cuts, name = arrays[cut][key]
            if cuts < 1:
                item(False, f"{net_name}: via {name} on {cut} at ({cx:.2f}, {cy:.2f}) has no cut")
                continue
            ratio = current / (cuts * limits[cut] * 1e-3)
            via_items.append((ratio, cut, cx, cy, current, f"{cuts} cuts, {name}, {array_rows[(cut, key)]} resistor(s)"))

        if unlimited:
            item(False, f"{net_name}: no current limit in the technology LEF for {', '.join(sorted(unlimited))}")
        if off_shape:
            first = off_shape[0]
            item(False, f"{net_name}: {len(off_shape)} resistors with a node on no shape of the rail, first {first}")
        arrays_used = len([key for key in array_current if not isinstance(key[1], tuple)])
        arrays_total = sum(len(entries) for entries in arrays.values())
        out("")
        out(f"{net_name}: {len(rows)} resistors, {len(metal_items)} metal and {sum(array_rows.values())} via; "
            f"{arrays_used} of the rail's {arrays_total} via arrays carry current in the model; "
            f"{unmatched} via resistors with no array within {MATCH_DISTANCE} um (judged as one cut); "
            f"{split_ends} metal resistors with their ends on different rectangles (every rectangle at either end counts)")
        items = metal_items + via_items
        for entry in items:
            ratio, layer = entry[0], entry[1]
            if layer not in layer_worst or ratio > layer_worst[layer][0]:
                layer_worst[layer] = entry
        out(f"{'layer':10s} {'worst ratio':>11s} {'current mA':>10s}  place (um)            item")
        for layer in [name for name in limits if name in layer_worst]:
            ratio, _, x, y, current, text = layer_worst[layer]
            out(f"{layer:10s} {ratio:11.4f} {current * 1e3:10.4f}  ({x:8.2f}, {y:8.2f})  {text}")
        macro_worst = {}
        for entry in items:
            ratio, layer, x, y = entry[:4]
            if any(xl <= x <= xh and yl <= y <= yh for xl, yl, xh, yh in macros):
                if layer not in macro_worst or ratio > macro_worst[layer][0]:
                    macro_worst[layer] = entry
        out(f"{net_name} over the {len(macros)} SRAMs: " + ", ".join(
            f"{layer} {macro_worst[layer][0]:.4f}" for layer in limits if layer in macro_worst))
        over = [entry for entry in items if entry[0] > 1.0]
        worst = max(items, key=lambda entry: entry[0]) if items else None
        if worst is None:
            item(False, f"{net_name}: nothing judged")
        else:
            item(not over, f"{net_name} density: worst ratio {worst[0]:.4f} on {worst[1]} at ({worst[2]:.2f}, {worst[3]:.2f}), "
                 f"{len(over)} items over their limit, of {len(items)}")
        summary[net_name] = worst
        worst_items.extend((entry, net_name) for entry in items)

        # Feed points
        sources = toml_sources(os.environ["CURRENT_SOURCES"], net_name)
        volts = logs[net_name]
        if volts == 0 and supplies:
            volts = max(supplies)
        if not sources:
            item(False, f"{net_name}: no sources.{net_name} in {os.environ['CURRENT_SOURCES']}")
            continue
        if volts is None or volts <= 0:
            item(False, f"{net_name}: no supply voltage in {folder}/{net_name}.log")
            continue
        feed = []
        source_layers = {layer for layer, _, _ in sources}
        near = [row for row in rows if row[0] in source_layers or row[3] in source_layers]
        for layer, sx, sy in sources:
            def inside(l, x, y):
                return l == layer and abs(x - sx) <= FEED_WINDOW and abs(y - sy) <= FEED_WINDOW
            current = 0.0
            for layer0, x0, y0, layer1, x1, y1, amps in near:
                if inside(layer0, x0, y0) != inside(layer1, x1, y1):
                    current += amps
            feed.append((current, layer, sx, sy))
        out(f"{net_name} feed points (layer, x, y: mA):")
        for row_start in range(0, len(feed), 5):
            out("  " + "; ".join(f"{layer} {sx:.2f} {sy:.2f}: {current * 1e3:.4f}"
                                 for current, layer, sx, sy in feed[row_start:row_start + 5]))
        total = sum(entry[0] for entry in feed)
        rail = power / volts
        largest = max(feed)
        out(f"{net_name} feed points: {len(feed)}, largest {largest[0] * 1e3:.4f} mA at ({largest[2]:.2f}, {largest[3]:.2f}) "
            f"on {largest[1]}, least {min(feed)[0] * 1e3:.4f} mA, sum {total * 1e3:.3f} mA; "
            f"rail current {power * 1e3:.3f} mW / {volts:.3f} V = {rail * 1e3:.3f} mA")
        if "TopVia2" in limits:
            out(f"{net_name} largest feed point against one TopVia2 cut ({limits['TopVia2']:g} mA): "
                f"{largest[0] * 1e3 / limits['TopVia2']:.4f}")
        item(abs(total - rail) <= FEED_TOLERANCE * rail,
             f"{net_name} feed points: their currents add up to {total * 1e3:.3f} mA against the rail's {rail * 1e3:.3f} mA "
             f"(within {FEED_TOLERANCE:.1%})")

    out("")
    out("Ten worst items")
    for (ratio, layer, x, y, current, text), net_name in sorted(worst_items, key=lambda entry: -entry[0][0])[:10]:
        out(f"{net_name:4s} {layer:10s} ratio {ratio:.4f}  {current * 1e3:.4f} mA  ({x:.2f}, {y:.2f})  {text}")
    judged = [entry for entry in summary.values() if entry]
    if judged:
        worst = max(judged, key=lambda entry: entry[0])
        out(f"Headroom: the currents could grow {1 / worst[0]:.1f} times before the worst ratio reaches 1")
    close()


main()
