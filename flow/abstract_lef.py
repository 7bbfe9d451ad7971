# Antenna figures and full obstructions for the LEF abstract, run by openroad -python

import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["STAGE_INPUT"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
problems = []


def union_area(boxes):
    """Area covered by a set of (x0, y0, x1, y1) boxes, overlaps counted once."""
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def square_microns(value):
    return value / units / units


# Gate and diffusion behind a pin
# A cell pin may list its area on several layers for one gate, so each pin
# counts with its largest entry. The kit's diode cell has its diffusion on an
# input pin, so both sums run over every connected pin.
def gate_and_diffusion(net):
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        gates = [entry[0] for entry in model.getGateArea()] if model else []
        diffusions = [entry[0] for entry in mterm.getDiffArea()]
        where = f"{iterm.getInst().getName()}/{mterm.getName()} ({mterm.getMaster().getName()})"
        if iterm.getIoType() == "OUTPUT" and not diffusions:
            problems.append(f"{net.getName()}: driver {where} has no diffusion area in its LEF")
        if iterm.getIoType() == "INPUT" and not gates and not diffusions:
            problems.append(f"{net.getName()}: load {where} has no antenna data in its LEF")
        gate += max(gates, default=0.0)
        diffusion += max(diffusions, default=0.0)
    return gate, diffusion


# Block wiring on a pin net
# Every wire and via of the net inside the block, and the pin shape, by
# layer. The net is one tree, so all of it is joined to the pin.
def partial_areas(bterm):
    boxes = {}

    def add(layer, box):
        boxes.setdefault(layer.getName(), (layer, []))[1].append(box)

    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            add(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = bterm.getNet().getWire()
    if wire:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if not shape.isVia():
                    add(shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    continue
                via = shape.getTechVia() or shape.getVia()
                frame = via.getBBox()
                dx = shape.xMin() - frame.xMin()
                dy = shape.yMin() - frame.yMin()
                for box in via.getBoxes():
                    add(box.getTechLayer(), (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
    metal = []
    cut = []
    for layer, layer_boxes in sorted(boxes.values(), key=lambda item: item[0].getNumber()):
        entry = (layer.getName(), square_microns(union_area(layer_boxes)))
        (cut if layer.getType() == "CUT" else metal).append(entry)
    return metal, cut


def antenna_lines(bterm):
    direction = bterm.getIoType()
    net = bterm.getNet()
    if net is None:
        problems.append(f"{bterm.getName()}: pin without a net")
        return []
    gate, diffusion = gate_and_diffusion(net)
    metal, cut = partial_areas(bterm)
    lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;" for layer, area in metal]
    lines += [f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {layer} ;" for layer, area in cut]
    if direction in ("OUTPUT", "INOUT") and diffusion == 0:
        problems.append(f"{bterm.getName()}: output without a driver inside the block")
    if direction in ("OUTPUT", "INOUT") or diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
    lines.append("    ANTENNAMODEL OXIDE1 ;")
    # An input that reaches no gate, one the logic ignores, still states its
    # area of zero so that the chip's checker finds a figure on every pin.
    if direction in ("INPUT", "INOUT") or gate > 0:
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
    return lines


# Abstract
with open(os.path.join(os.environ["BUILD_DIR"], "6_abstract.lef")) as file:
    written = file.read().splitlines()

die = block.getDieArea()
die_rect = " ".join(f"{value / units:g}" for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
output = [f"# Written by flow/views.tcl and flow/abstract_lef.py from the final database of run {os.environ['RUN_NAME']}"]
bterm = None
pins = 0
in_obstructions = False
obstruction_layers = 0
for line in written:
    words = line.split()
    if line.startswith("  PIN "):
        bterm = block.findBTerm(words[1])
    elif line.startswith("    USE ") and words[1] not in ("POWER", "GROUND"):
        if bterm is None:
            problems.append(f"pin {line} is not a port of the database")
        else:
            output.append(line)
            output.extend(antenna_lines(bterm))
            pins += 1
            continue
    elif line == "  OBS":
        in_obstructions = True
    elif line == "  END":
        in_obstructions = False
    elif in_obstructions and words[:1] == ["LAYER"]:
        # The writer blocks the block's bounding box, which leaves out the
        # strip along the south edge below the lowest grid via, so every
        # layer is blocked over the whole die instead.
        output.extend([line, f"     RECT  {die_rect} ;"])
        obstruction_layers += 1
        continue
    elif in_obstructions and words[:1] == ["RECT"]:
        continue
    output.append(line)

if pins != sum(1 for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")):
    problems.append(f"{pins} signal pins in the abstract against the database's ports")
if obstruction_layers == 0:
    problems.append("the abstract has no obstructions")
if problems:
    sys.exit("abstract_lef.py: " + "; ".join(problems[:10]))

with open(os.path.join(os.environ["VIEW_DIR"], os.environ["TOP"] + ".lef"), "w") as file:
    file.write("\n".join(output) + "\n")
print(f"{pins} signal pins with antenna figures, obstructions on {obstruction_layers} layers over {die_rect}")
