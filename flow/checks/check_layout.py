#!/usr/bin/env python3
# =============================================================================
# check_layout.py : placed design against floorplan and scan targets
# =============================================================================
"""Hold a placed DEF, its floorplan.mk and the level's config to the floorplan."""

import argparse
import fnmatch
import glob
import json
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
sys.path.insert(0, str(REPO / "flow" / "floorplan"))
import floorplan as plan  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_TOLERANCE = 0.5


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_make(path, variables=None, depth=0):
    """Plain assignments and includes of a make file; ?= keeps an earlier value."""
    variables = {} if variables is None else variables
    path = Path(path)
    for raw in path.read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith("include ") or line.startswith("-include "):
            target = expand(line.split(None, 1)[1], variables)
            target = Path(target) if Path(target).is_absolute() else path.parent / target
            if target.exists() and depth < 8:
                read_make(target, variables, depth + 1)
            continue
        match = re.match(r"(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = expand(value, variables)
        if operator == "?=" and name in variables:
            continue
        if operator == "+=" and name in variables:
            value = variables[name] + " " + value
        variables[name] = value
    return variables


def expand(text, variables):
    return re.sub(r"\$\((\w+)\)", lambda match: variables.get(match.group(1), match.group(0)), text)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0)}
                masters[words[1]] = master
            elif master is not None and words[0] == "CLASS":
                master["class"] = " ".join(words[1:])
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
    return masters


def statements(section):
    """Split a DEF section body into statements that start with '-'."""
    current = []
    for line in section:
        stripped = line.strip()
        if stripped.startswith("- ") and current:
            yield " ".join(current)
            current = []
        if stripped:
            current.append(stripped)
    if current:
        yield " ".join(current)


def read_def(path):
    text = Path(path).read_text().splitlines()
    design = {"units": 1000.0, "components": {}, "pins": {}, "nets": {}, "blockages": [],
              "special_layers": set(), "wire_layers": set(), "die": None}
    sections = {}
    name = None
    for line in text:
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                design["die"] = [value / design["units"] for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                name = words[0]
                sections[name] = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
            continue
        sections[name].append(line)
    scale = design["units"]

    for statement in statements(sections.get("COMPONENTS", [])):
        match = re.match(r"- (\S+) (\S+)(.*)", statement)
        if not match:
            continue
        inst, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        design["components"][inst] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    for statement in statements(sections.get("PINS", [])):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        pin = {"net": match.group(2), "layer": layer.group(1) if layer else None,
               "x": int(placed.group(2)) / scale if placed else None,
               "y": int(placed.group(3)) / scale if placed else None, "supply": special}
        design["pins"][match.group(1)] = pin

    for statement in statements(sections.get("NETS", [])):
        match = re.match(r"- (\S+)", statement)
        if not match:
            continue
        head = statement.split(" + ", 1)[0]
        connections = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head)
        design["nets"][match.group(1)] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            design["wire_layers"].add(layer)

    for statement in statements(sections.get("SPECIALNETS", [])):
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\w+) \d+", statement):
            design["special_layers"].add(layer)

    for statement in statements(sections.get("BLOCKAGES", [])):
        if "PLACEMENT" not in statement:
            continue
        box = [int(value) / scale for value in
               re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)[0]]
        design["blockages"].append({"soft": "SOFT" in statement, "box": box})
    return design


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
ORIENT_SWAPS = {"N": False, "S": False, "FN": False, "FS": False,
                "W": True, "E": True, "FW": True, "FE": True}


