#!/usr/bin/env python3
# =============================================================================
# acceptance.py : hand-off views read cold
# =============================================================================
"""Check the hand-off folder as chip integration would read it."""

import argparse
import gzip
import itertools
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "checks"))
import flat_timing  # noqa: E402
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
PARTITIONS = ("sbt_engine", "sbt_merge")
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
ORDERED_EDGES = ("S", "N")
LIBRARY_RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}

# Half a unit of the model's tables and of sign-off's slacks, both written
# to 0.01 ps
ROUNDING = 0.01

# Arcs that time a port against its clock, and their delay or check tables
PORT_ARCS = ("setup_rising", "hold_rising", "setup_falling", "hold_falling", "rising_edge", "falling_edge",
             "combinational")
ARC_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class Failure(Exception):
    pass


def report(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return passed


def need(path):
    if not Path(path).exists():
        raise Failure(f"missing {path}")
    return Path(path)


def run(command, log, env):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env={**os.environ, **env})
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-4:]
        raise Failure(f"{Path(log).name} exit {result.returncode}: " + " | ".join(tail))
    return Path(log).read_text()


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
def read_lef(path):
    """Outline and pins of the one macro in a LEF: {name: [(layer, rect)]}."""
    text = need(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, flags=re.M | re.S)
    if not macro:
        raise Failure(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, flags=re.M)
    if not size:
        raise Failure(f"{path}: no SIZE")
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, flags=re.M | re.S):
        name, block = found.groups()
        use = re.search(r"USE\s+(\w+)", block)
        shapes, layer = [], None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0), "pins": pins}


# -----------------------------------------------------------------------------
# Tolerance from the model's own tables and the port nets
# -----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|(\})|([\w.\[\]]+)\s*(?:\(([^)]*)\)\s*(\{|;)?|'
                           r':\s*("[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n))))', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind, self.name, self.attributes, self.groups = kind, name, {}, []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]


def read_liberty(path):
    """The library group of a Liberty file, as nested groups."""
    text = gzip.open(path, "rt").read() if str(path).endswith(".gz") else need(path).read_text()
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            if text[position:].strip():
                raise Failure(f"{Path(path).name}: unparsed Liberty at {text[position:position + 60]!r}")
            break
        position = found.end()
        comment, continued, close, word, arguments, opener, value = found.groups()
        if comment or continued:
            continue
        if close:
            if len(stack) == 1:
                raise Failure(f"{Path(path).name}: unbalanced braces")
            stack.pop()
        elif value is not None:
            stack[-1].attributes[word] = value.strip('"')
        elif opener == "{":
            group = Group(word, arguments.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attributes[word] = arguments
    if len(stack) != 1 or not root.find("library"):
        raise Failure(f"{Path(path).name}: no complete library group")
    return root.find("library")[0]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def templates(library):
    found = {}
    for group in library.find("lu_table_template"):
        variables = [group.attributes[f"variable_{axis}"] for axis in (1, 2) if f"variable_{axis}" in group.attributes]
        indices = [numbers(group.attributes[f"index_{axis}"]) for axis in (1, 2) if f"index_{axis}" in group.attributes]
        found[group.name] = (variables, indices)
    return found


def table(group, shapes):
    """Variables, indices and values of one table, its own indices before its template's."""
    if group.name not in shapes:
        raise Failure(f"table template {group.name} not found")
    variables, indices = shapes[group.name]
    indices = [numbers(group.attributes[f"index_{axis + 1}"]) if f"index_{axis + 1}" in group.attributes else index
               for axis, index in enumerate(indices)]
    flat = numbers(group.attributes["values"])
    if len(indices) == 2:
        width = len(indices[1])
        values = [flat[row * width:(row + 1) * width] for row in range(len(indices[0]))]
    else:
        values = flat
    return variables, indices, values


def interval(points, x):
    """The index interval holding x, the end ones for points outside."""
    for index in range(len(points) - 2, 0, -1):
        if points[index] <= x:
            return index
    return 0


def linear(points, values, x):
    if len(points) == 1:
        return values[0]
    index = interval(points, x)
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - low) / (high - low)


def line_error(points, values, x):
    """Linear interpolation's error at x, as its gap to the parabola through
    the interval's ends and the next index point on either side."""
    if len(points) < 3:
        return 0.0
    index = interval(points, x)
    low, high = points[index], points[index + 1]
    slope = (values[index + 1] - values[index]) / (high - low)
    worst = 0.0
    for other in (index - 1, index + 2):
        if 0 <= other < len(points):
            curvature = ((values[other] - values[index]) / (points[other] - low) - slope) / (points[other] - high)
            worst = max(worst, abs(curvature * (x - low) * (x - high)))
    return worst


def table_error(indices, values, point):
    if len(indices) == 1:
        return line_error(indices[0], values, point[0])
    row = interval(indices[0], point[0])
    column = interval(indices[1], point[1])
    across = max(line_error(indices[1], values[index], point[1]) for index in (row, row + 1))
    down = max(line_error(indices[0], [line[index] for line in values], point[0]) for index in (column, column + 1))
    return across + down


def cell_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name] = group
        elif group.kind == "bus":
            pins.update({pin.name: pin for pin in group.find("pin")})
    return pins


