#!/usr/bin/env python3
# ============================================================================
# summary.py : placement figures of one level, as one table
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
slow = read_figures(folder / "place_slow.rpt")
fast = read_figures(folder / "place_fast.rpt")

rows = [
    ("setup WNS at SS (ps)", slow["setup_wns_ps"]),
    ("setup TNS at SS (ps)", slow["setup_tns_ps"]),
    ("hold WNS at FF (ps)", fast["hold_wns_ps"]),
    ("hold TNS at FF (ps)", fast["hold_tns_ps"]),
    ("cell area (um2)", slow["cell_area_um2"]),
    ("utilization (%)", slow["utilization"]),
    ("standard cells", slow["cells"]),
    ("scan flops", slow["scan_flops"]),
    ("plain flops", slow["flops"]),
    ("clock gates", slow["clock_gates"]),
    ("macros", slow["macros"]),
]
print(f"{level}, placed")
for name, value in rows:
    print(f"  {name:<22} {value:>12}")