def bbox(component, masters):
    width, height = masters[component["master"]]["size"]
    if ORIENT_SWAPS.get(component["orient"], False):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_edge(pin, die):
    x1, y1, x2, y2 = die
    distances = {"S": abs(pin["y"] - y1), "N": abs(pin["y"] - y2),
                 "W": abs(pin["x"] - x1), "E": abs(pin["x"] - x2)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE else None


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {figure}")
        if not passed:
            self.failed.append(name)


def check_utilization(report, level, design, masters, outline, floorplan_make):
    if level not in plan.UTILIZATION:
        return
    core = [float(value) for value in floorplan_make.get("CORE_AREA", "").split()]
    if len(core) != 4:
        report.result("utilization", False, "no CORE_AREA in floorplan.mk")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.result("utilization", False, f"no LEF for {component['master']}")
            return
        if "SPACER" in master["class"] or component["master"].startswith("DECAP"):
            continue
        used += master["size"][0] * master["size"][1]
    target = outline.get("utilization_target", plan.UTILIZATION[level])
    low, high = target + plan.UTILIZATION_BAND[0], target + plan.UTILIZATION_BAND[1]
    value = used / core_area
    report.result("utilization", low <= value <= high,
                  f"{100 * value:.1f}% (band {100 * low:.0f} to {100 * high:.0f}%)")


def check_macros(report, design, masters):
    macros = [(name, component) for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    if not macros:
        report.result("macros", False, "no macro in the DEF")
        return []
    bad = [f"{name} {component['status']} {component['orient']}" for name, component in macros
           if component["orient"] not in ("N", "FN") or component["status"] != "FIXED"]
    report.result("macros", not bad, f"{len(macros)} macros, N or FN and fixed"
                  + (f"; not so: {bad[:3]}" if bad else ""))
    return macros


def check_keepouts(report, level, design, masters, macros, floorplan_make):
    halo = [float(value) for value in floorplan_make.get("MACRO_PLACE_HALO", "").split()]
    if len(halo) != 2:
        report.result("keep-outs", False, "no MACRO_PLACE_HALO in floorplan.mk")
        return
    zones = []
    for name, component in macros:
        box = bbox(component, masters)
        zones.append((name, [box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]]))
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"], {})
        if not master.get("class", "").startswith("CORE") or component["x"] is None:
            continue
        box = bbox(component, masters)
        for macro_name, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{name} in {macro_name}")
                break
    missing = []
    if level != "top":
        soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
        for name, component in macros:
            box = bbox(component, masters)
            edge = box[0] - halo[0] if component["orient"] == "N" else box[2] + halo[0]
            if not any(abs(blockage[2] - edge) < 0.01 or abs(blockage[0] - edge) < 0.01
                       for blockage in soft if blockage[1] < box[3] and blockage[3] > box[1]):
                missing.append(name)
    passed = not intruders and not missing
    figure = f"{len(zones)} halos of {halo[0]} um clear"
    if intruders:
        figure = f"{len(intruders)} cells inside a halo, such as {intruders[0]}"
    if missing:
        figure += f"; no hold-buffer blockage beside {missing[0]}"
    report.result("keep-outs", passed, figure)


def expected_sides(level, outline):
    sides = {}
    for group in outline["groups"]:
        if group.get("csv"):
            path = REPO / group["csv"]
            if not path.exists():
                return None, f"{group['csv']} missing"
            for line in path.read_text().splitlines():
                if line.startswith("#") or line.startswith("pin,"):
                    continue
                name, edge, index = line.split(",")
                sides[name] = (edge, group["start"], group["end"], int(index))
            continue
        for pattern, low, high in group["pins"]:
            sides[(pattern, low, high)] = (group["edge"], group["start"], group["end"], None)
    return sides, None


def check_pins(report, level, design, outline, top_layer):
    sides, error = expected_sides(level, outline)
    if sides is None:
        report.result("pin sides", False, error)
        return
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    wrong = []
    unchecked = []
    order = []
    for name, pin in signals.items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        if pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            wrong.append(f"{name} on {pin['layer']}")
        match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
        bus, bit = match.group(1), int(match.group(2) or 0)
        rule = sides.get(name)
        if rule is None:
            for key, value in sides.items():
                if isinstance(key, tuple) and re.fullmatch(key[0].replace("*", ".*"), bus) and \
                        (key[1] is None or key[1] <= bit <= key[2]):
                    rule = value
                    break
        if rule is None:
            unchecked.append(name)
            continue
        edge, start, end, index = rule
        along = pin["x"] if edge in ("N", "S") else pin["y"]
        if pin_edge(pin, die) != edge or not start - 1.0 <= along <= end + 1.0:
            wrong.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}), expected {edge}")
        if index is not None:
            order.append((index, along, name))
    order.sort()
    for (index, along, name), (_, next_along, next_name) in zip(order, order[1:]):
        if next_along <= along:
            wrong.append(f"{next_name} not east of {name}")
            break
    passed = not wrong and not unchecked and bool(signals)
    figure = f"{len(signals)} pins on their edges"
    if wrong:
        figure = f"{len(wrong)} misplaced, such as {wrong[0]}"
    if unchecked:
        figure += f"; {len(unchecked)} in no group, such as {unchecked[0]}"
    report.result("pin sides", passed, figure)


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def scan_reach(net, design, pins_of):
    """Loads and ports of a net, seen through repair buffers and inverters."""
    sinks, ports = [], []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current in seen or len(seen) > 64:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst == "PIN":
                ports.append(pin)
                continue
            master = design["components"].get(inst, {}).get("master", "")
            if re.match(r"(BUF|INV|HB)", master) and pin == "A":
                pending += [out for name, out in pins_of.get(inst, []) if name == "Y"]
            elif pin not in OUTPUT_PINS:
                sinks.append((inst, pin))
    return sinks, ports


