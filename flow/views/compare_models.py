#!/usr/bin/env python3
# ============================================================================
# compare_models.py : timing arcs of two revisions' block models
# ============================================================================
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from acceptance import Failure, cell_pins, numbers, read_liberty, table, templates  # noqa: E402

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def arcs(path):
    library = read_liberty(path)
    shapes = templates(library)
    cells = library.find("cell")
    if len(cells) != 1:
        raise Failure(f"{path.name}: {len(cells)} cells, expected one")
    found = {}
    for name, pin in cell_pins(cells[0]).items():
        seen = {}
        for timing in pin.find("timing"):
            # Groups of one pin, related pin and type are told apart by their order
            arc = (name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
            seen[arc] = seen.get(arc, 0) + 1
            key = arc + (seen[arc],)
            for kind in TABLES:
                for group in timing.find(kind):
                    if group.name == "scalar":
                        found[key + (kind,)] = ([], [], numbers(group.attributes["values"]))
                    else:
                        found[key + (kind,)] = table(group, shapes)
    if not found:
        raise Failure(f"{path.name}: no timing arcs")
    return found


def flatten(values):
    return [value for row in values for value in row] if values and isinstance(values[0], list) else list(values)


def common_points(indices_before, values_before, indices_after, values_after):
    if len(indices_before) != len(indices_after):
        return []
    if len(indices_before) == 1:
        before = dict(zip(indices_before[0], values_before))
        after = dict(zip(indices_after[0], values_after))
        return [(before[point], after[point]) for point in before if point in after]
    pairs = []
    for row_before, first in enumerate(indices_before[0]):
        if first not in indices_after[0]:
            continue
        row_after = indices_after[0].index(first)
        for column_before, second in enumerate(indices_before[1]):
            if second in indices_after[1]:
                column_after = indices_after[1].index(second)
                pairs.append((values_before[row_before][column_before], values_after[row_after][column_after]))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True, help="views folder of the earlier revision")
    parser.add_argument("--after", type=Path, required=True, help="views folder of the later revision")
    parser.add_argument("--model", action="append", required=True, help="model file name under lib/")
    args = parser.parse_args()

    failed = False
    for model in args.model:
        try:
            before, after = arcs(args.before / "lib" / model), arcs(args.after / "lib" / model)
        except Failure as error:
            print(f"FAIL {model}: {error}")
            failed = True
            continue
        missing = sorted(set(before) ^ set(after))
        worst = {"port": [0.0, None], "clock tree": [0.0, None]}
        compared = 0
        regridded = 0
        for key in sorted(set(before) & set(after)):
            (_, indices_before, values_before), (_, indices_after, values_after) = before[key], after[key]
            kind = "clock tree" if key[2].endswith("clock_tree_path") else "port"
            pairs = list(zip(flatten(values_before), flatten(values_after)))
            if indices_before != indices_after:
                # Only the points that both tables hold are compared
                pairs = common_points(indices_before, values_before, indices_after, values_after)
                if not pairs:
                    missing.append(key)
                    continue
                regridded += 1
            for old, new in pairs:
                compared += 1
                if abs(new - old) > abs(worst[kind][0]):
                    worst[kind] = [new - old, key]
        line = f"{model}: {len(set(before) & set(after))} tables, {compared} values compared, " \
               f"{regridded} on other indices at their common points, {len(missing)} tables only in one or with no common point"
        for kind, (change, where) in worst.items():
            if where:
                line += f"; largest {kind} arc change {change:+.2f} ps on {where[0]}" \
                        f"{' from ' + where[1] if where[1] else ''} ({where[2]}, {where[4]})"
            else:
                line += f"; no {kind} arc changed"
        print(("PASS " if not missing else "FAIL ") + line)
        for key in missing[:5]:
            print(f"  not compared: {key[0]} from {key[1] or '-'} ({key[2]}, {key[4]})")
        failed |= bool(missing)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
