#!/usr/bin/env python3
# =============================================================================
# flat_timing.py : whole tracker timed flat, against each level alone
# =============================================================================
"""Time the tracker flat at SS and FF in every mode, and each level alone."""

import argparse
import concurrent.futures
import gzip
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent

LEVELS = {"top": "sbt_top", "engine": "sbt_engine", "merge": "sbt_merge"}
PARTITIONS = ("engine", "merge")
MODES = ("func", "shift", "capture")

# Capture differs from func only in test_mode, which no partition reads, so
# a partition is timed alone in func for it
PARTITION_MODES = {"capture": "func"}
CORNERS = {"SS": "slow", "FF": "fast"}
CLOCK_PORTS = ("core_clk", "hclk")
TYPICAL_ONLY = ("fakeregfile_128x64", "fakeregfile_64x64")

# Releases of the kit's libraries that the flow reads
LIBRARY_RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}

# Flow stages by preference, with the parasitics each one gives
STAGES = (("6_final", "extracted", True), ("5_route", "extracted", True),
          ("5_1_grt", "global_route", True), ("4_cts", "placement", True),
          ("3_place", "placement", False))


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def liberty(platform, corner, out):
    """Cell libraries of one corner, with the clock gates' arcs made plain.

    The kit's ICG cells condition the clock arc on the enable, so the timer
    drops it where the enable is held and leaves the gated registers untimed.
    Copies without the condition are read, as sign-off reads them.
    """
    folder = platform / "lib" / "NLDM"
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, release in LIBRARY_RELEASES.items():
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}.lib*"))
            if len(found) != 1:
                raise Failure(f"liberty: {len(found)} files for {group} {vt} {corner}")
            files.append(found[0])
    copies = []
    out.mkdir(parents=True, exist_ok=True)
    for path in files:
        if "_SEQ_" not in path.name:
            copies.append(path)
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as source:
            text = source.read()
        plain, count = re.subn(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$', "", text, flags=re.M)
        if not count:
            raise Failure(f"liberty: no clock gate condition in {path.name}")
        copy = out / path.name.replace(".gz", "")
        copy.write_text(plain)
        copies.append(copy)
    for macro in TYPICAL_ONLY:
        path = folder / f"{macro}.lib"
        if not path.exists():
            raise Failure(f"liberty: missing {path}")
        copies.append(path)
    return copies


def signoff_outputs(build, level, unfinished=False):
    """Netlist and parasitics of a level's sign-off run, once the run has ended.

    An unfinished run is taken where asked, once its parasitics are written.
    """
    folder = build / "signoff" / level
    report = folder / "report.json"
    files = {"netlist": folder / "layout" / "final.v"}
    for corner in CORNERS:
        files[corner] = folder / "parasitics" / f"{corner}.spef"
    if (report.exists() or unfinished) and all(path.exists() for path in files.values()):
        return files
    return None


def flow_database(build, level, stage=None):
    results = build / level / "orfs" / "results" / "asap7" / LEVELS[level] / "base"
    for name, parasitics, tree in STAGES:
        if stage and name != stage:
            continue
        path = results / f"{name}.odb"
        if path.exists():
            return path, name, parasitics, tree
    wanted = stage or "any stage"
    raise Failure(f"{level}: no database for {wanted} under {results}")


def run(command, log, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                env={**os.environ, **(env or {})})
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-6:]
        raise Failure(f"{Path(log).name}: exit {result.returncode}\n  " + "\n  ".join(tail))


def export(args, level, database, parasitics, libraries, out):
    netlist = out / f"{level}.v"
    spef = out / f"{level}.spef"
    run(args.router + [str(HERE / "flat_export.tcl")], out / f"{level}_export.log", {
        "FLAT_LIBS": " ".join(map(str, libraries)),
        "FLAT_DB": str(database),
        "FLAT_PLATFORM": str(args.platform),
        "FLAT_NETLIST": str(netlist),
        "FLAT_SPEF": str(spef),
        "FLAT_PARASITICS": parasitics,
    })
    for path in (netlist, spef):
        if not path.exists() or path.stat().st_size == 0:
            raise Failure(f"{level}: export wrote no {path.name}")
    return netlist, spef


def without_nets(spef, names, out):
    """A copy of a SPEF without the named nets."""
    text = spef.read_text()
    index = dict(re.findall(r"^\*(\d+) (\S+)$", text, flags=re.M))
    kept, skipping, dropped = [], False, set()
    for line in text.split("\n"):
        if line.startswith("*D_NET"):
            reference = line.split()[1]
            name = index.get(reference.lstrip("*"), reference)
            skipping = name in names
            if skipping:
                dropped.add(name)
        if not skipping:
            kept.append(line)
        if line.startswith("*END"):
            skipping = False
    out.write_text("\n".join(kept))
    return dropped


