# Draws a placed or routed database as a PNG: macros, cells by kind, and pins.
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE [WIDTH] [read-paths|clock-nets|memory-test]
# With read-paths, each history bank and the registers of its read path
# (capture, weight copies and products) get a colour of their own, and the
# spare cells and ID straps are drawn in black with a margin. With
# clock-nets, the cells are drawn faint and the clock nets' wires on top,
# in a colour for each layer. With memory-test, the memory test's controller
# and its collars are drawn over faint cells, each in a colour of its own:
# their flops and clock gates by name, the logic in front of each test flop
# back to the nearest flop, and the select multiplexers that drive the SRAM
# pins.
import re
import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
read_paths = len(sys.argv) > 4 and sys.argv[4] == "read-paths"
clock_nets = len(sys.argv) > 4 and sys.argv[4] == "clock-nets"
memory_test = len(sys.argv) > 4 and sys.argv[4] == "memory-test"

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1

colours = {
    "background": (255, 255, 255),
    "core": (246, 246, 246),
    "macro": (61, 133, 198),
    "flop": (204, 65, 37),
    "buffer": (241, 194, 50),
    "logic": (106, 168, 79),
    "clock": (142, 68, 173),
    "tie": (170, 170, 170),
    "pin": (0, 0, 0),
}
layer_colours = {"Metal2": (90, 90, 90), "Metal3": (0, 150, 136), "Metal4": (142, 68, 173), "Metal5": (230, 120, 20)}
bank_colours = [(230, 25, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180)]
faint = {name: tuple(255 - (255 - value) // 3 for value in colour) for name, colour in colours.items()}

# Read-path registers by bank: 32 capture bits, 12-bit weight copies and
# 28-bit products for each bank
read_path_fields = [
    (re.compile(r"u_history\.bank_estimate\[(\d+)\]"), 32),
    (re.compile(r"u_time_interpolator\.bank_weight_copy[01]\[(\d+)\]"), 12),
    (re.compile(r"u_time_interpolator\.product_[iq]\[(\d+)\]"), 28),
]


def bank_of(instance):
    name = instance.getName()
    match = re.search(r"u_history\.bank\\?\[(\d+)\\?\]\.memory", name)
    if match and instance.getMaster().isBlock():
        return int(match.group(1))
    for pattern, bits in read_path_fields:
        match = pattern.match(name.replace("\\", ""))
        if match:
            return int(match.group(1)) // bits
    return None
pixels = [bytearray(colours["background"] * width) for _ in range(height)]
test_colours = {"controller": (0, 0, 0), "collar": (230, 25, 75)}

# Memory-test cells: flops and gates by name, then the logic in front of them
controller_name = re.compile(r"^(u_mbist\.|test_bus\\?\[|test_busy|test_done|test_macro_fail|test_failure_)")
collar_name = re.compile(r"\.memory\.(u_collar\.|test_)")


def is_sequential(instance):
    name = instance.getMaster().getName()
    return "dfr" in name or "sdf" in name or "dll" in name or "lgcp" in name


def test_cells():
    owner = {}
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            continue
        name = instance.getName()
        if controller_name.search(name):
            owner[instance.getName()] = "controller"
        elif collar_name.search(name):
            owner[instance.getName()] = "collar"
    queue = [(instance, owner[instance.getName()]) for instance in block.getInsts() if instance.getName() in owner]
    seen = set(owner)
    while queue:
        instance, group = queue.pop()
        for term in instance.getITerms():
            if not term.isInputSignal() or term.getNet() is None or term.getMTerm().getName() in ("CLK", "GATE", "SCE", "SCD", "RESET_B"):
                continue
            for source in term.getNet().getITerms():
                driver = source.getInst()
                if not source.isOutputSignal() or driver.getName() in seen or is_sequential(driver) or driver.getMaster().isBlock():
                    continue
                seen.add(driver.getName())
                owner[driver.getName()] = group
                queue.append((driver, group))
    # select multiplexers: the first non-buffer cell in front of each SRAM input
    for instance in block.getInsts():
        if not instance.getMaster().isBlock():
            continue
        for term in instance.getITerms():
            pin = term.getMTerm().getName()
            if not term.isInputSignal() or term.getNet() is None or pin.startswith("A_BIST") or pin in ("A_CLK", "A_DLY"):
                continue
            net = term.getNet()
            for _ in range(8):
                drivers = [source.getInst() for source in net.getITerms() if source.isOutputSignal()]
                if not drivers:
                    break
                driver = drivers[0]
                if kind(driver) == "buffer":
                    inputs = [t for t in driver.getITerms() if t.isInputSignal() and t.getNet() is not None]
                    if not inputs:
                        break
                    net = inputs[0].getNet()
                    continue
                if kind(driver) == "logic":
                    owner[driver.getName()] = "collar"
                break
    return owner


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[y]
        row[x0 * 3:(x1 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)


def kind(instance):
    master = instance.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if "dfr" in name or "sdf" in name or "dll" in name:
        return "flop"
    if "slgcp" in name or "lgcp" in name:
        return "clock"
    if "tie" in name:
        return "tie"
    if "buf" in name or "inv" in name:
        return "buffer"
    return "logic"


def instance_box(instance):
    box = instance.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


fill(block.getCoreArea(), colours["core"])
test_owner = test_cells() if memory_test else {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or "fill" in master.getName() or "decap" in master.getName():
        continue
    if clock_nets or memory_test:
        fill(instance_box(instance), faint[kind(instance)])
    elif read_paths:
        bank = bank_of(instance)
        if bank is not None:
            continue
        fill(instance_box(instance), faint[kind(instance)])
    else:
        fill(instance_box(instance), colours[kind(instance)])

# Read paths drawn last, with a margin so that single registers show
if read_paths:
    grow = int(2 / scale)
    for instance in block.getInsts():
        name = instance.getName()
        if name.startswith("spare_") or "u_id_straps" in name:
            box = instance_box(instance)
            fill(odb.Rect(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow), colours["pin"])
    for instance in block.getInsts():
        bank = bank_of(instance)
        if bank is None:
            continue
        box = instance_box(instance)
        if not instance.getMaster().isBlock():
            box = odb.Rect(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
        fill(box, bank_colours[bank % len(bank_colours)])

# Memory-test cells drawn last, with a margin so that single cells show
if memory_test:
    grow = int(1.5 / scale)
    for instance in block.getInsts():
        group = test_owner.get(instance.getName())
        if group is None:
            continue
        box = instance_box(instance)
        fill(odb.Rect(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow), test_colours[group])
    counts = {}
    for group in test_owner.values():
        counts[group] = counts.get(group, 0) + 1
    print("memory-test cells drawn: " + ", ".join(f"{group} {count}" for group, count in sorted(counts.items())))

# Clock wires drawn last, at least a pixel wide
if clock_nets:
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia() or shape.getTechLayer().getName() not in layer_colours:
                    continue
                fill(odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                     layer_colours[shape.getTechLayer().getName()])

for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for shape in pin.getBoxes():
            box = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            grow = int(4 / scale)
            box = odb.Rect(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
            fill(box, colours["pin"])


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"wrote {picture_path}: {width} x {height} pixels")