def clock_root(inst, design, pins_of):
    """Port that clocks a flop, back through buffers, inverters and clock gates."""
    net = dict(pins_of.get(inst, [])).get("CLK")
    for _ in range(32):
        if net is None:
            return None
        connections = design["nets"].get(net, [])
        drivers = [(name, pin) for name, pin in connections if name != "PIN" and pin in OUTPUT_PINS]
        if not drivers:
            ports = [pin for name, pin in connections if name == "PIN"]
            return ports[0] if ports else None
        name = drivers[0][0]
        master = design["components"].get(name, {}).get("master", "")
        pins = dict(pins_of.get(name, []))
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = pins.get("A")
        else:
            return None
    return None


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def scan_source(net, design, pins_of):
    """Driver of a net, back through repair buffers and inverters."""
    for _ in range(64):
        drivers = [(inst, pin) for inst, pin in design["nets"].get(net, [])
                   if inst != "PIN" and (pin in OUTPUT_PINS or pin.startswith("scan_out"))]
        if not drivers:
            return None
        inst, pin = drivers[0]
        master = design["components"].get(inst, {}).get("master", "")
        if not re.match(r"(BUF|INV|HB)", master):
            return inst, pin
        net = dict(pins_of.get(inst, [])).get("A")
    return None


def trace_chain(port, design, pins_of):
    """Flops of the chain from a scan input, and the scan output it ends on."""
    flops = []
    net = design["pins"][port]["net"]
    while len(flops) <= len(design["components"]):
        sinks, ports = scan_reach(net, design, pins_of)
        inputs = [inst for inst, pin in sinks if pin == "SI"
                  and design["components"].get(inst, {}).get("master", "").startswith("SDF")]
        outputs = [name for name in ports if name.startswith("scan_out")]
        if len(inputs) == 1 and not outputs:
            flops.append(inputs[0])
            net = dict(pins_of.get(inputs[0], [])).get("QN")
            continue
        if not inputs and len(outputs) == 1:
            return flops, outputs[0]
        return flops, None
    return flops, None


