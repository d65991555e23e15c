#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : synthesized, placed and routed cells of every level
# ============================================================================
import argparse
import collections
import pathlib
import re
import sys

from netlist_cells import count_netlist

# Physical-only cells, never counted
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")

# Cells that the flow adds, by instance name
CLOCK = re.compile(r"^(clkbuf_|clkload|clock_)")
HOLD = re.compile(r"^hold\d+$")
PORT = re.compile(r"^port_buffer_\d+$")


def count_def(path, blocks):
    counts = collections.Counter()
    in_components = False
    statement = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        name, master = words[1], words[2]
        if master in blocks:
            counts["blocks"] += 1
        elif master.startswith(PHYSICAL):
            counts["physical"] += 1
        else:
            source = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NETLIST"
            counts["cells"] += 1
            if CLOCK.match(name):
                counts["clock"] += 1
            elif HOLD.match(name):
                counts["hold"] += 1
            elif PORT.match(name) or source == "TIMING":
                counts["repair"] += 1
    if not in_components:
        sys.exit(f"cell_counts: no COMPONENTS in {path}")
    return counts


def required(path):
    if not path.is_file():
        sys.exit(f"cell_counts: missing {path}")
    return path


parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, type=pathlib.Path)
parser.add_argument("--level", action="append", required=True, help="LEVEL=MODULE")
parser.add_argument("--top", required=True)
parser.add_argument("--macro", action="append", default=[])
args = parser.parse_args()

modules = dict(item.split("=", 1) for item in args.level)
blocks = set(args.macro) | set(modules.values())

# Copies of each level, from the top's synthesized netlist
top_netlist = count_netlist(required(args.build / args.top / "synth.v"), blocks)
copies = {level: top_netlist["macro_" + module] for level, module in modules.items()}
copies[args.top] = 1

rows = {}
for level in modules:
    folder = args.build / level
    synthesized = count_netlist(required(folder / "synth.v"), blocks)
    placed = count_def(required(folder / "place.def"), blocks)
    routed = count_def(required(folder / "final.def"), blocks)
    if copies[level] < 1 or min(synthesized["cells"], placed["cells"], routed["cells"]) < 1:
        sys.exit(f"cell_counts: {level} has no cells or no copies")
    rows[level] = (copies[level], synthesized["cells"], placed["cells"], routed["cells"],
                   routed["clock"], routed["hold"], routed["repair"])

# Table
header = ("Level", "Copies", "Synthesized", "Placed", "Routed", "Clock", "Hold", "Repair")
print("Standard cells without fillers, taps and decaps. Clock, hold and repair")
print("are the routed cells that the flow added.")
print()
print(f"{header[0]:<8}" + "".join(f"{word:>12}" for word in header[1:]))
total = [0] * 6
for level, (count, *figures) in rows.items():
    print(f"{level:<8}{count:>12}" + "".join(f"{figure:>12,}" for figure in figures))
    total = [before + count * figure for before, figure in zip(total, figures)]
print(f"{'design':<8}{'':>12}" + "".join(f"{figure:>12,}" for figure in total))
