#!/usr/bin/env python3
"""Picture of the ECO layout: memories, pads, the cells of release 1.0 as a density, and the
cells that the ECO added in red."""

import argparse
import re
import struct
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="design", required=True)
parser.add_argument("--released", required=True, help="instance names of release 1.0")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pixels", type=int, default=600)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

released = {line.strip() for line in open(args.released) if line.strip()}
text = open(args.design).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]

scale = args.pixels / (die[2] - die[0])
image = numpy.zeros((args.pixels, args.pixels, 3), dtype=numpy.float64)
density = numpy.zeros((args.pixels, args.pixels))
added = []


def box(x, y, width, height):
    left = int((x - die[0]) * scale)
    bottom = int((y - die[1]) * scale)
    right = max(left + 1, int((x + width - die[0]) * scale))
    top = max(bottom + 1, int((y + height - die[1]) * scale))
    return slice(args.pixels - top, args.pixels - bottom), slice(left, right)


for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    name, master = match.group(1), match.group(2)
    x, y, orient = int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("RM_IHPSG13"):
        image[box(x, y, width, height)] = (0.45, 0.45, 0.5)
    elif master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        image[box(x, y, width, height)] = (0.15, 0.25, 0.55)
    elif master.startswith("sg13g2_fill"):
        continue
    elif name in released:
        density[box(x, y, width, height)] += 1
    else:
        added.append((x, y, width, height))

# cells of release 1.0 as a dim green density, the added cells in red over it
cells = density > 0
image[cells] = numpy.maximum(image[cells], numpy.stack([0 * density[cells], 0.15 + 0.1 * numpy.minimum(density[cells], 4), 0 * density[cells]], axis=1))
for x, y, width, height in added:
    rows, columns = box(x, y, width, height)
    centre_row, centre_column = (rows.start + rows.stop) // 2, (columns.start + columns.stop) // 2
    image[max(0, centre_row - 1):centre_row + 2, max(0, centre_column - 1):centre_column + 2] = (1.0, 0.15, 0.1)

pixels = (numpy.clip(image, 0, 1) * 255).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.output, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.pixels, args.pixels, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"picture: {len(added)} added cells drawn in red, {len(released)} cells of release 1.0")
