#!/usr/bin/env python3
# ============================================================================
# revc_paths.py : register file clock and port timing, revisions B and C
# ============================================================================
import argparse
import pathlib
import sys

LEVELS = ("engine", "merge")
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")


def fail(message):
    print(f"revc paths: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"missing report {path}")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["kind", "name", "value"]:
        fail(f"no header in {path}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"unparsed line {number} of {path}: {line}")
        kind, name, value = fields
        if value == "-":
            rows[(kind, name)] = None
            continue
        try:
            rows[(kind, name)] = float(value)
        except ValueError:
            fail(f"unparsed value on line {number} of {path}: {line}")
    return rows


def number(value):
    return "--" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build = pathlib.Path(args.build)

    data = {}
    for revision in ("revb", "revc"):
        for level in LEVELS:
            for corner in CORNERS:
                for mode in MODES:
                    path = build / revision / level / "gated" / f"{corner}_{mode}.tsv"
                    data[revision, level, corner, mode] = read_table(path)

    arrival_rows = []
    port_rows = []
    gate_rows = []
    misses = []
    for level in LEVELS:
        before = data["revb", level, "slow", "func"]
        after = data["revc", level, "slow", "func"]
        mean_before = before["flops", "mean_arrival"]
        mean_after = after["flops", "mean_arrival"]
        pins = sorted(name for kind, name in after if kind == "arrival" and "u_macro/" in name)
        if not pins:
            fail(f"no register file clock pin in the revision C report of {level}")
        for pin in pins:
            if ("arrival", pin) not in before:
                fail(f"{pin} has no revision B arrival")
            gate = pin.replace("u_macro/wclk", "u_write_gate.u_icg/CLK").replace("u_macro/rclk", "u_read_gate.u_icg/CLK")
            gate_arrival = after.get(("arrival", gate))
            arrival_rows.append([level, pin, number(before["arrival", pin] - mean_before),
                                 number(after["arrival", pin] - mean_after),
                                 number(None if gate_arrival is None else gate_arrival - mean_after)])

        ports = sorted(name for kind, name in after if kind == "setup" and "u_macro/" in name)
        for port in ports:
            row = [level, port]
            for mode in MODES:
                for corner, kind in (("slow", "setup"), ("fast", "hold")):
                    old = data["revb", level, corner, mode].get((kind, port))
                    new = data["revc", level, corner, mode].get((kind, port))
                    row += [number(old), number(new)]
                    if new is not None and new < 0:
                        misses.append(f"{level} {port} {kind} {mode} {CORNERS[corner]}: {new:.1f} ps")
            port_rows.append(row)

        gates = sorted({name.rsplit("/", 1)[0] for kind, name in after if "_gate.u_icg/" in name})
        if len(gates) != len(pins):
            fail(f"{level}: {len(gates)} gates for {len(pins)} clock pins")
        for gate in gates:
            for pin in ("ENA", "SE"):
                row = [level, f"{gate}/{pin}"]
                for mode in MODES:
                    for corner in CORNERS:
                        values = data["revc", level, corner, mode]
                        setup = values.get(("setup", f"{gate}/{pin}"))
                        hold = values.get(("hold", f"{gate}/{pin}"))
                        row.append(f"{number(setup)} / {number(hold)}")
                        for kind, value in (("setup", setup), ("hold", hold)):
                            if value is not None and value < 0:
                                misses.append(f"{level} {gate}/{pin} {kind} {mode} {CORNERS[corner]}: {value:.1f} ps")
                gate_rows.append(row)

    text = [
        ".. Generated by flow/reports/revc_paths.py (make revc-paths); do not edit.",
        "",
        "=========================================",
        "Register file clock gates: paths, run " + args.run,
        "=========================================",
        "",
        "The router's extracted timing of the routed databases of revisions B and C",
        "(one session a corner and mode, revision B's constraints). Slack is in ps.",
        "",
        "1. Clock arrival",
        "================",
        "",
        "Each register file clock pin's arrival at SS in the functional mode, less",
        "the mean arrival at the flops' clock pins of the same database, and the",
        "revision C gate's own clock pin on the same scale.",
        "",
        table(["Level", "Pin", "B", "C", "C gate"], arrival_rows),
        "",
        "2. Register file paths",
        "======================",
        "",
        "Worst setup slack at SS and hold slack at FF of each port's inputs (write:",
        "wen, waddr, wdata; read: ren, raddr) and of the paths from the read data",
        "(data), for revision B and revision C.",
        "",
        table(["Level", "Port", "func SS B", "func SS C", "func FF B", "func FF C",
               "shift SS B", "shift SS C", "shift FF B", "shift FF C"], port_rows),
        "",
        "3. Clock gate enables",
        "=====================",
        "",
        "Setup / hold slack of each revision C gate's enable (ENA) and test enable",
        "(SE), from the gate's own check of its enable against its clock pin. A",
        "dash stands where no path is timed to the pin: scan_en is held at 0 in",
        "the functional mode and at 1 in the shift mode.",
        "",
        table(["Level", "Pin", "func SS", "func FF", "shift SS", "shift FF"], gate_rows),
        "",
    ]
    if misses:
        text += ["Misses:", ""] + [f"- {miss}" for miss in misses] + [""]
    pathlib.Path(args.out).write_text("\n".join(text))
    print(f"revc paths: {len(arrival_rows)} clock pins, {len(port_rows)} ports, {len(gate_rows)} gate pins, {len(misses)} misses")
    for miss in misses:
        print(f"  miss: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