def collect(args, libraries, out):
    """Netlist and parasitics of every level, from sign-off or the flow."""
    levels = {}
    for level in LEVELS:
        unfinished = level in args.unfinished
        outputs = None if args.stage.get(level) else signoff_outputs(args.build, level, unfinished)
        if unfinished and not outputs:
            raise Failure(f"{level}: no sign-off netlist and parasitics under {args.build / 'signoff' / level}")
        if outputs:
            source = "unfinished" if unfinished else "sign-off"
            levels[level] = {"source": source, "parasitics": "extracted", "tree": True,
                             "netlist": outputs["netlist"],
                             "spef": {corner: outputs[corner] for corner in CORNERS}}
            continue
        if not args.allow_estimates:
            raise Failure(f"{level}: no sign-off outputs under {args.build / 'signoff' / level}")
        database, stage, parasitics, tree = flow_database(args.build, level, args.stage.get(level))
        netlist, spef = export(args, level, database, parasitics, libraries["SS"], out)
        levels[level] = {"source": stage, "parasitics": parasitics, "tree": tree,
                         "netlist": netlist, "spef": {corner: spef for corner in CORNERS}}

    # Partition instances of the top, found by their modules
    top_text = Path(levels["top"]["netlist"]).read_text()
    instances = {}
    for part in PARTITIONS:
        found = re.findall(rf"^\s*{LEVELS[part]}\s+(\S+)\s*\(", top_text, flags=re.M)
        if not found:
            raise Failure(f"top: no instance of {LEVELS[part]} in {levels['top']['netlist']}")
        instances[part] = sorted(found)
    for level in PARTITIONS:
        if not levels[level]["tree"] and levels["top"]["tree"]:
            raise Failure(f"{level}: has no clock tree under a top that has one")

    if not levels["top"]["tree"]:
        for corner in CORNERS:
            source = levels["top"]["spef"][corner]
            ideal = out / f"top_{corner}_ideal_clocks.spef"
            dropped = without_nets(Path(source), CLOCK_PORTS, ideal)
            if not dropped:
                raise Failure(f"top: no clock net in {source}")
            levels["top"]["spef"][corner] = ideal
    return levels, instances


def views(build, part, levels, corner):
    """The partition's timing view that matches the data timed flat."""
    folder = "views" if levels[part]["parasitics"] == "extracted" else "abstract"
    path = build / part / folder / f"{LEVELS[part]}_{CORNERS[corner]}.lib"
    if not path.exists():
        raise Failure(f"{part}: missing timing view {path}")
    return path


# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------
def level_mode(level, mode):
    return mode if level == "top" else PARTITION_MODES.get(mode, mode)


def sessions(args, levels, instances, libraries, out):
    jobs = []
    top_ideal = " ".join(CLOCK_PORTS) if not levels["top"]["tree"] else ""
    for mode in MODES:
        for corner in CORNERS:
            pairs, propagate = [], []
            for part in PARTITIONS:
                for instance in instances[part]:
                    pairs += [instance, str(levels[part]["spef"][corner])]
                    if not levels["top"]["tree"] and levels[part]["tree"]:
                        propagate += [f"{instance}/core_clk", "core_clk"]
            jobs.append(("flat", mode, corner, {
                "FLAT_LIBS": " ".join(map(str, libraries[corner])),
                "FLAT_NETLISTS": " ".join(str(levels[level]["netlist"]) for level in LEVELS),
                "FLAT_TOP": LEVELS["top"],
                "FLAT_SPEF": str(levels["top"]["spef"][corner]),
                "FLAT_INSTANCES": " ".join(pairs),
                "FLAT_SDC": str(args.constraints / f"top_{mode}.sdc"),
                "FLAT_TREE": "1" if levels["top"]["tree"] else "0",
                "FLAT_IDEAL_PORTS": top_ideal,
                "FLAT_PROPAGATE": " ".join(propagate),
                "FLAT_TYPICAL_ONLY": " ".join(TYPICAL_ONLY),
                "FLAT_CLOCK_REPORT": "0",
            }))
            for level in LEVELS:
                extra = [views(args.build, part, levels, corner) for part in PARTITIONS] if level == "top" else []
                jobs.append((level, mode, corner, {
                    "FLAT_LIBS": " ".join(map(str, libraries[corner] + extra)),
                    "FLAT_NETLISTS": str(levels[level]["netlist"]),
                    "FLAT_TOP": LEVELS[level],
                    "FLAT_SPEF": str(levels[level]["spef"][corner]),
                    "FLAT_INSTANCES": "",
                    "FLAT_SDC": str(args.constraints / f"{level}_{level_mode(level, mode)}.sdc"),
                    "FLAT_TREE": "1" if levels[level]["tree"] else "0",
                    "FLAT_IDEAL_PORTS": top_ideal if level == "top" else "",
                    "FLAT_PROPAGATE": "",
                    "FLAT_TYPICAL_ONLY": " ".join(TYPICAL_ONLY),
                    "FLAT_CLOCK_REPORT": "1" if mode == "func" else "0",
                }))
    for name, mode, corner, env in jobs:
        for path in env["FLAT_NETLISTS"].split() + [env["FLAT_SPEF"], env["FLAT_SDC"]]:
            if not Path(path).exists():
                raise Failure(f"{name} {mode} {corner}: missing {path}")

    def one(job):
        name, mode, corner, env = job
        prefix = out / f"{name}_{mode}_{corner}"
        start = time.time()
        run(args.router + [str(HERE / "flat_timing.tcl")], f"{prefix}.log", {**env, "FLAT_OUT": str(prefix)})
        return name, mode, corner, prefix, time.time() - start

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, mode, corner, prefix, seconds in pool.map(one, jobs):
            results[(name, mode, corner)] = read_session(prefix, seconds)
    return results


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
def figure(line):
    words = line.split()
    try:
        return float(words[-1])
    except (IndexError, ValueError):
        raise Failure(f"unparsed figure: {line.strip()}")


