#!/usr/bin/env python3
# =============================================================================
# targets.py : level targets that sign-off does not judge
# =============================================================================
"""Hold each level's placed or routed DEF and clock report to its targets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_layout import bbox, read_def, read_lef  # noqa: E402
import cut_counts  # noqa: E402
import floorplan as plan  # noqa: E402

# Starting utilization of each partition, and the band judged around it
START = {"engine": 0.54, "merge": 0.52}
BAND = (-0.01, 0.10)

CHANNEL_MAX = 12.0
SLVT_MAX = 0.35
SKEW_MAX = 30.0
LATENCY_MAX = 400.0
HOLD_SHARE_MAX = 0.08

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

# The resizer names each buffer that its hold repair inserts holdN, and the
# tree builder its buffers clkbuf_*
HOLD_BUFFER = re.compile(r"hold\d+$")
TREE_BUFFER = "clkbuf_"
REPEATERS = ("BUF", "INV", "HB")


class Report:
    def __init__(self):
        self.failed = 0
        self.total = 0

    def line(self, level, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {level:<7} {name:<20} {figure}")
        self.failed += not passed
        self.total += 1


def core_box(path):
    """The core as the union of the DEF's rows."""
    units, rows, site = 1000.0, [], {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif words[:1] == ["ROW"]:
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif words[:1] == ["COMPONENTS"]:
            break
    if not rows:
        return None
    height = plan.ROW_HEIGHT * units
    return [min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[2] for row in rows) / units, (max(row[1] for row in rows) + height) / units]


def check_utilization(report, level, def_path, design, masters):
    core = core_box(def_path)
    if core is None:
        report.line(level, "utilization", False, "no rows in the DEF")
        return
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.line(level, "utilization", False, f"no LEF for {component['master']}")
            return
        if "SPACER" in master["class"] or component["master"].startswith(("DECAP", "FILLER")):
            continue
        used += master["size"][0] * master["size"][1]
    value = used / ((core[2] - core[0]) * (core[3] - core[1]))
    low, high = START[level] + BAND[0], START[level] + BAND[1]
    report.line(level, "utilization", low <= value <= high,
                f"{100 * value:.1f}% (start {100 * START[level]:.0f}%, band {100 * low:.0f} to {100 * high:.0f}%)")


