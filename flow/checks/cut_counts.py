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


def pin_directions(paths):
    """Direction of each pin of every LEF master."""
    directions = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                directions[master] = {}
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
    return directions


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


def routed_segments(path, bands):
    """Per channel, the horizontal wire segments of the DEF's routed nets.

    Each segment is (net, layer, y, x1, x2) in DEF units. Patches (RECT) and
    virtual hops carry no wire across a cut and are left out.
    """
    segments = {name: [] for name in bands}

    def add(net, text):
        for element in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
            words = element.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] not in HORIZONTAL:
                continue
            last, skip, index = None, None, 1
            while index < len(words):
                word = words[index]
                if word != "(":
                    skip = word if word in ("RECT", "VIRTUAL") else None
                    index += 1
                    continue
                close = words.index(")", index)
                values = words[index + 1:close]
                index = close + 1
                if skip == "RECT":
                    continue
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last and skip != "VIRTUAL" and y == last[1] and x != last[0]:
                    for name, (low, high) in bands.items():
                        if low <= y <= high:
                            segments[name].append((net, words[0], y, min(x, last[0]), max(x, last[0])))
                last, skip = (x, y), None

    inside, net, lines, routed = False, None, [], False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                if net:
                    add(net, " ".join(lines))
                net, lines = text.split()[1], [text]
            else:
                lines.append(text)
                routed |= "ROUTED" in text
        if net:
            add(net, " ".join(lines))
    if not routed:
        sys.exit(f"cut_counts: no routed wires in {path}")
    return segments


def busiest_routed(segments, low, high):
    """Most segments across one vertical cut between low and high, exactly.

    Returns the count and the middle of the widest stretch that holds it.
    """
    events = sorted([(x1, 1) for net, layer, y, x1, x2 in segments] +
                    [(x2, -1) for net, layer, y, x1, x2 in segments])
    best, count = (0, low, low), 0
    for index, (x, step) in enumerate(events):
        count += step
        following = events[index + 1][0] if index + 1 < len(events) else x
        if following == x:
            continue
        start, end = max(x, low), min(following, high)
        if start < end and (count, end - start) > (best[0], best[2] - best[1]):
            best = (count, start, end)
    return best[0], (best[1] + best[2]) / 2


def across(segments, cut):
    return [segment for segment in segments if segment[3] < cut < segment[4]]


