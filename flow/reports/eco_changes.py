#!/usr/bin/env python3
# =============================================================================
# eco_changes.py : instances that an ECO revision changed, per level
# =============================================================================
"""Compare each level's DEF before and after an ECO, list and judge the changes."""

import argparse
import csv
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
sys.path.insert(0, str(REPO / "flow" / "checks"))
from check_layout import read_lef  # noqa: E402
import floorplan as plan  # noqa: E402
import targets  # noqa: E402

FIELDS = ("change", "instance", "master_a", "master_b", "x_a", "y_a", "orient_a", "x_b", "y_b", "orient_b")


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def read_layout(path):
    """Units, die, rows, components and pin statements of a DEF."""
    if not Path(path).exists():
        raise Failure(f"missing {path}")
    layout = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}}
    section, statement = None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = " ".join(words)
                elif words[0] == "ROW":
                    layout["rows"].append(" ".join(words))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                component(layout, statement, path)
            else:
                layout["pins"][statement[1]] = " ".join(statement)
            statement = []
    if layout["units"] is None or layout["die"] is None or not layout["components"]:
        raise Failure(f"{path}: no units, die or components")
    return layout


def component(layout, words, path):
    name, master = words[1], words[2]
    entry = {"master": master, "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            entry.update(x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
    if name in layout["components"]:
        raise Failure(f"{path}: instance {name} twice")
    layout["components"][name] = entry


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def compare(before, after, masters):
    """Rows of changed instances, and counts by kind of cell."""
    if before["units"] != after["units"]:
        raise Failure(f"DEF units differ: {before['units']} and {after['units']}")
    start, final = before["components"], after["components"]
    rows, counts = [], {}

    def count(kind, change):
        counts[(kind, change)] = counts.get((kind, change), 0) + 1

    def row(change, name):
        a, b = start.get(name), final.get(name)
        rows.append({
            "change": change, "instance": name,
            "master_a": a["master"] if a else "", "master_b": b["master"] if b else "",
            "x_a": a["x"] if a else "", "y_a": a["y"] if a else "", "orient_a": a["orient"] if a else "",
            "x_b": b["x"] if b else "", "y_b": b["y"] if b else "", "orient_b": b["orient"] if b else "",
        })

    for name, a in start.items():
        kind = targets.cell_kind(a["master"], masters)
        count(kind, "a")
        b = final.get(name)
        if b is None:
            count(kind, "removed")
            if kind != "fill":
                row("removed", name)
            continue
        changes = []
        if b["master"] != a["master"]:
            count(kind, "resized")
            changes.append("resized")
        if targets.placement(b) != targets.placement(a):
            count(kind, "moved")
            changes.append("moved")
        if changes and kind != "fill":
            row(" ".join(changes), name)
    for name, b in final.items():
        kind = targets.cell_kind(b["master"], masters)
        count(kind, "b")
        if name not in start:
            count(kind, "added")
            if kind != "fill":
                row("added", name)
    return rows, counts


def outline_changes(before, after):
    """Die, rows and pins that differ between the two layouts."""
    problems = []
    if before["die"] != after["die"]:
        problems.append(f"die {before['die']} became {after['die']}")
    if before["rows"] != after["rows"]:
        problems.append(f"rows differ ({len(before['rows'])} and {len(after['rows'])})")
    pins_a, pins_b = before["pins"], after["pins"]
    changed = sorted(name for name in set(pins_a) | set(pins_b) if pins_a.get(name) != pins_b.get(name))
    if changed:
        problems.append(f"{len(changed)} pins changed, first {', '.join(changed[:5])}")
    return problems


# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------
def level_figures(level, before_path, after_path, masters, out, names=("A", "B"), removable=False):
    before, after = read_layout(before_path), read_layout(after_path)
    rows, counts = compare(before, after, masters)

    def number(kind, change):
        return counts.get((kind, change), 0)

    kinds = ("cell", "tap", "block", "fill")
    figures = {
        "level": level,
        "all_a": sum(number(kind, "a") for kind in kinds),
        "all_b": sum(number(kind, "b") for kind in kinds),
        "cells_a": number("cell", "a"),
        "cells_b": number("cell", "b"),
    }
    for change in ("added", "removed", "resized", "moved"):
        figures[change] = number("cell", change)
        figures[f"fill_{change}"] = number("fill", change)
    figures["moved_share"] = figures["moved"] / figures["cells_a"] if figures["cells_a"] else None
    for name, layout in (("hold_a", before), ("hold_b", after)):
        found = targets.hold_share(layout["components"], masters)
        if isinstance(found, str):
            raise Failure(f"{level}: {found}")
        figures[name] = found[0]
        figures[f"{name}_count"] = found[2]

    problems = outline_changes(before, after)
    if figures["moved_share"] is None:
        problems.append(f"no standard cells in revision {names[0]}")
    elif figures["moved_share"] > targets.MOVED_SHARE_MAX:
        problems.append(f"{100 * figures['moved_share']:.2f}% of the cells moved, over "
                        f"{100 * targets.MOVED_SHARE_MAX:.0f}%")
    if figures["hold_b"] >= targets.HOLD_SHARE_MAX:
        problems.append(f"hold buffers take {100 * figures['hold_b']:.2f}% of the cell area, not under "
                        f"{100 * targets.HOLD_SHARE_MAX:.0f}%")
    for kind in ("tap", "block") if removable else ("cell", "tap", "block"):
        if number(kind, "removed"):
            problems.append(f"{kind} instances removed: {number(kind, 'removed')}")
    for kind in ("tap", "block"):
        for change in ("resized", "moved", "added"):
            if number(kind, change):
                problems.append(f"{kind} instances {change}: {number(kind, change)}")
    figures["problems"] = problems

    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as stream:
        stream.write(f"# Generated by flow/reports/eco_changes.py from revision {names[0]}'s and revision {names[1]}'s final "
                     f"DEF of the {level} level. Do not edit.\n")
        stream.write(f"# Fill cells are left out: {figures['fill_removed']} removed and "
                     f"{figures['fill_added']} added. Coordinates in DEF units of {before['units']} per um.\n")
        writer = csv.DictWriter(stream, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        order = {"removed": 0, "resized": 1, "resized moved": 2, "moved": 3, "added": 4}
        writer.writerows(sorted(rows, key=lambda row: (order.get(row["change"], 5), row["instance"])))
    return figures


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
def summary(results, names=("A", "B")):
    lines = [f"Instances of revision {names[0]} (a) and revision {names[1]} (b). Cells are standard cells without fill, taps",
             f"and blocks. The moved share is of revision {names[0]}'s cells, the count that the 3% applies to.",
             ""]
    header = (f"{'level':<7} {'all a':>7} {'all b':>7} {'cells a':>8} {'cells b':>8} {'added':>6} {'removed':>8} "
              f"{'resized':>8} {'moved':>6} {'moved %':>8} {'hold % a':>9} {'hold % b':>9} "
              f"{'fill removed':>13} {'fill added':>11}")
    lines += [header, "-" * len(header)]
    for figures in results:
        if "error" in figures:
            lines.append(f"{figures['level']:<7} {figures['error']}")
            continue
        lines.append(
            f"{figures['level']:<7} {figures['all_a']:>7} {figures['all_b']:>7} {figures['cells_a']:>8} "
            f"{figures['cells_b']:>8} {figures['added']:>6} {figures['removed']:>8} {figures['resized']:>8} "
            f"{figures['moved']:>6} {100 * figures['moved_share']:>8.2f} {100 * figures['hold_a']:>9.2f} "
            f"{100 * figures['hold_b']:>9.2f} {figures['fill_removed']:>13} {figures['fill_added']:>11}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", default=[], required=True,
                        metavar="LEVEL=BEFORE,AFTER", help="DEF of a level before and after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="partition views, for the top")
    parser.add_argument("--out", type=Path, required=True, help="folder of the change lists")
    parser.add_argument("--revisions", default="A,B", help="names of the two revisions")
    parser.add_argument("--removable", action="store_true",
                        help="a functional change, which may remove standard cells")
    args = parser.parse_args()
    names = tuple(args.revisions.split(","))
    if len(names) != 2:
        sys.exit(f"eco_changes: --revisions takes two names, not {args.revisions}")
    prefix = f"rev{names[1].lower()}_changes"

    masters = read_lef(sorted(str(path) for path in (plan.PLATFORM / "lef").glob("*.lef")) + args.lef)
    results, failed = [], False
    for item in args.level:
        level, _, paths = item.partition("=")
        before, _, after = paths.partition(",")
        if not before or not after:
            sys.exit(f"eco_changes: --level takes LEVEL=BEFORE,AFTER, not {item}")
        try:
            figures = level_figures(level, before, after, masters, args.out / f"{prefix}_{level}.csv",
                                    names, args.removable)
        except Failure as error:
            results.append({"level": level, "error": f"FAIL, {error}"})
            failed = True
            continue
        results.append(figures)
        failed |= bool(figures["problems"])
    print(summary(results, names))
    print()
    for figures in results:
        for problem in figures.get("problems", []):
            print(f"eco_changes: FAIL  {figures['level']:<7} {problem}")
    if failed:
        print("eco_changes: FAIL")
        sys.exit(1)
    print("eco_changes: PASS")


if __name__ == "__main__":
    main()