def port_environment(sdc):
    """Driving cell of each input and load of each output, as the SDC sets them, and each clock's port."""
    drivers, loads, clock_ports = {}, {}, {}
    for line in sdc.read_text().replace("\\\n", " ").splitlines():
        found = re.search(r"\[get_ports (?:\{([^}]+)\}|([^\]\s]+))\]\s*$", line)
        port = found and (found.group(1) or found.group(2))
        if line.startswith("set_driving_cell") and port:
            cell = re.search(r"-lib_cell (\S+)", line).group(1)
            rise = re.search(r"-input_transition_rise (\S+)", line)
            fall = re.search(r"-input_transition_fall (\S+)", line)
            drivers[port] = (cell, float(rise.group(1)) if rise else 0.0, float(fall.group(1)) if fall else 0.0)
        elif line.startswith("set_load") and port:
            loads[port] = float(re.search(r"(-?\d+(?:\.\d+)?)\s*\[get_ports", line).group(1))
        elif line.startswith("create_clock") and port:
            clock_ports[re.search(r"-name (\S+)", line).group(1)] = port
    if not drivers or not loads or not clock_ports:
        raise Failure(f"{sdc.name}: {len(drivers)} driving cells, {len(loads)} loads, {len(clock_ports)} clocks")
    return drivers, loads, clock_ports


def interpolation_error(model_path, driver_path, sdc):
    """Worst interpolation error of the model's port arcs at the slews and
    loads that the SDC's drivers and loads give its pins, in ps."""
    model = read_liberty(model_path)
    shapes = templates(model)
    cells = model.find("cell")
    if len(cells) != 1:
        raise Failure(f"{model_path.name}: {len(cells)} cells")
    pins = cell_pins(cells[0])
    drivers, loads, _ = port_environment(sdc)

    # Slews at each input: the driving cell's output transition into the pin
    library = read_liberty(driver_path)
    driver_shapes = templates(library)
    slews = {}
    for name, pin in pins.items():
        if pin.attributes.get("direction") != "input":
            continue
        if name not in drivers:
            raise Failure(f"{sdc.name}: no driving cell on {name}")
        cell, rise, fall = drivers[name]
        found = library.find("cell", cell)
        if not found:
            raise Failure(f"{driver_path.name}: no cell {cell}")
        arcs = [timing for output in cell_pins(found[0]).values() for timing in output.find("timing")]
        if len(arcs) != 1:
            raise Failure(f"{cell}: {len(arcs)} timing arcs, one expected")
        load = float(pin.attributes["capacitance"])
        slews[name] = []
        for kind, transition in (("rise_transition", rise), ("fall_transition", fall)):
            _, indices, values = table(arcs[0].find(kind)[0], driver_shapes)
            slews[name].append(linear(indices[0], [linear(indices[1], row, load) for row in values], transition))

    worst, where, count = 0.0, "", 0
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type", "combinational") not in PORT_ARCS:
                continue
            related = timing.attributes["related_pin"]
            for kind in ARC_TABLES:
                for group in timing.find(kind):
                    variables, indices, values = table(group, shapes)
                    choices = []
                    for variable in variables:
                        if variable in ("related_pin_transition", "input_net_transition"):
                            choices.append(slews[related])
                        elif variable == "constrained_pin_transition":
                            choices.append(slews[name])
                        elif variable == "total_output_net_capacitance":
                            choices.append([loads[name] + float(pin.attributes["capacitance"])])
                        else:
                            raise Failure(f"{model_path.name}: {name} {kind} indexed by {variable}")
                    for point in itertools.product(*choices):
                        error = table_error(indices, values, point)
                        count += 1
                        if error > worst:
                            worst = error
                            where = f"{name} {timing.attributes['timing_type']} {kind}"
    if not count:
        raise Failure(f"{model_path.name}: no port arc")
    return worst, where


