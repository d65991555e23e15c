#!/usr/bin/env python3
# =============================================================================
# floorplan.py : outlines, macro slots, pin groups and grid per level
# =============================================================================
"""Derive a level's floorplan from its netlist and write its flow settings."""

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
UTILIZATION = {"engine": 0.54, "merge": 0.52}
UTILIZATION_BAND = (-0.01, 0.06)     # allowed at placement, around the target

# Partition cores fixed at RTL freeze, from the utilizations above, so that a
# later RTL change moves the utilization and not the outlines (engine core
# width and height, merge core width; the merge's height follows its macros)
FROZEN_CORE = {"engine": (71.712, 137.7), "merge": (239.328, None)}
DIE_RATIO_MAX = 2.5
CHANNEL = 12.0                       # south, mid and north channels of the top
ENGINE_GAP = 10.0                    # vertical channels, and the die sides
CORNER_MIN = 30.0                    # register slave and reset corners
TOP_LAYER = {"engine": "M6", "merge": "M6", "top": "M7"}
SCAN_CHAINS = {"engine": 4, "merge": 4, "top": 4}

# -----------------------------------------------------------------------------
# Kit grid
# -----------------------------------------------------------------------------
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 1.08                        # die edge to core, every level
PIN_PITCH = 0.096                    # two M5 tracks
PIN_LAYER_NS = "M5"
PIN_LAYER_EW = "M6"
MACRO_Y_GRID = 0.048                 # macro pins on M4 tracks
PIN_GRID_X = 0.048                   # M5 pitch, for partition origins
PIN_GRID_Y = 0.192                   # M5 and M6 pitches together
PIN_OFFSET_X = 0.012                 # first M5 track

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
MACRO_HALO = 1.08                    # rows are cut this far from a macro
HOLD_STRIP = 3.24                    # soft blockage beside the pin edge
MIN_ROW_SEGMENT = 14.0               # shorter rows beside a macro get no tap
ENGINE_NORTH_BAND = 6.48             # rows between the run tables and the north edge
MERGE_ROWS_BELOW = 2.16              # rows under the merge's macros
QUEUE_EAST_GAP   = 2.4               # order queue to the merge's east core edge
QUEUE_WEST_GAP   = 10.4              # pin channel west of the order queue

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
GRID = {
    "m5_width": 0.12, "m5_spacing": 0.072, "m5_pitch": 2.16, "m5_offset": 0.60,
    "m5_regfile_pitch": 1.08,
    "m6_width": 0.288, "m6_spacing": 0.096, "m6_pitch": 4.32, "m6_offset": 0.60,
    "m7_width": 0.544, "m7_spacing": 0.256, "m7_pitch": 4.32, "m7_offset": 1.00,
    "m7_partition_pitch": 2.16,
    "m8_width": 1.96, "m8_spacing": 1.04, "m8_pitch": 6.0, "m8_offset": 2.0,
    "m9_width": 1.96, "m9_spacing": 1.04, "m9_pitch": 6.0, "m9_offset": 2.0,
    "m6_m7_cut_pitch": 0.078,
    "m8_m9_cut_pitch": 0.114,
}

# The merge draws 44 mW from nine pairs of M6 pins at the core pitch, and the
# top's static drop at those pins was four times the engines'. Its straps
# stand at half the pitch, so that each pin carries half the current.
GRID_OF_LEVEL = {
    "merge": {"m6_pitch": 2.16},
}
BUMP_PITCH = 40.0                    # between bumps of one rail
BUMP_PAD = 16.0
BUMP_EDGE = 8.0                      # pad fully inside the die

# -----------------------------------------------------------------------------
# Partition ports
# -----------------------------------------------------------------------------
# One run group per engine: the request, run and notice bits, in this order on
# both sides of the mid channel.
RUN_GROUP = [
    ("req_valid", 1), ("req_tag", 8), ("req_grant", 6), ("req_phase", 2),
    ("req_follow", 1), ("req_room", 2), ("req_join", 1), ("req_credit", 1),
    ("run_valid", 1), ("run_count", 3), ("run_slots", 4), ("run_data", 256),
    ("run_base", 32), ("run_first", 1), ("run_next", 4), ("run_last", 1), ("run_end", 1),
    ("run_drop", 1), ("run_done_valid", 1), ("run_done_tag", 8),
    ("run_done_count", 17),
]
RUN_GROUP_PINS = sum(width for _, width in RUN_GROUP)

