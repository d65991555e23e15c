#!/usr/bin/env python3
# ============================================================================
# summary.py : placement or routing figures of one level
# ============================================================================
import pathlib
import sys


def read_figures(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


level = sys.argv[1]
folder = pathlib.Path(sys.argv[2])
stage = sys.argv[3] if len(sys.argv) > 3 else "place"
slow = read_figures(folder / f"{stage}_slow.rpt")
fast = read_figures(folder / f"{stage}_fast.rpt")

rows = [
    ("setup WNS at SS (ps)", slow, "setup_wns_ps"),
    ("setup TNS at SS (ps)", slow, "setup_tns_ps"),
    ("hold WNS at SS (ps)", slow, "hold_wns_ps"),
    ("setup WNS at FF (ps)", fast, "setup_wns_ps"),
    ("hold WNS at FF (ps)", fast, "hold_wns_ps"),
    ("hold TNS at FF (ps)", fast, "hold_tns_ps"),
    ("cell area (um2)", slow, "cell_area_um2"),
    ("utilization (%)", slow, "utilization"),
    ("standard cells", slow, "cells"),
    ("scan flops", slow, "scan_flops"),
    ("plain flops", slow, "flops"),
    ("clock gates", slow, "clock_gates"),
    ("macros", slow, "macros"),
]
print(f"{level}, {'placed' if stage == 'place' else 'routed'}")
for name, figures, key in rows:
    if key in figures:
        print(f"  {name:<22} {figures[key]:>12}")