def wire_classes(design, directions, nets):
    """Each net's signal, from its first driver to its last loads.

    Buffers and inverters are walked through both ways, so that every hop of
    a repeated wire is named by the registers, ports or partition pins at its
    ends. Register and partition names lose their indices.
    """
    components = design["components"]

    def output(inst, pin):
        return inst != "PIN" and directions.get(components[inst]["master"], {}).get(pin) == "OUTPUT"

    def repeater(inst):
        return inst != "PIN" and components[inst]["master"].startswith(("BUF", "INV", "HB"))

    driver, driven, first_input = {}, {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if output(inst, pin):
                driver[net] = (inst, pin)
                driven[inst] = net
            elif inst != "PIN":
                first_input.setdefault(inst, net)

    def origin(net):
        for _ in range(500):
            if net not in driver:
                ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
                return ("PIN", ports[0]) if ports else ("?", "?")
            inst, pin = driver[net]
            if not repeater(inst) or inst not in first_input:
                return inst, pin
            net = first_input[inst]
        return "?", "?"

    def loads(net, depth=0):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if output(inst, pin):
                continue
            if repeater(inst) and inst in driven and depth < 500:
                found += loads(driven[inst], depth + 1)
            else:
                found.append((inst, pin))
        return found

    def label(inst, pin):
        if inst == "PIN":
            return "port " + re.sub(r"\d+", "*", re.sub(r"\[\d+\]", "", pin))
        master = components.get(inst, {}).get("master", "")
        if master.startswith("sbt_"):
            return re.sub(r"\d+", "*", inst) + "/" + re.sub(r"\[\d+\]", "", pin)
        if master.startswith(("SDF", "DFF", "DHL", "DLL")):
            name = re.sub(r"\\?\[\d+\\?\]", "", inst.split("$")[0])
            return re.sub(r"\d+", "*", name)
        return "logic"

    def hop(net):
        inst = driver.get(net, ("PIN", ""))[0]
        if re.match(r"hold\d+$", inst):
            return "hold buffer"
        if inst.startswith(("input", "output")) and repeater(inst):
            return "port buffer"
        return "repair buffer" if repeater(inst) else "no buffer"

    classes = {}
    for net in nets:
        source = origin(net)
        sinks = loads(net)
        pins = {pin for inst, pin in sinks}
        if "CLK" in pins:
            signal = "clock"
        elif pins <= {"SI", "SE"} or "scan" in source[1]:
            signal = "scan"
        else:
            ends = sorted({label(*sink) for sink in sinks}) or ["nothing"]
            tail = ends[0] if len(ends) == 1 else f"{ends[0]} and {len(ends) - 1} more"
            signal = f"{label(*source)} to {tail}"
        classes[net] = (signal, source, hop(net))
    return classes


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


def report_routed(design, directions, segments, name, x, units, listed):
    """Layers and signals of the routed wires across one cut."""
    wires = across(segments, x * units)
    layers = {layer: sum(1 for segment in wires if segment[1] == layer) for layer in HORIZONTAL}
    print(f"  {name} at x = {x:.2f} um: " + ", ".join(f"{layer} {count}" for layer, count in layers.items()))
    classes = wire_classes(design, directions, [segment[0] for segment in wires])
    hops, signals = {}, {}
    for net, layer, y, x1, x2 in wires:
        signal, source, hop = classes[net]
        hops[hop] = hops.get(hop, 0) + 1
        count, sources = signals.get(signal, (0, set()))
        signals[signal] = (count + 1, sources | {source})
    print("    driven by " + ", ".join(f"{kind} {count}" for kind, count in sorted(hops.items(), key=lambda item: -item[1])))
    print(f"    {'wires':>5} {'signals':>7}  from and to")
    for signal, (count, sources) in sorted(signals.items(), key=lambda item: -item[1][0])[:listed]:
        print(f"    {count:>5} {len(sources):>7}  {signal}")
    rest = sorted(signals.items(), key=lambda item: -item[1][0])[listed:]
    if rest:
        print(f"    {sum(count for count, sources in dict(rest).values()):>5} {'':>7}  {len(rest)} other signal groups")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts")
    parser.add_argument("--guide", help="global route guide of the top")
    parser.add_argument("--routed", action="store_true", help="count the DEF's routed wires as well")
    parser.add_argument("--limit", type=float, default=0.7, help="usable share of the tracks")
    parser.add_argument("--listed", type=int, default=15, help="signal groups listed at each routed cut")
    args = parser.parse_args()

    lefs = sorted(str(path) for path in (plan.PLATFORM / "lef").glob("*.lef")) + args.lef
    masters = read_lef(lefs)
    for name in ("sbt_engine", "sbt_merge"):
        if name not in masters:
            sys.exit(f"cut_counts: no LEF for {name}")
    design = read_def(args.def_file)
    bands, span = channels(design, masters)
    units = design["units"]
    if args.guide:
        spans = guide_spans(args.guide, {name: (low * units, high * units) for name, (low, high) in bands.items()})
        scale, source = units, "global route"
    else:
        pins = lef_pins(args.lef, {"sbt_engine", "sbt_merge"})
        spans = placement_spans(design, masters, pins, bands)
        scale, source = 1.0, "placement estimate"

    # The routed count, where asked for, is the one judged
    counts = {}
    print(f"{'channel':<8} {'height um':>9} {'busiest x um':>12} {'wires':>6} {'capacity':>8}  source")
    for name, (low, high) in bands.items():
        count, x = busiest(spans[name], span[0], span[1], scale)
        counts[(name, source)] = (count, x)
        print(f"{name:<8} {high - low:>9.2f} {x:>12.1f} {count:>6} {capacity(high - low, args.limit):>8.0f}  {source}")
    if args.routed:
        segments = routed_segments(args.def_file, {name: (low * units, high * units)
                                                   for name, (low, high) in bands.items()})
        for name, (low, high) in bands.items():
            count, x = busiest_routed(segments[name], span[0] * units, span[1] * units)
            counts[(name, "routed")] = (count, x / units)
            print(f"{name:<8} {high - low:>9.2f} {x / units:>12.1f} {count:>6} "
                  f"{capacity(high - low, args.limit):>8.0f}  routed wires")
        directions = pin_directions(lefs)
        print("\nRouted wires across the busiest cuts")
        for name in bands:
            report_routed(design, directions, segments[name], name, counts[(name, "routed")][1], units, args.listed)
            if args.guide:
                report_routed(design, directions, segments[name], f"{name} (busiest by the guide)",
                              counts[(name, source)][1], units, args.listed)

    judged = "routed" if args.routed else source
    over = [name for name, (low, high) in bands.items()
            if counts[(name, judged)][0] > capacity(high - low, args.limit)]
    if over:
        print(f"cut_counts: FAIL, {' and '.join(over)} over capacity ({judged})")
        sys.exit(1)
    print(f"cut_counts: PASS ({judged})")


if __name__ == "__main__":
    main()