def hold_endpoints(design, masters, directions):
    """Each hold buffer's class, by the endpoints it serves and their source."""
    components = design["components"]

    def output(inst, pin):
        return inst != "PIN" and directions.get(components[inst]["master"], {}).get(pin) == "OUTPUT"

    driven, driver = {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if output(inst, pin):
                driven[inst] = net
                driver[net] = (inst, pin)
            elif inst == "PIN" and design["pins"].get(pin, {}).get("net") == net:
                driver.setdefault(net, ("PIN", pin))
    inputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and not output(inst, pin):
                inputs.setdefault(inst, net)

    def repeater(inst):
        return inst != "PIN" and components[inst]["master"].startswith(REPEATERS)

    def sinks(inst, depth=0):
        found = []
        for sink, pin in design["nets"].get(driven.get(inst), []):
            if output(sink, pin):
                continue
            if repeater(sink) and depth < 100:
                found += sinks(sink, depth + 1)
            else:
                found.append((sink, pin))
        return found

    def source(inst):
        for _ in range(100):
            origin = driver.get(inputs.get(inst))
            if origin is None or not repeater(origin[0]):
                return origin
            inst = origin[0]
        return None

    def kind(inst, pin):
        if inst == "PIN":
            return "output port"
        master = masters.get(components[inst]["master"], {})
        if master.get("class", "").startswith("BLOCK"):
            return "partition pin" if components[inst]["master"].startswith("sbt_") else "register file"
        if pin == "SI":
            return "scan hop"
        return "register" if pin == "D" else "logic"

    classes = {}
    for inst in components:
        if not HOLD_BUFFER.match(inst):
            continue
        kinds = {kind(*sink) for sink in sinks(inst)}
        name = kinds.pop() if len(kinds) == 1 else "several" if kinds else "no endpoint"
        origin = source(inst)
        if name in ("register", "partition pin") and origin:
            if origin[0] == "PIN":
                name = f"{name} from input port"
            elif masters.get(components[origin[0]]["master"], {}).get("class", "").startswith("BLOCK"):
                name = f"{name} from partition"
        classes[inst] = name
    return classes


def hold_share(components, masters):
    """Share, standard-cell area and count of the hold buffers, or why none."""
    total = held = 0.0
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            return f"no LEF for {component['master']}"
        kind = master["class"]
        if not kind.startswith("CORE") or "SPACER" in kind or "WELLTAP" in kind:
            continue
        area = master["size"][0] * master["size"][1]
        total += area
        held += area if HOLD_BUFFER.match(name) else 0.0
    if not total:
        return "no standard cells in the DEF"
    count = sum(1 for name in components if HOLD_BUFFER.match(name))
    return held / total, total, count


def check_hold_buffers(report, level, design, masters, directions):
    components = design["components"]
    if not any(name.startswith(TREE_BUFFER) for name in components):
        report.line(level, "hold buffers", False, "no clock tree in the DEF, so no hold repair yet")
        return
    found = hold_share(components, masters)
    if isinstance(found, str):
        report.line(level, "hold buffers", False, found)
        return
    share, total, count = found
    report.line(level, "hold buffers", share < HOLD_SHARE_MAX,
                f"{100 * share:.1f}% of {total:.1f} um2, {count} buffers (under {100 * HOLD_SHARE_MAX:.0f}%)")
    counts = {}
    for name in hold_endpoints(design, masters, directions).values():
        counts[name] = counts.get(name, 0) + 1
    for name, number in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{'':6}{'':8}{'':21}{number:>5} to {name}")


def check_slvt(report, level, design, masters):
    cells = [component["master"] for component in design["components"].values()
             if not masters.get(component["master"], {}).get("class", "").startswith("BLOCK")
             and not component["master"].startswith(PHYSICAL)]
    if not cells:
        report.line(level, "slvt share", False, "no standard cells in the DEF")
        return
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells)
    report.line(level, "slvt share", share <= SLVT_MAX,
                f"{100 * share:.1f}% of {len(cells)} cells (at most {100 * SLVT_MAX:.0f}%)")


def check_channels(report, design, masters):
    boxes = {name: bbox(component, masters) for name, component in design["components"].items()
             if component["master"] in ("sbt_engine", "sbt_merge")}
    engines = sorted((box for name, box in boxes.items()
                      if design["components"][name]["master"] == "sbt_engine"), key=lambda box: box[0])
    merges = [box for name, box in boxes.items() if design["components"][name]["master"] == "sbt_merge"]
    if len(engines) != 4 or len(merges) != 1:
        report.line("top", "channels", False, f"{len(engines)} engines and {len(merges)} merges in the DEF")
        return
    die, merge = design["die"], merges[0]
    widths = {
        "south": min(box[1] for box in engines) - die[1],
        "mid": merge[1] - max(box[3] for box in engines),
        "north": die[3] - merge[3],
        "west side": engines[0][0] - die[0],
        "east side": die[2] - engines[-1][2],
    }
    for index, (left, right) in enumerate(zip(engines, engines[1:])):
        widths[f"engines {index}-{index + 1}"] = right[0] - left[2]
    for name, width in widths.items():
        report.line("top", f"channel {name}", 0 < width <= CHANNEL_MAX + 1e-6,
                    f"{width:.3f} um (at most {CHANNEL_MAX:.0f})")


