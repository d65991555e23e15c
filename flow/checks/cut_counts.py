#!/usr/bin/env python3
# =============================================================================
# cut_counts.py : wires across the top's busiest channel cuts
# =============================================================================
"""Count the wires that cross vertical cuts of the south and mid channels."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_layout import read_def, read_lef, bbox  # noqa: E402
import floorplan as plan  # noqa: E402

HORIZONTAL = {"M2": 0.27 / 6, "M4": 0.048, "M6": 0.064}   # usable pitch, um
STEP = 0.5


def lef_pins(paths, wanted):
    """Pin centres of the partition masters, in their own coordinates."""
    pins = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in wanted else None
                if master:
                    pins[master] = {}
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "RECT" and pin not in pins[master]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[master][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def capacity(height, limit):
    return sum(int(height / pitch) for pitch in HORIZONTAL.values()) * limit


def channels(design, masters):
    boxes = {name: bbox(component, masters) for name, component in design["components"].items()
             if component["master"] in ("sbt_engine", "sbt_merge")}
    engines = [box for name, box in boxes.items() if design["components"][name]["master"] == "sbt_engine"]
    merges = [box for name, box in boxes.items() if design["components"][name]["master"] == "sbt_merge"]
    if len(engines) != 4 or len(merges) != 1:
        sys.exit(f"cut_counts: {len(engines)} engines and {len(merges)} merges in the DEF")
    die = design["die"]
    south = (die[1], min(box[1] for box in engines))
    mid = (max(box[3] for box in engines), merges[0][1])
    span = (min(box[0] for box in engines), max(box[2] for box in engines))
    return {"south": south, "mid": mid}, span


def guide_spans(path, bands):
    """Per channel, the x-spans of each net's horizontal guide boxes in it."""
    spans = {name: [] for name in bands}
    net = None
    boxes = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "(":
            boxes = []
        elif words[0] == ")":
            for name, (low, high) in bands.items():
                inside = [(x1, x2) for x1, y1, x2, y2, layer in boxes
                          if layer in HORIZONTAL and y1 < high and y2 > low]
                if inside:
                    spans[name].append((net, inside))
        elif len(words) == 5:
            x1, y1, x2, y2 = (int(value) for value in words[:4])
            boxes.append((x1, y1, x2, y2, words[4]))
        else:
            net = words[0]
    return spans


def placement_spans(design, masters, partition_pins, bands):
    # Without a route guide, a net that joins the south band to the mid band
    # is taken to rise on M7 and run along the mid channel.
    spans = {name: [] for name in bands}
    tolerance = 1.0
    for net, connections in design["nets"].items():
        points = []
        for inst, pin in connections:
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port and port["x"] is not None:
                    points.append((port["x"], port["y"]))
                continue
            component = design["components"].get(inst)
            if component is None or component["x"] is None:
                continue
            box = bbox(component, masters)
            local = partition_pins.get(component["master"], {}).get(pin)
            if local is None:
                points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            elif component["orient"] == "FN":
                points.append((box[2] - local[0], box[1] + local[1]))
            else:
                points.append((box[0] + local[0], box[1] + local[1]))
        if len(points) < 2:
            continue
        in_band = {name: [x for x, y in points if low - tolerance <= y <= high + tolerance]
                   for name, (low, high) in bands.items()}
        xs = [x for x, y in points]
        if in_band["south"] and in_band["mid"]:
            spans["mid"].append((net, [(min(xs), max(xs))]))
        elif in_band["mid"]:
            spans["mid"].append((net, [(min(in_band["mid"]), max(in_band["mid"]))]))
        elif in_band["south"]:
            spans["south"].append((net, [(min(in_band["south"]), max(in_band["south"]))]))
    return spans


def busiest(net_spans, low, high, scale):
    best = (0, low)
    x = low
    while x <= high:
        cut = x * scale
        count = sum(1 for net, intervals in net_spans
                    if any(x1 < cut < x2 for x1, x2 in intervals))
        best = max(best, (count, x))
        x += STEP
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts")
    parser.add_argument("--guide", help="global route guide of the top")
    parser.add_argument("--limit", type=float, default=0.7, help="usable share of the tracks")
    args = parser.parse_args()

    lefs = sorted(str(path) for path in (plan.PLATFORM / "lef").glob("*.lef")) + args.lef
    masters = read_lef(lefs)
    for name in ("sbt_engine", "sbt_merge"):
        if name not in masters:
            sys.exit(f"cut_counts: no LEF for {name}")
    design = read_def(args.def_file)
    bands, span = channels(design, masters)
    if args.guide:
        spans = guide_spans(args.guide, {name: (low * design["units"], high * design["units"])
                                         for name, (low, high) in bands.items()})
        scale, source = design["units"], "global route"
    else:
        pins = lef_pins(args.lef, {"sbt_engine", "sbt_merge"})
        spans = placement_spans(design, masters, pins, bands)
        scale, source = 1.0, "placement estimate"

    over = False
    print(f"{'channel':<8} {'height um':>9} {'busiest x um':>12} {'wires':>6} {'capacity':>8}  ({source})")
    for name, (low, high) in bands.items():
        count, x = busiest(spans[name], span[0], span[1], scale)
        limit = capacity(high - low, args.limit)
        over |= count > limit
        print(f"{name:<8} {high - low:>9.2f} {x:>12.1f} {count:>6} {limit:>8.0f}")
    if over:
        print("cut_counts: FAIL, a channel is over its capacity")
        sys.exit(1)
    print("cut_counts: PASS")


if __name__ == "__main__":
    main()