def port_wires(spef):
    """Elmore delay of each input port's net from its pin to its farthest
    load, in ps, with coupling counted to ground."""
    names, directions, delays = {}, {}, {}
    section, net, caps, resistors = None, None, {}, []
    unit = 1.0

    def finish():
        if net is None or directions.get(net) != "I":
            return
        if resistors and not any(net in pair[:2] for pair in resistors):
            raise Failure(f"{Path(spef).name}: port {net} is not a node of its own net")
        edges = {}
        for first, second, value in resistors:
            edges.setdefault(first, []).append((second, value))
            edges.setdefault(second, []).append((first, value))
        order, parent = [net], {net: None}
        for node in order:
            for other, value in edges.get(node, []):
                if other not in parent:
                    parent[other] = (node, value)
                    order.append(other)
        below = {node: caps.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            below[parent[node][0]] += below[node]
        delay = {net: 0.0}
        for node in order[1:]:
            upstream, value = parent[node]
            delay[node] = delay[upstream] + value * below[node]
        delays[net] = max(delay.values()) * unit

    units = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
    for line in need(spef).open():
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head in ("*C_UNIT", "*R_UNIT"):
            unit *= float(words[1]) * units[words[2].upper()]
        elif head in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
            section = head
        elif head == "*D_NET":
            finish()
            net, caps, resistors, section = names.get(words[1], words[1]), {}, [], None
        elif head == "*END":
            finish()
            net, section = None, None
        elif section == "*NAME_MAP":
            names[head] = words[1]
        elif section == "*PORTS":
            directions[names.get(head, head)] = words[1]
        elif section == "*CAP" and net is not None:
            for node in words[1:-1]:
                caps[node] = caps.get(node, 0.0) + float(words[-1])
        elif section == "*RES" and net is not None:
            resistors.append((words[1], words[2], float(words[3])))
    if not delays:
        raise Failure(f"{Path(spef).name}: no input port net")
    return {name: value * 1e12 for name, value in delays.items()}


def tolerances(views, mode, corner, sdc, driver):
    """Each port's window: interpolation, its own and its clock's port nets, rounding."""
    interpolation, where = interpolation_error(model_file(views, mode, corner), driver, sdc)
    wires = port_wires(views / "spef" / f"sbt_top_{corner}.spef")
    _, _, clock_ports = port_environment(sdc)

    def allowance(port, direction, clock):
        if clock not in clock_ports or clock_ports[clock] not in wires:
            raise Failure(f"clock {clock}: no port net in the parasitics")
        if direction == "input" and port not in wires:
            raise Failure(f"{port}: compared, but no net in the parasitics")
        return interpolation + wires.get(port, 0.0) + wires[clock_ports[clock]] + ROUNDING

    return allowance, f"interpolation {interpolation:.2f} ps at {where}, rounding {ROUNDING:.2f} ps"


# -----------------------------------------------------------------------------
# (a) Timing model against the sign-off port slacks
# -----------------------------------------------------------------------------
def liberty_ports(path):
    """Ports of the model's cell: [(name, direction, (from, to) or None)]."""
    text = need(path).read_text()
    types = {found.group(1): (int(found.group(2)), int(found.group(3))) for found in re.finditer(
        r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;", text)}
    start = re.search(r"\bcell\s*\(", text)
    if not start:
        raise Failure(f"{path}: no cell")
    group = re.compile(r"(bus|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
    ports, depth, position = [], 1, text.index("{", start.end()) + 1
    while depth and position < len(text):
        found = group.match(text, position) if depth == 1 else None
        if found:
            level, end = 1, found.end()
            while level:
                level += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            body = text[found.end():end]
            direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
            width = None
            if found.group(1) == "bus":
                width = types[re.search(r"bus_type\s*:\s*\"?(\w+)\"?", body).group(1)]
            ports.append((found.group(2), direction, width))
            position = end
            continue
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    if not ports:
        raise Failure(f"{path}: no ports")
    return ports


def wrapper(ports, path):
    lines = [f"module sbt_top_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    lines.append("  sbt_top u_top (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def clock_table(views):
    table = {}
    for line in need(views / "clocks.csv").read_text().splitlines()[1:]:
        mode, corner, clock, pin, early, late = line.split(",")
        table[(mode, corner, clock)] = {"pin": pin, "early": float(early), "late": float(late)}
    if not table:
        raise Failure("clocks.csv has no rows")
    return table


def signoff_endpoints(path):
    """Sign-off's slack and worst startpoint of each endpoint, in ps."""
    found = {}
    for line in need(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            _, side, _, _, slack, end, start = fields
            found[(end, side)] = (float(slack) * 1000.0, start)
    return found


def signoff_ports(path):
    """Worst sign-off slack of each port on same-clock paths, in ps."""
    sinks, port_clock, rows = {}, {}, []
    for line in need(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
            port_clock[fields[-1].split(":", 1)[1]] = clock
        elif fields[0] == "slack":
            rows.append(fields)
    if not rows:
        raise Failure(f"{path}: no slack rows")
    found = {}
    for _, _, kind, _, slack, end, start in rows:
        if kind in ("output setup", "output hold"):
            port, register, side = end, start, "max" if kind == "output setup" else "min"
        elif start in port_clock:
            port, register, side = start, end, "max" if kind == "setup" else "min"
        else:
            continue
        other = sinks.get(register.rsplit("/", 1)[0])
        if other is not None and other != port_clock.get(port):
            continue
        key = (port, side)
        found[key] = min(float(slack) * 1000.0, found.get(key, float("inf")))
    return found, port_clock


def max_delay_ports(sdc):
    """Ports that the SDC bounds with set_max_delay, timed apart from budgets."""
    names = set()
    for line in sdc.read_text().replace("\\\n", " ").splitlines():
        if line.lstrip().startswith("set_max_delay"):
            names.update(re.findall(r"-from\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line))
    return {name.strip() for name in names}


def budgets_at_port(sdc, target):
    """The SDC with every budget counted from the clock at the block's pin."""
    text, count = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", sdc.read_text())
    if not count:
        raise Failure(f"{sdc.name}: no budget with a reference pin")
    target.write_text(text)
    return target


def model_file(views, mode, corner):
    """The functional model keeps its released name."""
    return views / "lib" / (f"sbt_top_{corner}.lib" if mode == "func" else f"sbt_top_{mode}_{corner}.lib")


def check_timing(args, views, work):
    passed = True
    ports = liberty_ports(views / "lib" / "sbt_top_SS.lib")
    netlist = work / "wrapper.v"
    wrapper(ports, netlist)
    clocks = clock_table(views)
    platform = args.platform / "lef"
    cell_lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    for mode in args.modes:
        for corner in args.corners:
            case = f"{mode}_{corner}"
            try:
                model = need(model_file(views, mode, corner))
                sdc = need(views / "sdc" / f"sbt_top_{case}.sdc")
                at_port = budgets_at_port(sdc, work / f"{case}_at_port.sdc")
                common = {"ACCEPT_CORNER": corner, "ACCEPT_TECH_LEF": str(platform / "asap7_tech_1x_201209.lef"),
                          "ACCEPT_SDC": str(at_port), "ACCEPT_TIMER": str(args.timer)}
                run(args.router + [str(HERE / "acceptance.tcl")], work / f"model_{case}.log", {
                    **common, "ACCEPT_STEP": "model", "ACCEPT_TOP": "sbt_top_wrapper",
                    "ACCEPT_LEFS": str(need(views / "lef" / "sbt_top.lef")),
                    "ACCEPT_LIBS": " ".join([str(driver_library(args.platform, corner)), str(model)]),
                    "ACCEPT_NETLISTS": str(netlist), "ACCEPT_OUT": str(work / f"model_{case}.tsv")})
                libraries = flat_timing.liberty(args.platform, corner, work / "liberty")
                run(args.router + [str(HERE / "acceptance.tcl")], work / f"flat_{case}.log", {
                    **common, "ACCEPT_STEP": "flat", "ACCEPT_TOP": "sbt_top",
                    "ACCEPT_LEFS": " ".join(map(str, cell_lefs + [need(views / "lef" / f"{part}.lef") for part in PARTITIONS])),
                    "ACCEPT_LIBS": " ".join(map(str, libraries + [need(views / "lib" / f"{part}_{corner}.lib") for part in PARTITIONS])),
                    "ACCEPT_NETLISTS": str(need(views / "netlist" / "sbt_top.v")),
                    "ACCEPT_SPEF": str(need(views / "spef" / f"sbt_top_{corner}.spef")),
                    "ACCEPT_OUT": str(work / f"flat_{case}.tsv")})
                bounded = max_delay_ports(sdc)
                allowance, basis = tolerances(views, mode, corner, sdc, driver_library(args.platform, corner))
                print(f"tolerance/{mode}/{corner}: {basis}, and the Elmore delay of each input's own net "
                      f"and of its clock's")
                ours = counted_as_signoff(port_slacks(need(work / f"model_{case}.tsv")), clocks, mode, corner)
                flat = counted_as_signoff(port_slacks(need(work / f"flat_{case}.tsv")), clocks, mode, corner)

                # The model against the views' own netlist timing
                passed &= compare(f"model/{mode}/{corner}", ours,
                                  {key: (value[2], value[2]) for key, value in flat.items()}, bounded, allowance, work)
            except Failure as failure:
                passed &= report(f"model/{mode}/{corner}", False, str(failure))
                continue

            # The model against sign-off
            try:
                facts = args.signoff / "timing" / mode / corner / "sta.tsv"
                signoff, _ = signoff_ports(facts)
                passed &= compare(f"timing/{mode}/{corner}", ours,
                                  signoff_windows(signoff, flat, signoff_endpoints(facts)), bounded, allowance, work)
                note_gap(f"netlist/{mode}/{corner}", flat, signoff, bounded)
            except Failure as failure:
                passed &= report(f"timing/{mode}/{corner}", False, str(failure))
    return passed


def driver_library(platform, corner):
    found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"))
    if len(found) != 1:
        raise Failure(f"{len(found)} INVBUF RVT libraries for {corner}")
    return found[0]


def port_slacks(path):
    found = {}
    for line in path.read_text().splitlines():
        name, direction, clock, side, slack, endpoint = line.split("\t")
        key = (name, side)
        if key not in found or float(slack) < found[key][2]:
            found[key] = (direction, clock, float(slack), endpoint)
    if not found:
        raise Failure(f"{path.name}: no port slack")
    return found


def counted_as_signoff(slacks, clocks, mode, corner):
    """Slack counted from the reference pin, as sign-off's timer counts it.

    The budgets were timed from the clock at the block's pin. Sign-off takes
    the reference pin's late arrival on setup and its early arrival on hold,
    at inputs and outputs alike, and gives such a check no reconvergence
    credit.
    """
    adjusted = {}
    for (port, side), (direction, clock, slack, endpoint) in slacks.items():
        reference = clocks.get((mode, corner, clock))
        if reference is None:
            raise Failure(f"clocks.csv has no {clock} in {mode} mode at {corner}")
        shift = reference["late"] if side == "max" else reference["early"]
        value = slack - shift if (direction == "input") == (side == "max") else slack + shift
        adjusted[(port, side)] = (direction, clock, value, endpoint)
    return adjusted


def signoff_windows(signoff, flat, endpoints):
    """The range in which each port's own worst slack must lie by sign-off.

    Sign-off's figure for an input is the worst slack of the endpoints whose
    own worst path starts there, which can miss the input's worst path, so it
    bounds that slack only from above. The endpoint of that path in the views'
    netlist bounds it from below by its slack in sign-off. Where that
    endpoint's worst path starts at the input, the two bounds are one figure.
    """
    windows = {}
    for (port, side), figure in signoff.items():
        low = figure
        if (port, side) in flat and flat[(port, side)][0] == "input":
            entry = endpoints.get((flat[(port, side)][3], side))
            low = min(figure, entry[0]) if entry else float("-inf")
        windows[(port, side)] = (low, figure)
    return windows


def compare(name, ours, theirs, bounded, allowance, work):
    groups, outside, missing, windows = {}, [], [], []
    closest = (0.0, 0.0, 0.0, "", "")
    for (port, side), (lowest, highest) in sorted(theirs.items()):
        if port in bounded and side == "max":
            continue
        if (port, side) not in ours:
            missing.append(f"{port} {'setup' if side == 'max' else 'hold'}")
            continue
        direction, clock, value, _ = ours[(port, side)]
        window = allowance(port, direction, clock)
        windows.append((window, port, side))
        low, high = lowest - window, highest + window
        difference = value - highest if value > highest else value - lowest if value < lowest else 0.0
        group = f"{'in' if direction == 'input' else 'out'}_{'setup' if side == 'max' else 'hold'}/{clock}"
        groups.setdefault(group, []).append(value - highest)
        if not low <= value <= high:
            outside.append((difference, port, side, value, lowest, highest, window))
        closest = max(closest, (abs(difference) / window, difference, window, port, side))

    lines = [f"{group} {len(values)} ports, model minus reference {statistics.mean(values):+.1f} ps mean, "
             f"{min(values):+.1f} to {max(values):+.1f}" for group, values in sorted(groups.items())]
    table = work / f"{name.replace('/', '_')}.txt"
    table.write_text("\n".join(lines + [
        f"{port} {side} model {value:.2f} reference {reference(lowest, highest)} ({difference:+.2f} past it, "
        f"window {window:.2f})" for difference, port, side, value, lowest, highest, window in sorted(outside)]) + "\n")
    compared = sum(len(values) for values in groups.values())
    text = (f"{compared} port checks compared within {min(windows)[0] if windows else 0:.2f} to "
            f"{max(windows)[0] if windows else 0:.2f} ps, {len(outside)} outside, {len(missing)} without a model path")
    passed = report(name, not outside and not missing and compared > 0, text)
    for line in lines:
        print(f"    {line}")
    if closest[3]:
        print(f"    worst against its window: {closest[3]} {'setup' if closest[4] == 'max' else 'hold'}, "
              f"{closest[1]:+.2f} ps from the reference, window {closest[2]:.2f} ps")
    for difference, port, side, value, lowest, highest, window in sorted(outside, key=lambda row: -abs(row[0]))[:6]:
        print(f"    {port} {'setup' if side == 'max' else 'hold'}: model {value:.2f} ps, "
              f"reference {reference(lowest, highest)} ps, window {window:.2f} ps")
    for entry in missing[:4]:
        print(f"    {entry}: no path in the model")
    if bounded:
        print(f"    setup of {', '.join(sorted(bounded))} not compared: bounded by set_max_delay in the SDC")
    return passed


def reference(lowest, highest):
    return f"{highest:.2f}" if lowest == highest else f"{lowest:.2f} to {highest:.2f}"


def note_gap(name, flat, signoff, bounded):
    """How far the views' netlist timing lies from sign-off, for the record."""
    groups = {}
    for (port, side), expected in signoff.items():
        if (port, side) not in flat or (port in bounded and side == "max"):
            continue
        direction, clock, slack, _ = flat[(port, side)]
        group = f"{'in' if direction == 'input' else 'out'}_{'setup' if side == 'max' else 'hold'}/{clock}"
        groups.setdefault(group, []).append(slack - expected)
    print(f"note {name}: the views' netlist timing minus sign-off, for the record")
    for group, values in sorted(groups.items()):
        print(f"    {group} {len(values)} ports, {statistics.mean(values):+.1f} ps mean, "
              f"{min(values):+.1f} to {max(values):+.1f}")


# -----------------------------------------------------------------------------
# (b) LEF against GDS, (c) pin order
# -----------------------------------------------------------------------------
def layer_map(platform):
    text = need(platform / "KLayout" / "asap7.lyt").read_text()
    table = {}
    for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", text):
        table[name] = (int(layer), int(datatype))
    if "DIEAREA" not in table:
        raise Failure("no DIEAREA in the layer map")
    return table


def check_layout(args, views):
    import klayout.db as db

    lef = read_lef(views / "lef" / "sbt_top.lef")
    layers = layer_map(args.platform)
    layout = db.Layout()
    layout.read(str(need(views / "gds" / "sbt_top.gds")))
    top = layout.cell(lef["name"])
    if top is None:
        raise Failure(f"GDS has no cell {lef['name']}")
    unit = layout.dbu

    die = layout.find_layer(*layers["DIEAREA"])
    boxes = [shape.bbox() for shape in top.shapes(die).each()] if die is not None else []
    if len(boxes) != 1:
        raise Failure(f"GDS has {len(boxes)} die area shapes")
    box = boxes[0]
    width, height = lef["size"]
    ox, oy = lef["origin"]
    gds_die = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
    lef_die = (-ox, -oy, width - ox, height - oy)
    outline_ok = all(abs(a - b) < 0.001 for a, b in zip(gds_die, lef_die))
    bbox = top.bbox()
    inside_ok = bbox.left >= box.left and bbox.bottom >= box.bottom and bbox.right <= box.right and bbox.top <= box.top
    passed = report("outline", outline_ok and inside_ok,
                    f"LEF {width} x {height} um, GDS die box {gds_die[2] - gds_die[0]:.3f} x {gds_die[3] - gds_die[1]:.3f} um"
                    f" at ({gds_die[0]:.3f}, {gds_die[1]:.3f}), every shape inside: {inside_ok}")

    # Partition layouts merged, placed as often as the netlist places them
    netlist = need(views / "netlist" / "sbt_top.v").read_text()
    wrong = []
    for part in PARTITIONS:
        cell = layout.cell(part)
        placed = len(re.findall(rf"^\s*{part}\s+\S+\s*\(", netlist, flags=re.M))
        if cell is None:
            wrong.append(f"{part}: no cell in the GDS")
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        size = (round(cell.bbox().width() * unit, 3), round(cell.bbox().height() * unit, 3))
        expected = read_lef(views / "lef" / f"{part}.lef")["size"]
        instances = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        if not shapes or not cell.child_cells():
            wrong.append(f"{part}: empty cell ({shapes} shapes, {cell.child_cells()} child cells)")
        if size != expected:
            wrong.append(f"{part}: {size[0]} x {size[1]} um in the GDS, {expected[0]} x {expected[1]} in its LEF")
        if instances != placed:
            wrong.append(f"{part}: placed {instances} times in the GDS, {placed} in the netlist")
    passed &= report("partitions", not wrong and all(layout.cell(part) for part in PARTITIONS),
                     ", ".join(f"{part} {layout.cell(part).child_cells() if layout.cell(part) else 0} child cells"
                               for part in PARTITIONS) + f", {len(wrong)} faults")
    for line in wrong[:5]:
        print(f"    {line}")

    # Pin shapes and labels of the top cell only
    shapes, labels = {}, {}
    for name, (layer, datatype) in layers.items():
        if name.endswith(".PIN"):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                shapes[name[:-4]] = {(round(s.bbox().left * unit, 3), round(s.bbox().bottom * unit, 3),
                                      round(s.bbox().right * unit, 3), round(s.bbox().top * unit, 3))
                                     for s in top.shapes(index).each()}
        if name.endswith(".LABEL"):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        point = shape.text.trans.disp
                        labels.setdefault(shape.text.string, []).append((name[:-6], point.x * unit, point.y * unit))
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(signal.items()):
        if not pin["shapes"]:
            wrong.append(f"{name}: no shape in the LEF")
            continue
        for layer, rect in pin["shapes"]:
            placed = tuple(round(value, 3) for value in (rect[0] - ox, rect[1] - oy, rect[2] - ox, rect[3] - oy))
            if not (lef_die[0] <= placed[0] and placed[2] <= lef_die[2] and lef_die[1] <= placed[1] and placed[3] <= lef_die[3]):
                wrong.append(f"{name}: {layer} {placed} outside the outline")
            if placed not in shapes.get(layer, set()):
                wrong.append(f"{name}: {layer} {placed} has no pin shape in the GDS")
        found = [label for label in labels.get(name, []) if any(
            label[0] == layer and rect[0] - ox <= label[1] <= rect[2] - ox and rect[1] - oy <= label[2] <= rect[3] - oy
            for layer, rect in pin["shapes"])]
        if not found:
            wrong.append(f"{name}: no GDS label on its shape")
    extra = sorted(set(labels) - set(lef["pins"]))
    wrong += [f"{name}: GDS label with no LEF pin" for name in extra]
    gds_pins = sum(len(value) for value in shapes.values())
    passed &= report("pins", not wrong,
                     f"{len(signal)} LEF signal pins, {gds_pins} GDS pin shapes, {len(labels)} GDS labels, {len(wrong)} mismatches")
    for line in wrong[:5]:
        print(f"    {line}")
    return passed, lef


def pin_edge(pin, size, origin):
    """Edges that a LEF pin's shapes touch, and its position along them."""
    width, height = size
    ox, oy = origin
    left = min(rect[0] for _, rect in pin["shapes"]) - ox
    bottom = min(rect[1] for _, rect in pin["shapes"]) - oy
    right = max(rect[2] for _, rect in pin["shapes"]) - ox
    top = max(rect[3] for _, rect in pin["shapes"]) - oy
    sides = {"S": bottom <= 0.0005, "N": top >= height - 0.0005, "W": left <= 0.0005, "E": right >= width - 0.0005}
    return sides, {"S": (left + right) / 2, "N": (left + right) / 2, "W": (bottom + top) / 2, "E": (bottom + top) / 2}


def check_pin_order(views, lef):
    rows = []
    for line in need(views / "pin_order.csv").read_text().splitlines():
        if not line or line.startswith("#") or line.startswith("pin,"):
            continue
        pin, edge, index = line.split(",")
        rows.append((int(index), pin, edge))
    if not rows:
        raise Failure("pin_order.csv has no rows")
    wrong, placed = [], {}
    for index, pin, edge in sorted(rows):
        if not lef["pins"].get(pin, {}).get("shapes"):
            wrong.append(f"{pin}: not in the LEF")
            continue
        sides, position = pin_edge(lef["pins"][pin], lef["size"], lef["origin"])
        if not sides.get(edge):
            wrong.append(f"{pin}: not on edge {edge}")
        placed.setdefault(edge, []).append((index, position[edge], pin))
    for edge, entries in placed.items():
        for before, after in zip(entries, entries[1:]):
            if not before[1] < after[1]:
                wrong.append(f"{after[2]} (index {after[0]}, edge {edge}) at {after[1]:.3f} um is not past "
                             f"{before[2]} (index {before[0]}) at {before[1]:.3f} um")

    # Both wide edges in full: every LEF signal pin on them must be in the order
    listed = {pin for _, pin, _ in rows}
    for edge in ORDERED_EDGES:
        if edge not in placed:
            wrong.append(f"edge {edge}: no pin in the order")
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"] or name in listed:
            continue
        sides, _ = pin_edge(pin, lef["size"], lef["origin"])
        for edge in ORDERED_EDGES:
            if sides[edge]:
                wrong.append(f"{name}: on edge {edge} in the LEF, not in the order")
    counts = ", ".join(f"{len(entries)} on {edge}" for edge, entries in sorted(placed.items()))
    passed = report("pin_order", not wrong, f"{len(rows)} pins in the order ({counts}), {len(wrong)} out of place")
    for line in wrong[:5]:
        print(f"    {line}")
    return passed


# -----------------------------------------------------------------------------
# (d) Netlists against the LEFs
# -----------------------------------------------------------------------------
def verilog_instances(path, module):
    text = need(path).read_text()
    found = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, flags=re.M | re.S)
    if not found:
        raise Failure(f"{path.name}: no module {module}")
    keywords = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg", "supply0", "supply1"}
    count = 0
    for line in found.group(1).splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] not in keywords and words[2].startswith("("):
            count += 1
    return count


def check_netlists(args, views, work):
    platform = args.platform / "lef"
    cell_lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    macro_lefs = [platform / f"{macro}.lef" for macro in MACROS]
    passed = True
    for design in PARTITIONS + ("sbt_top",):
        try:
            netlist = need(views / "netlist" / f"{design}.v")
            lefs = cell_lefs + macro_lefs
            if design == "sbt_top":
                lefs += [need(views / "lef" / f"{part}.lef") for part in PARTITIONS]
            env = {"ACCEPT_STEP": "netlist", "ACCEPT_CORNER": "SS", "ACCEPT_TOP": design,
                   "ACCEPT_TECH_LEF": str(platform / "asap7_tech_1x_201209.lef"),
                   "ACCEPT_LEFS": " ".join(map(str, lefs)), "ACCEPT_LIBS": "",
                   "ACCEPT_NETLISTS": str(netlist), "ACCEPT_OUT": str(work / f"netlist_{design}.tsv")}
            if design == "sbt_top":
                env["ACCEPT_LIBS"] = " ".join(map(str, top_libraries(args.platform, views)))
                env["ACCEPT_SDC"] = str(need(views / "sdc" / "sbt_top_func_SS.sdc"))
            else:
                env["ACCEPT_SDC"] = ""
            log = run(args.router + [str(HERE / "acceptance.tcl")], work / f"netlist_{design}.log", env)
            figures = dict(line.split("\t") for line in need(work / f"netlist_{design}.tsv").read_text().splitlines())
            expected = verilog_instances(netlist, design)
            unmatched = re.findall(r"\[WARNING STA-\d+\].*(?:not found|does nothing).*", log)
            ok = int(figures["missing"]) == 0 and int(figures["instances"]) == expected and not unmatched
            text = (f"{figures['instances']} instances linked of {expected} in the netlist, "
                    f"{figures['missing']} without a master, {figures['masters']} masters")
            if design == "sbt_top":
                text += f", SDC read with {len(unmatched)} names unmatched"
            passed &= report(f"netlist/{design}", ok, text)
            for line in unmatched[:3]:
                print(f"    {line}")
        except Failure as failure:
            passed &= report(f"netlist/{design}", False, str(failure))
    return passed


def top_libraries(platform, views):
    folder = platform / "lib" / "NLDM"
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, release in LIBRARY_RELEASES.items():
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_{release}.lib*"))
            if len(found) != 1:
                raise Failure(f"{len(found)} libraries for {group} {vt} SS")
            files.append(found[0])
    return files + [need(views / "lib" / f"{part}_SS.lib") for part in PARTITIONS]



# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
def mutate(views, recipe, out):
    """A copy of the views with one file edited as the recipe says."""
    if out.exists():
        shutil.rmtree(out)
    edit = json.loads(need(recipe).read_text())
    target = edit["file"]
    for source in sorted(need(views).rglob("*")):
        if source.is_dir():
            continue
        relative = source.relative_to(views)
        placed = out / relative
        placed.parent.mkdir(parents=True, exist_ok=True)
        if str(relative) != target:
            placed.symlink_to(source.resolve())
    source = need(views / target)
    kind = edit["edit"]
    if kind == "remove":
        return edit
    if kind == "clear_cell":
        import klayout.db as db
        layout = db.Layout()
        layout.read(str(source))
        layout.cell(edit["cell"]).clear()
        layout.write(str(out / target))
        return edit
    text = source.read_text()
    if kind == "move_pin":
        block = re.search(rf"^\s*PIN {re.escape(edit['pin'])}\n.*?^\s*END {re.escape(edit['pin'])}\n", text, flags=re.M | re.S)
        if not block:
            raise Failure(f"recipe: no pin {edit['pin']}")
        moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                       lambda found: "RECT  " + " ".join(f"{float(value) + (edit['dx'] if index % 2 == 0 else 0):.3f}"
                                                         for index, value in enumerate(found.groups())), block.group(0))
        text = text[:block.start()] + moved + text[block.end():]
    elif kind == "size":
        text, count = re.subn(r"^(\s*SIZE\s+)[\d.]+(\s+BY\s+[\d.]+\s*;)", rf"\g<1>{edit['width']}\g<2>", text, count=1, flags=re.M)
        if not count:
            raise Failure("recipe: no SIZE")
    elif kind == "swap_rows":
        first, second = edit["pins"]
        lines = text.splitlines()
        rows = {line.split(",")[0]: number for number, line in enumerate(lines)}
        a, b = rows[first], rows[second]
        name_a, rest_a = lines[a].split(",", 1)
        name_b, rest_b = lines[b].split(",", 1)
        lines[a], lines[b] = f"{name_b},{rest_a}", f"{name_a},{rest_b}"
        text = "\n".join(lines) + "\n"
    elif kind == "drop_row":
        text, count = re.subn(rf"^{re.escape(edit['pin'])},\w+,\d+\n", "", text, flags=re.M)
        if not count:
            raise Failure(f"recipe: no row {edit['pin']}")
    elif kind == "move_row":
        lines = text.splitlines()
        rows = {line.split(",")[0]: line.split(",")[1:] for line in lines if line.count(",") == 2}
        if edit["pin"] not in rows:
            raise Failure(f"recipe: no row {edit['pin']}")
        edge = rows[edit["pin"]][0]
        order = sorted((int(index), pin) for pin, (side, index) in rows.items() if side == edge and index.isdigit())
        order = [pin for _, pin in order if pin != edit["pin"]]
        order.insert(edit["index"], edit["pin"])
        renumbered = {pin: index for index, pin in enumerate(order)}
        lines = [f"{line.split(',')[0]},{edge},{renumbered[line.split(',')[0]]}" if line.split(",")[0] in renumbered
                 and line.split(",")[1:2] == [edge] else line for line in lines]
        text = "\n".join(lines) + "\n"
    elif kind == "set_edge":
        text, count = re.subn(rf"^({re.escape(edit['pin'])}),\w+,", rf"\g<1>,{edit['edge']},", text, flags=re.M)
        if not count:
            raise Failure(f"recipe: no row {edit['pin']}")
    elif kind == "shift_constraint":
        start = text.index(f'pin("{edit["pin"]}")')
        end = text.index("\n    pin(", start + 1)
        block = text[start:end]
        timing = re.search(rf"timing_type : {edit['type']};.*?(?=timing\(\)|\Z)", block, flags=re.S)
        if not timing:
            raise Failure(f"recipe: no {edit['type']} arc on {edit['pin']}")
        shifted = re.sub(r"values\(([^;]*)\);", lambda found: "values(" + re.sub(
            r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + edit['ps']:.2f}", found.group(1)) + ");",
            timing.group(0))
        block = block[:timing.start()] + shifted + block[timing.end():]
        text = text[:start] + block + text[end:]
    elif kind == "rename_master":
        text, count = re.subn(rf"^(\s*){re.escape(edit['master'])}(\s)", rf"\g<1>{edit['to']}\g<2>", text, count=1, flags=re.M)
        if not count:
            raise Failure(f"recipe: no instance of {edit['master']}")
    else:
        raise Failure(f"recipe: unknown edit {kind}")
    (out / target).write_text(text)
    return edit

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
CHECKS = ("timing", "layout", "pin_order", "netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off folder of the top")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--timer", type=Path, required=True, help="timer setting sourced by every router session")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--only", default=",".join(CHECKS))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--case", type=Path, help="a bad input: check a copy of the views edited by its recipe.json")
    args = parser.parse_args()
    args.router = args.router.split()
    args.corners = args.corners.split(",")
    args.modes = args.modes.split(",")
    only = args.only.split(",")

    if args.work.exists():
        shutil.rmtree(args.work)
    args.work.mkdir(parents=True)
    if args.case:
        try:
            edit = mutate(args.views, args.case / "recipe.json", args.work / "views")
        except Failure as failure:
            print(f"acceptance: case {args.case.name} can't be made: {failure}")
            return 2
        args.views = args.work / "views"
        only = edit["checks"]
        args.corners = edit.get("corners", list(CORNERS))
        args.modes = edit.get("modes", list(MODES))
    print(f"acceptance: {args.views} against {args.signoff}")
    passed = True
    lef = None
    for check in CHECKS:
        if check not in only:
            continue
        try:
            if check == "timing":
                passed &= check_timing(args, args.views, args.work)
            elif check == "layout":
                result, lef = check_layout(args, args.views)
                passed &= result
            elif check == "pin_order":
                passed &= check_pin_order(args.views, lef or read_lef(args.views / "lef" / "sbt_top.lef"))
            elif check == "netlist":
                passed &= check_netlists(args, args.views, args.work)
        except Failure as failure:
            passed &= report(check, False, str(failure))
    print(f"acceptance: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