def read_session(prefix, seconds):
    figures = {}
    for line in Path(f"{prefix}.figures").read_text().splitlines():
        if line.strip():
            figures[line.split()[0]] = figure(line)
    missing = {"setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated"} - set(figures)
    if missing:
        raise Failure(f"{prefix.name}: no {', '.join(sorted(missing))} in the figures")
    ends = {side: read_ends(Path(f"{prefix}.{side}_ends")) for side in ("setup", "hold")}
    crossing = {side: read_summary(Path(f"{prefix}.{side}_crossing"))
                for side in ("setup", "hold") if Path(f"{prefix}.{side}_crossing").exists()}
    return {"figures": figures, "ends": ends, "crossing": crossing, "seconds": seconds}


END_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def read_ends(path):
    ends = {}
    for line in path.read_text().splitlines():
        match = END_LINE.match(line)
        if match:
            name, slack = match.group(1), float(match.group(4))
            ends[name] = min(slack, ends.get(name, slack))
    if not ends:
        raise Failure(f"{path.name}: no endpoint read")
    return ends


SUMMARY_LINE = re.compile(r"^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[\d.]+)\s*$")


def read_summary(path):
    paths = []
    for line in path.read_text().splitlines():
        match = SUMMARY_LINE.match(line)
        if match:
            paths.append((match.group(1), match.group(2), float(match.group(3))))
    return paths


def scope(pin, names):
    head = pin.split("/", 1)[0]
    return head if "/" in pin and head in names else "top"


def level_of(name, instances):
    for part, names in instances.items():
        if name in names:
            return part
    return "top"


def by_level(ends, instances, every):
    """Worst slack and total negative slack of each level's endpoints."""
    figures = {}
    for pin, slack in ends.items():
        level = level_of(scope(pin, every), instances)
        worst, total = figures.get(level, (slack, 0.0))
        figures[level] = (min(worst, slack), total + min(slack, 0.0))
    return figures


