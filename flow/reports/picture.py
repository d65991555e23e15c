#!/usr/bin/env python3
# ============================================================================
# picture.py : layout picture of a DEF, drawn by OpenROAD's viewer
# ============================================================================
import argparse
import os
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
parser.add_argument("--lef", action="append", default=[], type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--grid", type=float, default=4.0, help="density bin in um")
parser.add_argument("--viewer", default="openroad")
parser.add_argument("--limit-kb", type=int, default=300)
args = parser.parse_args()

for path in [args.def_file] + args.lef:
    if not path.is_file():
        sys.exit(f"picture: missing {path}")

# Viewer run, headless
out = args.out.resolve()
out.parent.mkdir(parents=True, exist_ok=True)
out.unlink(missing_ok=True)
script = pathlib.Path(__file__).with_name("picture.tcl")
environment = dict(os.environ)
environment.update({
    "QT_QPA_PLATFORM": "offscreen",
    "PICTURE_LEFS": " ".join(str(path.resolve()) for path in args.lef),
    "PICTURE_DEF": str(args.def_file.resolve()),
    "PICTURE_OUT": str(out),
    "PICTURE_WIDTH": str(args.width),
    "PICTURE_GRID": str(args.grid),
})
run = subprocess.run([args.viewer, "-no_init", "-no_splash", "-exit", str(script)],
                     env=environment, capture_output=True, text=True)
log = run.stdout + run.stderr
errors = [line for line in log.splitlines() if line.startswith(("[ERROR", "Error"))]

# The picture must exist, and stay small enough to commit
if run.returncode != 0 or errors or not out.is_file():
    print("\n".join(log.splitlines()[-15:]))
    sys.exit(f"picture: no picture of {args.def_file}")
size_kb = out.stat().st_size / 1024
if size_kb > args.limit_kb:
    sys.exit(f"picture: {out} is {size_kb:.0f} kB, over {args.limit_kb} kB")
print(f"picture: {out} ({size_kb:.0f} kB)")
