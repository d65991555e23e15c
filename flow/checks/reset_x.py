#!/usr/bin/env python3
# =============================================================================
# reset_x.py : file lists and verdicts of the reset simulation
# =============================================================================
"""File list of the design for the four-state reset run, and its verdict."""

import argparse
import json
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent.parent


# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------
def files(args):
    design = json.loads(Path(args.design).read_text())["files"]
    listed = [REPO / name for name in design]
    for model in args.model:
        path = (REPO / model).resolve()
        if path not in listed:
            listed.append(path)

    # A case replaces design files of the same name
    if args.replace:
        replacements = sorted(Path(args.replace).glob("*.sv")) + sorted(Path(args.replace).glob("*.v"))
        if not replacements:
            raise SystemExit(f"files: no source files in {args.replace}")
        for replacement in replacements:
            matches = [index for index, path in enumerate(listed) if path.name == replacement.name]
            if not matches:
                raise SystemExit(f"files: {replacement.name} replaces no design file")
            for index in matches:
                listed[index] = replacement.resolve()
            print(f"files: {replacement.name} taken from {args.replace}")

    missing = [str(path) for path in listed if not path.exists()]
    if missing:
        raise SystemExit(f"files: missing {', '.join(missing)}")
    Path(args.out).write_text("".join(f"{path}\n" for path in listed))
    return 0


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
def judge(args):
    lines = Path(args.log).read_text().splitlines() if Path(args.log).exists() else []
    summary = [line for line in lines if line.startswith("RESET X:")]
    reports = [line for line in lines if "RESET X:" in line and "unknown at the start" not in line]
    passed = args.status == 0 and any(line.strip() == "RESET X PASS" for line in lines) \
        and not any("RESET X FAIL" in line for line in lines)
    for line in reports[:10]:
        print(re.sub(r"^.*?(RESET X:)", r"\1", line))
    for line in summary[-1:]:
        if line not in reports[:10]:
            print(line)
    if not summary:
        print(f"reset-x: the simulation ended with status {args.status} and no summary; the log's last lines:")
        for line in lines[-10:]:
            print(f"  {line}")

    # A bad input must fail, and for the expected reason
    if args.expect is not None:
        if passed:
            print(f"RESET X CASE FAIL: {args.log} passed, but should have failed on '{args.expect}'")
            return 1
        if not any(args.expect in line for line in lines):
            print(f"RESET X CASE FAIL: the run failed, but not on '{args.expect}'")
            return 1
        print(f"RESET X CASE PASS: failed as expected on '{args.expect}'")
        return 0
    print("RESET X PASS" if passed else "RESET X FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("files")
    listing.add_argument("--design", required=True)
    listing.add_argument("--model", action="append", default=[])
    listing.add_argument("--replace")
    listing.add_argument("--out", required=True)

    judging = commands.add_parser("judge")
    judging.add_argument("--log", required=True)
    judging.add_argument("--status", type=int, required=True)
    judging.add_argument("--expect")

    args = parser.parse_args()
    return files(args) if args.command == "files" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
