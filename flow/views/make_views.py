#!/usr/bin/env python3
# =============================================================================
# make_views.py : hand-off views of the routed tracker
# =============================================================================
"""Gather the routed layouts of every level into the hand-off folder."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
sys.path.insert(0, str(HERE.parent / "checks"))
import flat_timing  # noqa: E402

LEVELS = {"engine": "sbt_engine", "merge": "sbt_merge", "top": "sbt_top"}
PARTITIONS = ("engine", "merge")
INSTANCES = {"engine": 4, "merge": 1}
MODES = ("func", "shift", "capture")

# Corner of the hand-off, the flow's name for it, and the kit's file tag
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))

# Reference pin of each budget in sign-off's constraints
REFERENCE = re.compile(r"^set_(?:input|output)_delay\s.*-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")


class Failure(Exception):
    pass


def model_name(mode, corner):
    """The functional model keeps its released name."""
    return f"sbt_top_{corner}" if mode == "func" else f"sbt_top_{mode}_{corner}"


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def view_inputs(base, done, signoff):
    """Every file the views are made from, by role."""
    inputs = {"done": [], "level": {}}
    for level, design in LEVELS.items():
        folder = base / level
        inputs["done"].append(folder / done)
        inputs["level"][level] = {
            "gds": folder / "final.gds",
            "netlist": folder / "final.v",
            "odb": folder / "orfs" / "results" / "asap7" / design / "base" / "6_final.odb",
        }
    for part in PARTITIONS:
        views = base / part / "views"
        inputs["done"].append(base / part / "views.done")
        entry = inputs["level"][part]
        entry["lef"] = views / f"{LEVELS[part]}.lef"
        for corner, name in CORNERS:
            entry[f"lib_{corner}"] = views / f"{LEVELS[part]}_{name}.lib"
            entry[f"spef_{corner}"] = views / f"{LEVELS[part]}_{name}.spef"
    inputs["pin_order"] = {"S": REPO / "flow" / "pin_order.csv", "N": HERE / "pin_order_north.csv"}
    inputs["signoff"] = {}
    for corner, _ in CORNERS:
        inputs["signoff"][f"spef_{corner}"] = signoff / "parasitics" / f"{corner}.spef"
        for mode in MODES:
            inputs["signoff"][f"sdc_{mode}_{corner}"] = signoff / "timing" / mode / corner / "effective.sdc"
    return inputs


def require(inputs):
    missing = [path for path in inputs["done"] if not path.exists()]
    for entry in inputs["level"].values():
        missing += [path for path in entry.values() if not path.exists()]
    missing += [path for path in inputs["pin_order"].values() if not path.exists()]
    if missing:
        raise Failure("missing inputs, build them first:\n  " + "\n  ".join(map(str, missing)))
    missing = [path for path in inputs["signoff"].values() if not path.exists()]
    if missing:
        raise Failure("missing outputs of the top's sign-off, which the views are written from; "
                      "run it first:\n  " + "\n  ".join(map(str, missing)))


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def lef_size(path):
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", path.read_text(), flags=re.M)
    if not found:
        raise Failure(f"{path}: no SIZE")
    return float(found.group(1)), float(found.group(2))


def check_merged_gds(inputs):
    """The top's GDS must hold each partition's own layout, not an empty cell."""
    import klayout.db as db

    top = db.Layout()
    top.read(str(inputs["level"]["top"]["gds"]))
    lines = []
    for part in PARTITIONS:
        name = LEVELS[part]
        cell = top.cell(name)
        if cell is None:
            raise Failure(f"top GDS: no cell {name}")
        shapes = sum(cell.shapes(layer).size() for layer in top.layer_indexes())
        children = cell.child_cells()
        if not shapes or not children:
            raise Failure(f"top GDS: cell {name} is empty ({shapes} shapes, {children} child cells)")

        own = db.Layout()
        own.read(str(inputs["level"][part]["gds"]))
        own_cell = own.top_cell()
        own_shapes = sum(own_cell.shapes(layer).size() for layer in own.layer_indexes())
        if own_cell.name != name or own_shapes != shapes:
            raise Failure(f"top GDS: {name} holds {shapes} shapes, its own GDS {own_cell.name} {own_shapes}")

        width, height = lef_size(inputs["level"][part]["lef"])
        box = cell.bbox()
        size = (round(box.width() * top.dbu, 3), round(box.height() * top.dbu, 3))
        if size != (width, height):
            raise Failure(f"top GDS: {name} spans {size[0]} x {size[1]} um, its LEF {width} x {height}")

        placed = sum(1 for instance in top.cell(LEVELS["top"]).each_inst() if instance.cell_index == cell.cell_index())
        if placed != INSTANCES[part]:
            raise Failure(f"top GDS: {placed} instances of {name}, {INSTANCES[part]} expected")
        lines.append(f"{name}: {placed} placed, {shapes} shapes as in its own GDS, {size[0]} x {size[1]} um")
    return lines


# -----------------------------------------------------------------------------
# Router sessions
# -----------------------------------------------------------------------------
def run(command, log, env):
    started = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env={**os.environ, **env})
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-8:]
        raise Failure(f"{Path(log).name}: exit {result.returncode}\n  " + "\n  ".join(tail))
    return time.time() - started


def references(path):
    """Each clock's reference pin in sign-off's constraints, exactly one a clock."""
    found = {}
    for line in path.read_text().splitlines():
        match = REFERENCE.match(line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2))
    if not found:
        raise Failure(f"{path}: no budget with a reference pin")
    several = {clock: pins for clock, pins in found.items() if len(pins) != 1}
    if several:
        raise Failure(f"{path}: clocks with several reference pins: {several}")
    return {clock: pins.pop() for clock, pins in found.items()}


def without_driving_cells(source, target):
    lines = source.read_text().splitlines(keepends=True)
    target.write_text("".join(line for line in lines if not line.startswith("set_driving_cell")))
    return target


def timing_sessions(args, inputs, out, scratch):
    """Hand-off SDC, reference arrivals and timing models of the top, one mode and corner a session."""
    database = inputs["level"]["top"]["odb"]
    clocks = {}
    seconds = 0.0
    for corner, _ in CORNERS:
        libraries = flat_timing.liberty(args.platform, corner, scratch / "liberty")
        libraries += [inputs["level"][part][f"lib_{corner}"] for part in PARTITIONS]
        spef = out / "spef" / f"sbt_top_{corner}.spef"
        shutil.copyfile(inputs["signoff"][f"spef_{corner}"], spef)
        common = {"VIEWS_CORNER": corner, "VIEWS_LIBS": " ".join(map(str, libraries)),
                  "VIEWS_ODB": str(database), "VIEWS_SPEF": str(spef), "VIEWS_TIMER": str(args.timer)}
        for mode in MODES:
            signoff_sdc = inputs["signoff"][f"sdc_{mode}_{corner}"]
            pins = references(signoff_sdc)
            table = scratch / f"clocks_{mode}_{corner}.tsv"
            seconds += run(args.router + [str(HERE / "top_clocks.tcl")], scratch / f"clocks_{mode}_{corner}.log", {
                **common, "VIEWS_SIGNOFF_SDC": str(signoff_sdc), "VIEWS_SDC": str(scratch / f"{mode}_{corner}.sdc"),
                "VIEWS_CLOCKS": str(table), "VIEWS_REFERENCES": " ".join(f"{clock} {{{pin}}}" for clock, pin in pins.items())})
            clocks[(mode, corner)] = read_clocks(table, pins)
        for mode in MODES:
            plain = without_driving_cells(scratch / f"{mode}_{corner}.sdc", scratch / f"model_{mode}_{corner}.sdc")
            name = model_name(mode, corner)
            model = {**common, "VIEWS_SDC": str(plain), "VIEWS_LIB": str(out / "lib" / f"{name}.lib"),
                     "VIEWS_LIBRARY": name}
            if (mode, corner) == ("func", "SS"):
                model["VIEWS_LEF"] = str(out / "lef" / "sbt_top.lef")
            seconds += run(args.router + [str(HERE / "top_model.tcl")], scratch / f"model_{mode}_{corner}.log", model)
    return clocks, seconds


def read_clocks(path, pins):
    table = {}
    for line in path.read_text().splitlines():
        clock, pin, early, late = line.split("\t")
        table[clock] = {"pin": pin, "early": float(early), "late": float(late)}
    if set(table) != set(pins):
        raise Failure(f"{path}: arrivals of {sorted(table)}, reference pins of {sorted(pins)}")
    return table


# -----------------------------------------------------------------------------
# Self-contained SDC
# -----------------------------------------------------------------------------
def write_sdcs(inputs, scratch, out):
    """Sign-off's constraints of each mode and corner, in ps, with a banner."""
    written = []
    for mode in MODES:
        for corner, _ in CORNERS:
            source = inputs["signoff"][f"sdc_{mode}_{corner}"]
            target = out / "sdc" / f"sbt_top_{mode}_{corner}.sdc"
            banner = ["# " + "=" * 76,
                      f"# {target.name} : tracker top, {mode} mode at {corner}",
                      "# " + "=" * 76,
                      f"# Constraints as sign-off read them ({shown(source)}), in ps and fF"]
            body = [line for line in (scratch / f"{mode}_{corner}.sdc").read_text().splitlines()
                    if not line.startswith("# generated-by") and not line.startswith("# libraries")]
            if not any(line.startswith("create_clock") for line in body):
                raise Failure(f"{target.name}: no clock")
            target.write_text("\n".join(banner + body) + "\n")
            written.append((target, source))
    return written


# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------
def write_pin_order(sources, target):
    """South and north rows in one file, each edge indexed from its west end."""
    rows = []
    for edge, source in sources.items():
        found = 0
        for line in source.read_text().splitlines():
            if not line or line.startswith("#") or line.startswith("pin,"):
                continue
            pin, side, index = line.split(",")
            if side != edge:
                raise Failure(f"{shown(source)}: {pin} on edge {side}, only {edge} expected")
            rows.append(f"{pin},{side},{int(index)}")
            found += 1
        if not found:
            raise Failure(f"{shown(source)}: no rows")
    lines = ["# pin_order.csv : south and north pins of sbt_top, each edge from west to east",
             "pin,edge,index"]
    target.write_text("\n".join(lines + rows) + "\n")
    return len(rows)


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    path = Path(path).resolve()
    for root in (REPO, REPO / "build"):
        try:
            return str(path.relative_to(root.resolve()))
        except ValueError:
            pass
    return str(path)


def copy(source, target, entries, note=""):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    entries.append((target, f"copy of {shown(source)}{note}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="build folder of the levels")
    parser.add_argument("--done", required=True, help="marker of each level's last stage")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--scratch", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off folder of the top")
    parser.add_argument("--timer", type=Path, required=True, help="timer setting sourced by every router session")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--router", required=True)
    args = parser.parse_args()
    args.router = args.router.split()

    try:
        inputs = view_inputs(args.base, args.done, args.signoff)
        require(inputs)
        for line in check_merged_gds(inputs):
            print(f"views: {line}")

        for folder in (args.out, args.scratch):
            if folder.exists():
                shutil.rmtree(folder)
        for sub in ("gds", "lef", "lib", "netlist", "spef", "sdc"):
            (args.out / sub).mkdir(parents=True)
        args.scratch.mkdir(parents=True)

        entries = []
        clocks, seconds = timing_sessions(args, inputs, args.out, args.scratch)
        print(f"views: top models of every mode, parasitics and clocks at SS, TT, FF in {seconds:.0f} s")
        for corner, name in CORNERS:
            for mode in MODES:
                entries.append((args.out / "lib" / f"{model_name(mode, corner)}.lib",
                                f"written by the router, {name} corner, from {shown(inputs['level']['top']['odb'])}, "
                                f"sign-off's {corner} parasitics and {mode} constraints without driving cells"))
            entries.append((args.out / "spef" / f"sbt_top_{corner}.spef",
                            f"copy of {shown(inputs['signoff'][f'spef_{corner}'])}, sign-off's extraction"))
        entries.append((args.out / "lef" / "sbt_top.lef",
                        f"written by the router from {shown(inputs['level']['top']['odb'])}"))

        copy(inputs["level"]["top"]["gds"], args.out / "gds" / "sbt_top.gds", entries, ", partitions merged")
        for level, design in LEVELS.items():
            copy(inputs["level"][level]["netlist"], args.out / "netlist" / f"{design}.v", entries)
        for part in PARTITIONS:
            design = LEVELS[part]
            copy(inputs["level"][part]["lef"], args.out / "lef" / f"{design}.lef", entries)
            for corner, _ in CORNERS:
                copy(inputs["level"][part][f"lib_{corner}"], args.out / "lib" / f"{design}_{corner}.lib", entries)
                copy(inputs["level"][part][f"spef_{corner}"], args.out / "spef" / f"{design}_{corner}.spef", entries)
        for target, source in write_sdcs(inputs, args.scratch, args.out):
            entries.append((target, f"{shown(source)} converted to ps"))
        count = write_pin_order(inputs["pin_order"], args.out / "pin_order.csv")
        entries.append((args.out / "pin_order.csv", f"{count} pins, south from {shown(inputs['pin_order']['S'])}, "
                                                    f"north from {shown(inputs['pin_order']['N'])}"))

        table = args.out / "clocks.csv"
        rows = ["mode,corner,clock,reference_pin,reference_early_ps,reference_late_ps"]
        for (mode, corner), found in clocks.items():
            for clock, entry in found.items():
                rows.append(f"{mode},{corner},{clock},{entry['pin']},{entry['early']:.2f},{entry['late']:.2f}")
        table.write_text("\n".join(rows) + "\n")
        entries.append((table, "sign-off's reference pins and their early and late clock arrivals, "
                               "timed on sign-off's parasitics"))

        manifest = args.out / "MANIFEST"
        width = max(len(str(path.relative_to(args.out))) for path, _ in entries)
        lines = ["# Hand-off views of the tracker top: file, SHA-256, source",
                 f"# Timing rests on the top's sign-off in {shown(args.signoff)}: its parasitics, "
                 "its constraints as read and its reference pins", ""]
        for path, source in sorted(entries):
            lines.append(f"{str(path.relative_to(args.out)):<{width}}  {sha256(path)}  {source}")
        manifest.write_text("\n".join(lines) + "\n")
        print(f"views: {len(entries)} files in {args.out}, listed in MANIFEST")
    except Failure as failure:
        print(f"views: FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