def check_scan(report, level, design, masters, config):
    expected = plan.SCAN_CHAINS[level]
    ports_in = sorted(name for name in design["pins"] if re.match(r"scan_in(\[\d+\])?$", name))
    ports_out = sorted(name for name in design["pins"] if re.match(r"scan_out(\[\d+\])?$", name))
    chains = 0
    broken = []
    partition_chains = 0
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of.setdefault(inst, []).append((pin, net))

    # Partitions take the lowest scan ports, four each, engines first and then
    # the merge, each in name order
    partitions = sorted((component["master"] != "sbt_engine", name)
                        for name, component in design["components"].items()
                        if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")
                        and component["master"].startswith("sbt_"))
    owner = {}
    for number, (_, name) in enumerate(partitions):
        for chain in range(4):
            owner[4 * number + chain] = (name, chain)

    # Own chains on the remaining ports, by clock in the order of SCAN_CHAINS
    domains = config.get("SCAN_CHAINS", "").split()
    clocks = [clock for clock, count in zip(domains[::2], domains[1::2]) for _ in range(int(count))]
    own_ports = sorted((port_index(name) for name in ports_in if port_index(name) not in owner))
    clock_of = dict(zip(own_ports, clocks))
    not_last = config.get("SCAN_NOT_LAST", "").split()
    faults = []

    for port in ports_in:
        index = port_index(port)
        sinks, _ = scan_reach(design["pins"][port]["net"], design, pins_of)
        scan_flop = any(pin == "SI" and design["components"].get(inst, {}).get("master", "").startswith("SDF")
                        for inst, pin in sinks)
        partition = [(inst, pin) for inst, pin in sinks if pin.startswith("scan_in") and
                     masters.get(design["components"].get(inst, {}).get("master", ""), {})
                     .get("class", "").startswith("BLOCK")]
        if scan_flop:
            chains += 1
            flops, end = trace_chain(port, design, pins_of)
            if end is None or port_index(end) != index:
                faults.append(f"chain from {port} ends on {end or 'no scan output'}")
                continue
            if flops and any(fnmatch.fnmatchcase(flops[-1], pattern) for pattern in not_last):
                faults.append(f"chain {index} ends on {flops[-1]}")
            if index in clock_of:
                found = {clock_root(inst, design, pins_of) for inst in flops}
                if found != {clock_of[index]}:
                    faults.append(f"chain {index} on {sorted(map(str, found))}, expected {clock_of[index]}")
        elif partition:
            partition_chains += 1
            wanted = owner.get(index)
            got = (partition[0][0], port_index(partition[0][1]))
            if wanted != got:
                faults.append(f"{port} reaches {got[0]} scan_in[{got[1]}]")
        else:
            broken.append(port)
    for port in ports_out:
        net = design["pins"][port]["net"]
        if not [item for item in design["nets"].get(net, []) if item[0] != "PIN"]:
            broken.append(port)
            continue
        index = port_index(port)
        if index in owner:
            source = scan_source(net, design, pins_of)
            if source is None or (source[0], port_index(source[1])) != owner[index] \
                    or not source[1].startswith("scan_out"):
                faults.append(f"{port} driven by {source}")
    expected_partition = 4 * len(partitions)
    passed = (chains == expected and not broken and not faults and len(ports_in) == len(ports_out)
              and partition_chains == expected_partition)
    figure = f"{chains} chains of own flops (expected {expected})"
    if expected_partition:
        figure += f", {partition_chains} into partitions (expected {expected_partition})"
    if broken:
        figure += f"; unconnected: {broken[:4]}"
    if faults:
        figure += f"; {len(faults)} faults, such as {faults[0]}"
    report.result("scan chains", passed, figure)


def check_pin_registers(report, level, design, masters):
    """Every south port of the top reaches its register within the south channel."""
    if level != "top":
        return
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of.setdefault(inst, []).append((pin, net))
    die = design["die"]
    far = []
    worst = 0.0
    count = 0
    for name, pin in design["pins"].items():
        if pin["supply"] or pin["y"] is None or pin_edge(pin, die) != "S":
            continue
        count += 1
        # Forward from an input, back from an output, through at most two gates
        output = any(inst != "PIN" and port in OUTPUT_PINS for inst, port in design["nets"].get(pin["net"], []))
        found = []
        pending, seen = [(pin["net"], 0)], set()
        while pending:
            net, gates = pending.pop()
            if net in seen or len(seen) > 64:
                continue
            seen.add(net)
            for inst, port in design["nets"].get(net, []):
                if inst == "PIN" or (port in OUTPUT_PINS) != output:
                    continue
                master = design["components"].get(inst, {}).get("master", "")
                if masters.get(master, {}).get("class", "").startswith("BLOCK"):
                    continue
                if master.startswith("SDF"):
                    found.append(inst)
                    continue
                inputs = [other for other, _ in pins_of.get(inst, []) if other not in OUTPUT_PINS]
                depth = gates + (len(inputs) > 1)
                if depth <= 2:
                    pending += [(other_net, depth) for other, other_net in pins_of.get(inst, [])
                                if (other in OUTPUT_PINS) != output]
        if not found:
            far.append(f"{name} reaches no register")
            continue
        distance = min(abs((box[0] + box[2]) / 2 - pin["x"]) + abs((box[1] + box[3]) / 2 - pin["y"])
                       for box in (bbox(design["components"][inst], masters) for inst in found))
        worst = max(worst, distance)
        if distance > plan.CHANNEL:
            far.append(f"{name} {distance:.1f} um from its register")
    report.result("pin registers", not far and count > 0,
                  f"{count} south pins, each register within {worst:.1f} um (limit {plan.CHANNEL:.0f})"
                  + (f"; {len(far)} not so, such as {far[0]}" if far else ""))