def report(results, levels, instances, out, unannotated_limit, shown):
    lines, problems = [], []
    every = set(sum(instances.values(), []))
    lines.append("Sources")
    for level, data in levels.items():
        lines.append(f"  {level:<7} {data['source']:<9} parasitics {data['parasitics']:<13} "
                     f"clock tree {'built' if data['tree'] else 'not built'}")
    lines.append("")
    header = (f"{'mode':<8} {'corner':<6} {'level':<7} {'setup alone':>12} {'setup flat':>11} "
              f"{'TNS alone':>10} {'TNS flat':>10} {'hold alone':>11} {'hold flat':>10} "
              f"{'TNS alone':>10} {'TNS flat':>10}")
    lines.append("Worst slack in ps, each level alone and its endpoints in the flat run")
    lines.append(header)
    lines.append("-" * len(header))
    for mode in MODES:
        for corner in CORNERS:
            flat = results[("flat", mode, corner)]
            setup = by_level(flat["ends"]["setup"], instances, every)
            hold = by_level(flat["ends"]["hold"], instances, every)
            for level in LEVELS:
                alone = results[(level, mode, corner)]["figures"]
                if level not in setup or level not in hold:
                    problems.append(f"{mode} {corner}: no endpoint of {level} in the flat run")
                flat_setup = setup.get(level, (float("nan"), 0.0))
                flat_hold = hold.get(level, (float("nan"), 0.0))
                lines.append(f"{mode:<8} {corner:<6} {level:<7} {alone['setup_wns']:>12.1f} {flat_setup[0]:>11.1f} "
                             f"{alone['setup_tns']:>10.1f} {flat_setup[1]:>10.1f} {alone['hold_wns']:>11.1f} "
                             f"{flat_hold[0]:>10.1f} {alone['hold_tns']:>10.1f} {flat_hold[1]:>10.1f}")
            figures = flat["figures"]
            lines.append(f"{mode:<8} {corner:<6} {'flat':<7} {'':>12} {figures['setup_wns']:>11.1f} "
                         f"{'':>10} {figures['setup_tns']:>10.1f} {'':>11} {figures['hold_wns']:>10.1f} "
                         f"{'':>10} {figures['hold_tns']:>10.1f}")
            for side in ("setup", "hold"):
                if figures[f"{side}_wns"] < 0:
                    problems.append(f"{side} {mode} {corner}: flat WNS {figures[side + '_wns']:.1f} ps")
            for name in ("flat", *LEVELS):
                count = results[(name, mode, corner)]["figures"]["unannotated"]
                if count > unannotated_limit:
                    problems.append(f"{name} {mode} {corner}: {count:.0f} loaded nets without parasitics")
    lines.append("")
    lines.append("Worst flat paths that cross a partition edge, slack in ps")
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                paths = results[("flat", mode, corner)]["crossing"].get(side, [])
                lines.append(f"  {mode} {corner} {side}")
                if not paths:
                    problems.append(f"{side} {mode} {corner}: no crossing path reported")
                for start, end, slack in paths[:shown]:
                    lines.append(f"    {slack:>9.1f}  {scope(start, every):<9} -> {scope(end, every):<9} "
                                 f"{start} -> {end}")
    lines.append("")
    lines.append("Run times in s: " + ", ".join(
        f"{name} {mode} {corner} {result['seconds']:.0f}" for (name, mode, corner), result in results.items()))
    text = "\n".join(lines)
    (out / "flat_timing.rpt").write_text(text + "\n")
    summary = {f"{name}_{mode}_{corner}": result["figures"] for (name, mode, corner), result in results.items()}
    (out / "flat_timing.json").write_text(json.dumps(
        {"sources": {level: {key: str(value) for key, value in data.items()} for level, data in levels.items()},
         "figures": summary, "problems": problems}, indent=1))
    return text, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--build", type=Path, default=REPO / "build")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, default=REPO / "constraints",
                        help="folder of the LEVEL_MODE.sdc files")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--paths", type=int, default=8, help="crossing paths listed per mode, corner and side")
    parser.add_argument("--unannotated", type=int, default=10, help="loaded nets without parasitics allowed")
    parser.add_argument("--allow-estimates", action="store_true",
                        help="take a level without sign-off outputs from its latest flow database")
    parser.add_argument("--stage", action="append", default=[], metavar="LEVEL=STAGE",
                        help="take a level from this flow stage, such as top=3_place")
    parser.add_argument("--unfinished", action="append", default=[], metavar="LEVEL",
                        help="take a level's sign-off netlist and parasitics before its run has ended, as an estimate")
    args = parser.parse_args()
    args.router = shlex.split(args.router)
    args.build = args.build.resolve()
    args.constraints = args.constraints.resolve()
    args.stage = dict(item.split("=", 1) for item in args.stage)
    if args.stage:
        args.allow_estimates = True
    args.out.mkdir(parents=True, exist_ok=True)

    start = time.time()
    try:
        libraries = {corner: liberty(args.platform, corner, args.out / "liberty") for corner in CORNERS}
        levels, instances = collect(args, libraries, args.out)
        results = sessions(args, levels, instances, libraries, args.out)
        text, problems = report(results, levels, instances, args.out, args.unannotated, args.paths)
    except Failure as error:
        print(f"flat_timing: FAIL, {error}")
        sys.exit(1)
    print(text)
    print(f"flat_timing: {time.time() - start:.0f} s, report in {args.out / 'flat_timing.rpt'}")
    estimated = [level for level, data in levels.items() if data["source"] != "sign-off"]
    for problem in problems:
        print(f"flat_timing: {problem}")
    if problems:
        print("flat_timing: FAIL")
        sys.exit(1)
    if estimated:
        print(f"flat_timing: PASS on estimates only ({', '.join(estimated)} not from sign-off)")
        return
    print("flat_timing: PASS")


if __name__ == "__main__":
    main()