RASTER_GROUP = [
    ("ord_valid", 1), ("ord_ready", 1), ("ord_engine", 2), ("ord_tag", 8),
    ("aln_valid", 1), ("aln_ready", 1), ("aln_mask", 4),
    ("ras_valid", 1), ("ras_mask", 4), ("ras_draw", 64), ("ras_inst", 64),
    ("ras_prim", 128),
]

ENGINE_CONTROL = ["core_clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out",
                  "cfg_limit", "sts_prims", "sts_runs", "sts_batch", "sts_window",
                  "sts_drop"]


def lane_bits(bus, lanes, lane_width):
    return [(bus, lane * lane_width, lane * lane_width + lane_width - 1) for lane in lanes]


ENGINE_SOUTH = (
    [("cap_valid", 0, 0), ("cap_ready", 0, 0), ("cap_mask", 0, 3), ("cap_tag", 0, 7),
     ("cap_last", 0, 0)]
    + lane_bits("cap_draw", [0, 1], 16) + lane_bits("cap_inst", [0, 1], 16)
    + lane_bits("cap_prim", [0, 1], 32)
)
ENGINE_LANES_NORTH = (
    lane_bits("cap_draw", [2, 3], 16) + lane_bits("cap_inst", [2, 3], 16)
    + lane_bits("cap_prim", [2, 3], 32)
)

TOP_NORTH_WEST = ["ahb_*"]
TOP_NORTH_MIDDLE = ["hclk", "core_clk", "test_mode", "scan_en"]
TOP_NORTH_EAST = ["core_rst_n", "scan_in", "scan_out"]


