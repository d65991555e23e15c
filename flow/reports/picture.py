#!/usr/bin/env python3
# ============================================================================
# picture.py : placement picture of a DEF, cells coloured by kind
# ============================================================================
import argparse

import struct
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# Cell sizes from LEF
sizes = {}
for path in args.lef:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master is not None:
            sizes[master] = (float(words[1]), float(words[3]))

# Components and die from DEF
units = 1000.0
die_box = None
placed = []
in_components = False
statement = ""
for line in open(args.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
        die_box = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
    elif words[0] == "COMPONENTS":
        in_components = True
    elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
        in_components = False
    elif in_components:
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            parts = statement.split()
            statement = ""
            if "(" not in parts:
                continue
            at = parts.index("(")
            x = float(parts[at + 1]) / units
            y = float(parts[at + 2]) / units
            orient = parts[at + 4]
            master = parts[2]
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            placed.append((master, x, y, x + width, y + height))

# Kinds, in drawing order, with fill colours
kinds = {
    "partition": (200, 216, 236),
    "memory":    (106, 140, 175),
    "logic":     (159, 191, 143),
    "flop":      (208, 138, 60),
    "gate":      (176, 48, 96),
}


def kind_of(name):
    if name.startswith("sbt_"):
        return "partition"
    if name.startswith("fakeregfile"):
        return "memory"
    if name.startswith("SDF") or name.startswith("DFF"):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith("TAPCELL") or name.startswith("FILLER") or name.startswith("DECAP"):
        return None
    if "_ASAP7_75t_" in name:
        return "logic"
    return None


# Raster, args.width pixels across the die
scale = (die_box[2] - die_box[0]) / args.width
height = int((die_box[3] - die_box[1]) / scale) + 1
image = numpy.full((height, args.width + 1, 3), 255, dtype=numpy.uint8)


def fill(box, colour):
    left = int((box[0] - die_box[0]) / scale)
    right = max(left + 1, int((box[2] - die_box[0]) / scale))
    bottom = int((box[1] - die_box[1]) / scale)
    top_row = max(bottom + 1, int((box[3] - die_box[1]) / scale))
    image[max(0, height - top_row):height - bottom, left:right] = colour


for name in kinds:
    for master, *box in placed:
        if kind_of(master) == name:
            fill(box, kinds[name])

# Die frame
image[0, :] = image[-1, :] = (64, 64, 64)
image[:, 0] = image[:, -1] = (64, 64, 64)

# PNG
rows = b"".join(b"\x00" + row.tobytes() for row in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
with open(args.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", header))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