def check_cuts(report, def_path, lefs, guide):
    masters = read_lef(sorted(str(path) for path in (plan.PLATFORM / "lef").glob("*.lef")) + lefs)
    design = read_def(def_path)
    bands, span = cut_counts.channels(design, masters)
    units = design["units"]
    if guide:
        spans = cut_counts.guide_spans(guide, {name: (low * units, high * units) for name, (low, high) in bands.items()})
        scale, source = units, "route guide"
    else:
        pins = cut_counts.lef_pins(lefs, {"sbt_engine", "sbt_merge"})
        spans = cut_counts.placement_spans(design, masters, pins, bands)
        scale, source = 1.0, "placement estimate"

    # A routed DEF is judged on the tracks that its wires take. The guide
    # rounds every net out to whole GCells, so it also counts the nets that
    # end in the cut's GCell, and is shown beside it.
    routed = None
    if design["wire_layers"]:
        routed = cut_counts.routed_segments(def_path, {name: (low * units, high * units)
                                                       for name, (low, high) in bands.items()})
    for name, (low, high) in bands.items():
        count, x = cut_counts.busiest(spans[name], span[0], span[1], scale)
        limit = cut_counts.capacity(high - low, 0.7)
        if routed is None:
            report.line("top", f"cut {name}", count <= limit,
                        f"{count} wires at x = {x:.1f} um, capacity {limit:.0f} ({source})")
            continue
        tracks, at = cut_counts.busiest_routed(routed[name], span[0] * units, span[1] * units)
        layers = cut_counts.across(routed[name], at)
        split = ", ".join(f"{layer} {sum(1 for wire in layers if wire[1] == layer)}" for layer in cut_counts.HORIZONTAL)
        report.line("top", f"cut {name}", tracks <= limit,
                    f"{tracks} tracks at x = {at / units:.1f} um ({split}), capacity {limit:.0f} (routed)")
        print(f"{'':6}{'top':<8}{'':21}{count} wires at x = {x:.1f} um by the {source}, not judged")


def check_clocks(report, level, path):
    if path is None or not Path(path).exists():
        report.line(level, "clock tree", False, f"no clock report{f' at {path}' if path else ''}")
        return
    text = Path(path).read_text()
    if not re.search(r"^tree 1$", text, flags=re.M):
        report.line(level, "clock tree", False, "not built yet")
        return
    found = re.findall(r"^clock (\S+) registers (\d+) min (\S+) mean (\S+) max (\S+)$", text, flags=re.M)
    if not found:
        report.line(level, "clock tree", False, f"no register arrivals in {path}")
        return
    for clock, registers, low, mean, high in found:
        skew = float(high) - float(low)
        report.line(level, f"skew {clock}", skew <= SKEW_MAX,
                    f"{skew:.1f} ps over {registers} registers (at most {SKEW_MAX:.0f})")
        report.line(level, f"insertion {clock}", float(mean) <= LATENCY_MAX,
                    f"{float(mean):.1f} ps mean, {float(low):.1f} to {float(high):.1f} (at most {LATENCY_MAX:.0f})")


def pairs(items, option):
    found = {}
    for item in items:
        if "=" not in item:
            sys.exit(f"targets: {option} takes LEVEL=PATH, not {item}")
        level, path = item.split("=", 1)
        if level not in ("engine", "merge", "top"):
            sys.exit(f"targets: unknown level {level}")
        found[level] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--clock", action="append", default=[], metavar="LEVEL=PATH",
                        help="register clock arrivals after the tree")
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts, for the top")
    parser.add_argument("--guide", help="global route guide of the top")
    args = parser.parse_args()
    defs, clocks = pairs(args.defs, "--def"), pairs(args.clock, "--clock")
    if not defs:
        sys.exit("targets: no DEF given")

    report = Report()
    lefs = sorted(str(path) for path in (plan.PLATFORM / "lef").glob("*.lef")) + args.lef
    masters = read_lef(lefs)
    directions = cut_counts.pin_directions(lefs)
    for level in ("engine", "merge", "top"):
        if level not in defs:
            continue
        if not Path(defs[level]).exists():
            report.line(level, "def", False, f"missing {defs[level]}")
            continue
        design = read_def(defs[level])
        if level in START:
            check_utilization(report, level, defs[level], design, masters)
        else:
            check_channels(report, design, masters)
            check_cuts(report, defs[level], args.lef, args.guide)
        check_slvt(report, level, design, masters)
        check_hold_buffers(report, level, design, masters, directions)
        check_clocks(report, level, clocks.get(level))
    if report.failed:
        print(f"targets: FAIL, {report.failed} of {report.total} missed")
        sys.exit(1)
    print(f"targets: PASS, all {report.total} met")


if __name__ == "__main__":
    main()