# -----------------------------------------------------------------------------
# Geometry utilities
# -----------------------------------------------------------------------------
def fail(message):
    sys.exit(f"floorplan: {message}")


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def cell_lefs():
    paths = sorted(glob.glob(str(PLATFORM / "lef" / "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += sorted(glob.glob(str(PLATFORM / "lef" / "fakeregfile_*.lef")))
    if not paths:
        fail(f"no cell LEF under {PLATFORM / 'lef'}")
    return paths


def netlist_masters(path, top):
    """Count the masters instantiated in module TOP of a flat netlist."""
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        fail(f"module {top} not found in {path}")
    body = match.group(1)
    masters = Counter()
    for master in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[\w$\[\]\.]+)\s*\(", body, re.M):
        if master not in ("input", "output", "inout", "wire", "assign", "reg", "module"):
            masters[master] += 1
    return masters


def scan_twin(master, sizes):
    """Flops are swapped for SDFH after the floorplan, so they count at its size."""
    match = re.match(r"DFFH(?:QN|Q)x\d_ASAP7_75t_(\w+)$", master)
    if match:
        twin = f"SDFHx1_ASAP7_75t_{match.group(1)}"
        if twin in sizes:
            return twin
    return master


def area_summary(masters, sizes, macro_names):
    cells = 0
    cell_area = 0.0
    flops = 0
    macros = Counter()
    unknown = Counter()
    for master, count in masters.items():
        if master in macro_names:
            macros[master] += count
            continue
        twin = scan_twin(master, sizes)
        if twin not in sizes:
            unknown[master] += count
            continue
        if twin != master:
            flops += count
        width, height = sizes[twin]
        cells += count
        cell_area += count * width * height
    return {"cells": cells, "flops": flops, "cell_area": cell_area,
            "macros": dict(macros), "unknown": dict(unknown)}


def spread(group_pins, start, end):
    return {"start": round(start, 4), "end": round(end, 4), "pins": group_pins}


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------
def merge_core_height(sizes):
    tallest = max(sizes["fakeregfile_128x64"][1], sizes["fakeregfile_64x64"][1])
    return snap_up(tallest + MACRO_HALO + MERGE_ROWS_BELOW, ROW_HEIGHT)


def engine_plan(summary, sizes):
    macro = sizes["fakeregfile_128x64"]
    count = summary["macros"].get("fakeregfile_128x64", 0)
    if count != 4:
        fail(f"engine netlist has {count} fakeregfile_128x64, expected 4")
    macro_area = count * macro[0] * macro[1]
    needed = (summary["cell_area"] + macro_area) / UTILIZATION["engine"]
    core_width, core_height = FROZEN_CORE["engine"]
    block_height = 2 * macro[1]
    if core_height < block_height + ENGINE_NORTH_BAND + 4 * MACRO_HALO:
        core_height = snap_up(block_height + ENGINE_NORTH_BAND + 4 * MACRO_HALO, ROW_HEIGHT * 2)
    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * MARGIN

    # Run tables: 2 x 2 block, backs together, pins facing out to the logic
    center = snap(MARGIN + core_width / 2, SITE_WIDTH)
    top = MARGIN + core_height - ENGINE_NORTH_BAND
    west_x = center - macro[0]
    if west_x - MACRO_HALO - MARGIN < MIN_ROW_SEGMENT:
        fail("engine too narrow for rows beside the run tables")
    slots = []
    for row in range(2):
        y = round(math.floor((top - (row + 1) * macro[1]) / MACRO_Y_GRID) * MACRO_Y_GRID, 4)
        slots.append({"x": round(west_x, 4), "y": y, "orient": "R0"})
        slots.append({"x": round(center, 4), "y": y, "orient": "MY"})

    # North edge, west to east: control, lanes 2 and 3, run group
    edge_start = MARGIN + 0.5
    edge_end = die_width - MARGIN - 0.5
    run_span = RUN_GROUP_PINS * PIN_PITCH
    control_span = 40 * PIN_PITCH
    run_group = [(name, 0, width - 1) for name, width in RUN_GROUP]
    groups = [
        {"name": "control", "edge": "N", "layer": PIN_LAYER_NS,
         **spread([(name, None, None) for name in ENGINE_CONTROL], edge_start, edge_start + control_span)},
        {"name": "lanes_north", "edge": "N", "layer": PIN_LAYER_NS,
         **spread(ENGINE_LANES_NORTH, edge_start + control_span + 1.0, edge_end - run_span - 1.0)},
        {"name": "run", "edge": "N", "layer": PIN_LAYER_NS,
         **spread(run_group, edge_end - run_span, edge_end)},
        {"name": "lanes_south", "edge": "S", "layer": PIN_LAYER_NS,
         **spread(ENGINE_SOUTH, edge_start, edge_end)},
    ]
    if groups[1]["end"] - groups[1]["start"] < len_bits(ENGINE_LANES_NORTH) * PIN_PITCH:
        fail("engine north edge too short for its pins")
    return {
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [MARGIN, MARGIN, round(MARGIN + core_width, 4), round(MARGIN + core_height, 4)],
        "macros": {"fakeregfile_128x64": slots},
        "groups": groups,
        "macro_area": macro_area,
        "needed_area": needed,
    }


def len_bits(items):
    return sum(1 if low is None else high - low + 1 for _, low, high in items)


# -----------------------------------------------------------------------------
# Top geometry, shared by the merge and the top
# -----------------------------------------------------------------------------
def top_geometry(engine_size, merge_size):
    """Partition origins on the grid that keeps their M5 and M6 pins on tracks."""
    engine_width, engine_height = engine_size
    merge_width, merge_height = merge_size
    row_width = 4 * engine_width + 3 * ENGINE_GAP
    die_width = max(row_width + 2 * ENGINE_GAP, merge_width + 2 * (CORNER_MIN + ENGINE_GAP))
    die_width = snap_up(die_width, SITE_WIDTH * 8)
    engines = []
    x = (die_width - row_width) / 2
    for index in range(4):
        orient = "R0" if index < 2 else "MY"
        offset = 0.0 if orient == "R0" else (PIN_OFFSET_X * 2 - engine_width) % PIN_GRID_X
        placed = math.floor((x - offset) / PIN_GRID_X + 1e-9) * PIN_GRID_X + offset
        if engines and placed - (engines[-1]["x"] + engine_width) > ENGINE_GAP + 1e-6:
            placed -= PIN_GRID_X
        engines.append({"x": round(placed, 4), "y": 0.0, "orient": orient})
        x = placed + engine_width + ENGINE_GAP
    engine_y = math.floor(CHANNEL / PIN_GRID_Y) * PIN_GRID_Y
    for slot in engines:
        slot["y"] = round(engine_y, 4)
    merge_x = math.floor((die_width - merge_width) / 2 / PIN_GRID_X) * PIN_GRID_X
    merge_y = math.floor((engine_y + engine_height + CHANNEL) / PIN_GRID_Y) * PIN_GRID_Y
    die_height = round(math.floor((merge_y + merge_height + CHANNEL) / ROW_HEIGHT) * ROW_HEIGHT, 4)
    return {
        "die": [0.0, 0.0, round(die_width, 4), die_height],
        "engines": engines,
        "merge": {"x": round(merge_x, 4), "y": round(merge_y, 4), "orient": "R0"},
    }


def engine_run_span(engine_outline_data, slot, engine_width):
    """Run-group pins of one placed engine, in die coordinates (west, east)."""
    group = next(g for g in engine_outline_data["groups"] if g["name"] == "run")
    if slot["orient"] == "R0":
        return slot["x"] + group["start"], slot["x"] + group["end"], False
    return slot["x"] + engine_width - group["end"], slot["x"] + engine_width - group["start"], True


def clump(items, low, high):
    """Place spans in order without overlap, each as near its target as it can."""
    clusters = []
    for item in items:
        clusters.append({"items": [item], "width": item["width"], "start": item["target"]})
        while len(clusters) > 1:
            last, previous = clusters[-1], clusters[-2]
            if previous["start"] + previous["width"] <= last["start"]:
                break
            merged_items = previous["items"] + last["items"]
            offsets = 0.0
            total = 0.0
            for entry in merged_items:
                total += entry["target"] - offsets
                offsets += entry["width"]
            start = total / len(merged_items)
            clusters[-2:] = [{"items": merged_items, "width": previous["width"] + last["width"],
                              "start": start}]
    for cluster in clusters:
        cluster["start"] = min(max(cluster["start"], low), high - cluster["width"])
        position = cluster["start"]
        for item in cluster["items"]:
            item["start"] = position
            position += item["width"]
    return items


# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------
def merge_plan(summary, sizes, engine_data):
    big = sizes["fakeregfile_128x64"]
    small = sizes["fakeregfile_64x64"]
    if summary["macros"].get("fakeregfile_128x64", 0) != 1 or \
            summary["macros"].get("fakeregfile_64x64", 0) != 4:
        fail(f"merge netlist macros {summary['macros']}, expected 1 + 4")
    macro_area = big[0] * big[1] + 4 * small[0] * small[1]
    needed = (summary["cell_area"] + macro_area) / UTILIZATION["merge"]
    core_height = merge_core_height(sizes)
    core_width = FROZEN_CORE["merge"][0]
    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * MARGIN

    # Macros along the north edge: buffers 0 to 3 spread over the row, and the
    # order queue at the east end. The queue is nearly as tall as the core, so
    # in the middle of the row it cut every run bus that crosses to the far
    # buffers (1,616 nets against 1,115 tracks at global route).
    core_top = MARGIN + core_height
    core_east = MARGIN + core_width
    slots = {"fakeregfile_64x64": [], "fakeregfile_128x64": []}
    queue_width, queue_height = sizes["fakeregfile_128x64"]
    queue_x = snap(core_east - queue_width - QUEUE_EAST_GAP, SITE_WIDTH)
    for index in (0, 1, 3, 4):
        width, height = sizes["fakeregfile_64x64"]
        center = MARGIN + core_width * (2 * index + 1) / 10
        x = min(snap(center - width / 2, SITE_WIDTH),
                snap(queue_x - QUEUE_WEST_GAP - width, SITE_WIDTH))
        orient = "MY" if index < 2 else "R0"
        y = math.floor((core_top - height) / MACRO_Y_GRID) * MACRO_Y_GRID
        slots["fakeregfile_64x64"].append({"x": round(x, 4), "y": round(y, 4), "orient": orient})
    queue_y = math.floor((core_top - queue_height) / MACRO_Y_GRID) * MACRO_Y_GRID
    slots["fakeregfile_128x64"].append({"x": round(queue_x, 4), "y": round(queue_y, 4), "orient": "R0"})

    # South edge: run group of engine e above engine e, raster group at the middle
    engine_size = (engine_data["die"][2], engine_data["die"][3])
    geometry = top_geometry(engine_size, (die_width, die_height))
    merge_x = geometry["merge"]["x"]
    items = []
    for index, slot in enumerate(geometry["engines"]):
        west, east, mirrored = engine_run_span(engine_data, slot, engine_size[0])
        items.append({"name": f"run{index}", "target": west - merge_x,
                      "width": east - west, "reverse": mirrored, "engine": index})
    raster_width = sum(width for _, width in RASTER_GROUP) * PIN_PITCH
    items.insert(2, {"name": "raster", "target": die_width / 2 - raster_width / 2,
                     "width": raster_width, "reverse": False, "engine": None})
    clump(items, MARGIN + 0.5, die_width - MARGIN - 0.5)

    groups = []
    for item in items:
        if item["engine"] is None:
            pins = [(name, 0, width - 1) for name, width in RASTER_GROUP]
        else:
            pins = [(name, item["engine"] * width, item["engine"] * width + width - 1)
                    for name, width in RUN_GROUP]
        group = {"name": item["name"], "edge": "S", "layer": PIN_LAYER_NS,
                 **spread(pins, item["start"], item["start"] + item["width"])}
        group["reverse"] = item["reverse"]
        groups.append(group)
    west_pins = ["core_clk", "scan_en", "test_mode", "scan_in", "scan_out"]
    east_pins = ["rst_n", "sts_ids", "sts_header_drop"]
    middle = MARGIN + core_height / 2
    groups.append({"name": "control_west", "edge": "W", "layer": PIN_LAYER_EW,
                   **spread([(n, None, None) for n in west_pins], middle - 1.5, middle + 1.5)})
    groups.append({"name": "control_east", "edge": "E", "layer": PIN_LAYER_EW,
                   **spread([(n, None, None) for n in east_pins], middle - 1.0, middle + 1.0)})
    return {
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [MARGIN, MARGIN, round(MARGIN + core_width, 4), round(core_top, 4)],
        "macros": slots,
        "groups": groups,
        "macro_area": macro_area,
        "needed_area": needed,
    }


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
def top_plan(engine_size, merge_size):
    geometry = top_geometry(engine_size, merge_size)
    die_width, die_height = geometry["die"][2], geometry["die"][3]
    ratio = die_width / die_height
    if ratio > DIE_RATIO_MAX or die_width < die_height:
        fail(f"die {die_width} x {die_height} breaks the ratio rule")
    edge_start = MARGIN + 0.5
    edge_end = die_width - MARGIN - 0.5
    third = (edge_end - edge_start) / 3
    merge_x = geometry["merge"]["x"]
    groups = [
        {"name": "south", "edge": "S", "layer": PIN_LAYER_NS, "csv": "flow/pin_order.csv",
         "start": round(edge_start, 4), "end": round(edge_end, 4), "pins": []},
        {"name": "north_west", "edge": "N", "layer": PIN_LAYER_NS,
         **spread([(n, None, None) for n in TOP_NORTH_WEST], edge_start, merge_x)},
        {"name": "north_middle", "edge": "N", "layer": PIN_LAYER_NS,
         **spread([(n, None, None) for n in TOP_NORTH_MIDDLE],
                  die_width / 2 - 2.0, die_width / 2 + 2.0)},
        {"name": "north_east", "edge": "N", "layer": PIN_LAYER_NS,
         **spread([(n, None, None) for n in TOP_NORTH_EAST], edge_start + 2 * third, edge_end)},
    ]
    channels = {
        "south": [MARGIN, MARGIN, die_width - MARGIN, CHANNEL],
        "mid": [MARGIN, CHANNEL + engine_size[1], die_width - MARGIN,
                geometry["merge"]["y"]],
        "north": [MARGIN, geometry["merge"]["y"] + merge_size[1], die_width - MARGIN,
                  die_height - MARGIN],
    }
    return {
        "die": geometry["die"],
        "core": [MARGIN, MARGIN, round(die_width - MARGIN, 4), round(die_height - MARGIN, 4)],
        "macros": {"sbt_engine": geometry["engines"], "sbt_merge": [geometry["merge"]]},
        "groups": groups,
        "channels": channels,
        "bumps": bump_pattern(die_width, die_height),
    }


def strap_centers(layer, low, high, net_index):
    """Centres of one net's straps, as pdngen lays them: VSS first, from the core edge."""
    width = GRID[f"{layer}_width"]
    start = MARGIN + GRID[f"{layer}_offset"] + net_index * (width + GRID[f"{layer}_spacing"])
    centers = []
    position = start
    while position < high:
        if position > low:
            centers.append(round(position, 4))
        position += GRID[f"{layer}_pitch"]
    return centers


def bump_pattern(die_width, die_height):
    """Each rail on its own 40 um lattice, VSS offset by half a pitch both ways."""
    bumps = []
    for net, offset in (("VDD", 0.0), ("VSS", BUMP_PITCH / 2)):
        y = BUMP_PITCH / 2 + offset
        while y <= die_height - BUMP_EDGE:
            x = BUMP_PITCH / 2 + offset
            while x <= die_width - BUMP_EDGE:
                bumps.append({"net": net, "x": x, "y": y})
                x += BUMP_PITCH
            y += BUMP_PITCH
    return bumps


def bump_sources(bumps, die_height):
    """Feed points on the M9 straps under each bump's pad."""
    sources = {"VDD": [], "VSS": []}
    for bump in bumps:
        net_index = 0 if bump["net"] == "VSS" else 1
        half = BUMP_PAD / 2
        for x in strap_centers("m9", bump["x"] - half, bump["x"] + half, net_index):
            for dy in (-half / 2, half / 2):
                y = min(max(bump["y"] + dy, MARGIN), die_height - MARGIN)
                sources[bump["net"]].append(["M9", round(x, 3), round(y, 3)])
    return sources


# -----------------------------------------------------------------------------
# Abstracts
# -----------------------------------------------------------------------------
def abstract_size(level, option):
    master = f"sbt_{level}"
    candidates = [option] if option else sorted(glob.glob(str(REPO / "build" / level / "**" / "*.lef"),
                                                          recursive=True))
    for path in candidates:
        if path and Path(path).exists():
            sizes = lef_sizes([path])
            if master in sizes:
                return sizes[master], path
    outline = REPO / "build" / level / "floorplan" / "outline.json"
    if option is None and outline.exists():
        die = json.loads(outline.read_text())["die"]
        return (die[2], die[3]), str(outline)
    fail(f"no LEF with {master} found for the top (give --{level}-lef)")


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def tcl_list(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_list(item) for item in value) + "}"
    if value is None or value == "":
        return "{}"
    if isinstance(value, float):
        return f"{value:.4f}".rstrip("0").rstrip(".")
    return str(value)


def write_settings(level, plan, out):
    lines = [
        "# " + "=" * 77,
        "# settings.tcl : floorplan figures, generated by floorplan.py",
        "# " + "=" * 77,
        f"set ::floorplan_level        {level}",
        f"set ::floorplan_halo         {MACRO_HALO}",
        f"set ::floorplan_hold_strip   {HOLD_STRIP}",
        f"set ::floorplan_pin_pitch    {PIN_PITCH}",
        "",
        "# Macro slots: master, then x y orientation per slot",
        "set ::floorplan_macros {",
    ]
    for master, slots in plan["macros"].items():
        lines.append(f"  {master} {tcl_list([[s['x'], s['y'], s['orient']] for s in slots])}")
    lines += ["}", "", "# Pin groups: name edge layer start end reverse csv bits", "set ::floorplan_pins {"]
    for group in plan["groups"]:
        bits = [[name, "" if low is None else low, "" if high is None else high]
                for name, low, high in group["pins"]]
        csv = str(REPO / group["csv"]) if group.get("csv") else "{}"
        lines.append(f"  {{{group['name']} {group['edge']} {group['layer']} "
                     f"{tcl_list(group['start'])} {tcl_list(group['end'])} "
                     f"{int(group.get('reverse', False))} {csv} {tcl_list(bits)}}}")
    lines += ["}", "", "# Power grid"]
    for key, value in {**GRID, **GRID_OF_LEVEL.get(level, {})}.items():
        lines.append(f"set ::floorplan_grid({key}) {value}")
    (out / "settings.tcl").write_text("\n".join(lines) + "\n")


def write_make(level, plan, out):
    die = " ".join(tcl_list(v) for v in plan["die"])
    core = " ".join(tcl_list(v) for v in plan["core"])
    grid_script = "pdn_top.tcl" if level == "top" else "pdn_partition.tcl"
    lines = [
        "# " + "=" * 77,
        f"# floorplan.mk : {level} floorplan, generated by floorplan.py",
        "# " + "=" * 77,
        f"export FLOORPLAN_DIR        = {out}",
        f"export FLOORPLAN_SETTINGS   = {out}/settings.tcl",
        "",
        "# Outline",
        f"export DIE_AREA             = {die}",
        f"export CORE_AREA            = {core}",
        "",
        "# Macros and keep-outs",
        f"export MACRO_PLACEMENT_TCL  = {HERE}/place_macros.tcl",
        f"export MACRO_PLACE_HALO     = {MACRO_HALO} {MACRO_HALO}",
        f"export MACRO_ROWS_HALO_X    = {MACRO_HALO}",
        f"export MACRO_ROWS_HALO_Y    = {MACRO_HALO}",
        "",
        "# Pins",
        f"export IO_CONSTRAINTS       = {HERE}/place_pins.tcl",
        f"export IO_PLACER_H          = {PIN_LAYER_EW}",
        f"export IO_PLACER_V          = {PIN_LAYER_NS}",
        "",
        "# Power grid",
        f"export PDN_TCL              = {HERE}/{grid_script}",
        "",
        "# Routing",
        f"export MAX_ROUTING_LAYER   ?= {TOP_LAYER[level]}",
    ]
    if level == "top":
        lines += [
            "",
            "# M8 and M9 carry no resistance in the platform, which stops the final IR report",
            f"export PRE_FINAL_REPORT_TCL ?= {HERE}/layer_rc.tcl",
        ]
    (out / "floorplan.mk").write_text("\n".join(lines) + "\n")


def write_sources(plan, out):
    sources = bump_sources(plan["bumps"], plan["die"][3])
    lines = [
        "# top_power.toml : bump feed points of the top, generated by floorplan.py --level top",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in sources[net])
        lines.append(f"sources.{net} = [{points}]")
    (out / "power_sources.toml").write_text("\n".join(lines) + "\n")
    with open(out / "bumps.csv", "w") as handle:
        handle.write("net,x_um,y_um,pad_um\n")
        for bump in plan["bumps"]:
            handle.write(f"{bump['net']},{bump['x']},{bump['y']},{BUMP_PAD}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["engine", "merge", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine-outline", help="engine outline.json, read by the merge")
    parser.add_argument("--engine-lef", help="engine abstract, read by the top")
    parser.add_argument("--merge-lef", help="merge abstract, read by the top")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    sizes = lef_sizes(cell_lefs())
    top_module = "sbt_" + args.level
    masters = netlist_masters(args.netlist, top_module)
    macro_names = {"fakeregfile_128x64", "fakeregfile_64x64", "sbt_engine", "sbt_merge"}
    summary = area_summary(masters, sizes, macro_names)
    if summary["unknown"]:
        fail(f"cells without a LEF size: {sorted(summary['unknown'])[:5]}")

    if args.level == "engine":
        plan = engine_plan(summary, sizes)
    elif args.level == "merge":
        engine_path = Path(args.engine_outline or REPO / "build" / "engine" / "floorplan" / "outline.json")
        if not engine_path.exists():
            fail(f"{engine_path} missing: run the engine's floorplan first")
        plan = merge_plan(summary, sizes, json.loads(engine_path.read_text()))
    else:
        engine_size, engine_source = abstract_size("engine", args.engine_lef)
        merge_size, merge_source = abstract_size("merge", args.merge_lef)
        plan = top_plan(engine_size, merge_size)
        plan["sources"] = {"engine": engine_source, "merge": merge_source}
        counts = summary["macros"]
        if counts.get("sbt_engine", 0) != 4 or counts.get("sbt_merge", 0) != 1:
            fail(f"top netlist partitions {counts}, expected 4 engines and 1 merge")
        write_sources(plan, out)

    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    plan["level"] = args.level
    plan["summary"] = summary
    plan["core_area"] = core_area
    if args.level in UTILIZATION:
        plan["utilization"] = (summary["cell_area"] + plan["macro_area"]) / core_area
        plan["utilization_target"] = UTILIZATION[args.level]
    write_settings(args.level, plan, out)
    write_make(args.level, plan, out)
    (out / "outline.json").write_text(json.dumps(plan, indent=1) + "\n")

    die = plan["die"]
    print(f"floorplan: {args.level} die {die[2]:.3f} x {die[3]:.3f} um, "
          f"{summary['cells']} cells ({summary['flops']} flops at scan size), "
          f"cell area {summary['cell_area']:.1f} um2"
          + (f", utilization {100 * plan['utilization']:.1f}%" if "utilization" in plan else ""))


if __name__ == "__main__":
    main()
