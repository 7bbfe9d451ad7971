#!/usr/bin/env python3
"""Draws a window of the filled GDS as a PNG: one metal layer's wires and
its filler shapes, and the clock wires of that layer in their own colour.

Usage: fill_picture.py GDS KEEPOUT PICTURE LAYER X Y SIZE [WIDTH]
X and Y are the window's centre and SIZE its side, in um; KEEPOUT is the
fill stage's keep-out file, whose clock wires on LAYER are drawn on top.
"""

import struct
import sys
import zlib

import klayout.db as kdb

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

gds, keepout, picture, layer_name = sys.argv[1:5]
x, y, size = (float(value) for value in sys.argv[5:8])
width = int(sys.argv[8]) if len(sys.argv) > 8 else 900
number = LAYERS[layer_name]

layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
window = kdb.Box(int((x - size / 2) / dbu), int((y - size / 2) / dbu), int((x + size / 2) / dbu), int((y + size / 2) / dbu))


def region(datatype, recursive):
    index = layout.find_layer(number, datatype)
    if index is None:
        return kdb.Region()
    if recursive:
        shapes = top.begin_shapes_rec_touching(index, window)
        return kdb.Region(shapes) & kdb.Region(window)
    return kdb.Region(top.shapes(index)) & kdb.Region(window)


wires = region(0, True)
fill = region(22, False)
clock = kdb.Region()
with open(keepout) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 6 and fields[0] == "clock" and fields[1] == layer_name:
            clock.insert(kdb.Box(*(int(value) for value in fields[2:])))
clock &= kdb.Region(window)

scale = width / window.width()
height = int(window.height() * scale)
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def paint(shapes, colour):
    """Every shape here is a rectangle or a union of them: each is drawn by
    its bounding box."""
    for polygon in shapes.each():
        box = polygon.bbox()
        x0 = max(0, int((box.left - window.left) * scale))
        x1 = min(width, max(x0 + 1, int((box.right - window.left) * scale)))
        y0 = max(0, int((window.top - box.top) * scale))
        y1 = min(height, max(y0 + 1, int((window.top - box.bottom) * scale)))
        for row in range(y0, y1):
            pixels[row][x0:x1] = [colour] * (x1 - x0)


paint(fill, (170, 200, 230))
paint(wires, (90, 90, 90))
paint(clock, (204, 65, 37))

raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {picture}: {layer_name}, {size} um round ({x}, {y}), {wires.count()} wire, {fill.count()} filler, {clock.count()} clock shapes")