def check_layers(report, level, design, config):
    expected = plan.TOP_LAYER[level]
    configured = config.get("MAX_ROUTING_LAYER")
    problems = []
    if configured is None:
        problems.append("MAX_ROUTING_LAYER unset in the config")
    elif configured != expected:
        problems.append(f"MAX_ROUTING_LAYER {configured}, expected {expected}")
    limit = LAYERS.index(expected)
    high = sorted(layer for layer in design["wire_layers"] if layer in LAYERS and LAYERS.index(layer) > limit)
    if high:
        problems.append(f"signal wires on {high}")
    if level != "top":
        high = sorted(layer for layer in design["special_layers"]
                      if layer in LAYERS and LAYERS.index(layer) > limit)
        if high:
            problems.append(f"supply wires on {high}")
    report.result("routing layers", not problems,
                  "; ".join(problems) if problems else f"{configured} and nothing above it")


def check_channels(report, level, design, masters, macros):
    if level != "top":
        return
    engines = sorted((bbox(component, masters) for name, component in macros
                      if component["master"] == "sbt_engine"), key=lambda box: box[0])
    merges = [bbox(component, masters) for name, component in macros if component["master"] == "sbt_merge"]
    if len(engines) != 4 or len(merges) != 1:
        report.result("channels", False, f"{len(engines)} engines and {len(merges)} merges")
        return
    die = design["die"]
    merge = merges[0]
    widths = {
        "south": min(box[1] for box in engines) - die[1],
        "mid": merge[1] - max(box[3] for box in engines),
        "north": die[3] - merge[3],
    }
    gaps = [right[0] - left[2] for left, right in zip(engines, engines[1:])]
    passed = all(0 < width <= plan.CHANNEL + 1e-6 for width in widths.values()) and \
        all(0 < gap <= plan.ENGINE_GAP + 1e-6 for gap in gaps)
    figure = ", ".join(f"{name} {width:.2f}" for name, width in widths.items())
    figure += ", between engines " + " ".join(f"{gap:.2f}" for gap in gaps) + " um"
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    if ratio < 1.0 or ratio > plan.DIE_RATIO_MAX:
        passed = False
    report.result("channels", passed, figure + f"; die ratio {ratio:.2f}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["engine", "merge", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="the level's floorplan.mk")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts")
    args = parser.parse_args()

    report = Report()
    for path in [args.def_file, args.floorplan, args.config] + args.lef:
        if not Path(path).exists():
            report.result("inputs", False, f"{path} missing")
    outline_path = Path(args.floorplan).parent / "outline.json"
    if not outline_path.exists():
        report.result("inputs", False, f"{outline_path} missing")
    if report.failed:
        sys.exit(1)

    floorplan_make = read_make(args.floorplan)
    config = read_make(args.config)
    outline = json.loads(outline_path.read_text())
    if outline.get("level") != args.level:
        report.result("inputs", False, f"outline is of level {outline.get('level')}")
        sys.exit(1)
    lefs = sorted(glob.glob(str(plan.PLATFORM / "lef" / "*.lef"))) + args.lef
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    if design["die"] is None or not design["components"]:
        report.result("inputs", False, "DEF has no die or no components")
        sys.exit(1)

    check_utilization(report, args.level, design, masters, outline, floorplan_make)
    macros = check_macros(report, design, masters)
    check_keepouts(report, args.level, design, masters, macros, floorplan_make)
    check_channels(report, args.level, design, masters, macros)
    check_pins(report, args.level, design, outline, plan.TOP_LAYER[args.level])
    check_scan(report, args.level, design, masters, config)
    check_pin_registers(report, args.level, design, masters)
    check_layers(report, args.level, design, config)

    if report.failed:
        print(f"check_layout: FAIL ({', '.join(report.failed)})")
        sys.exit(1)
    print("check_layout: PASS")


if __name__ == "__main__":
    main()
