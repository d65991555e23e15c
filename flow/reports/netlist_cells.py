#!/usr/bin/env python3
# ============================================================================
# netlist_cells.py : cell counts and Vt shares of a netlist
# ============================================================================
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout"}


def count_netlist(path, macros):
    counts = collections.Counter()
    for cell, _ in INSTANCE.findall(open(path).read()):
        if cell in KEYWORDS:
            continue
        if cell in macros:
            counts["macros"] += 1
            counts["macro_" + cell] += 1
            continue
        counts["cells"] += 1
        vt = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        counts["vt_" + (vt.group(1) if vt else "other")] += 1
        if cell.startswith(("DFF", "SDF")):
            counts["flops"] += 1
        if cell.startswith("ICG"):
            counts["clock_gates"] += 1
    return counts


def main():
    counts = count_netlist(sys.argv[1], set(sys.argv[2:]))
    cells = max(counts["cells"], 1)
    print(f"cells        {counts['cells']}")
    print(f"flops        {counts['flops']}")
    print(f"clock_gates  {counts['clock_gates']}")
    print(f"macros       {counts['macros']}")
    for vt in ("R", "L", "SL"):
        share = 100.0 * counts["vt_" + vt] / cells
        print(f"vt_{vt:<9} {counts['vt_' + vt]} ({share:.1f}%)")


if __name__ == "__main__":
    main()
