#!/usr/bin/env python3
# =============================================================================
# test_check_layout.py : layout checker against its small cases
# =============================================================================
"""Run check_layout.py on every tests/cases/floorplan_* case."""

import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent.parent
CHECK = REPO / "flow" / "checks" / "check_layout.py"


def main():
    cases = sorted((REPO / "tests" / "cases").glob("floorplan_*"))
    if not cases:
        sys.exit("test_check_layout: no floorplan cases found")
    failures = 0
    for case in cases:
        expect = (case / "expect").read_text().strip()
        result = subprocess.run(
            [sys.executable, str(CHECK), "--level", "engine", "--def", str(case / "placed.def"),
             "--floorplan", str(case / "floorplan.mk"), "--config", str(case / "config.mk")],
            capture_output=True, text=True)
        failed = [line[6:20].strip() for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if expect == "pass":
            good = result.returncode == 0 and not failed
        else:
            good = result.returncode == 1 and expect in failed
        print(f"{'ok  ' if good else 'BAD '} {case.name:<24} expected {expect}, "
              f"exit {result.returncode}, failed {failed or 'nothing'}")
        failures += not good
    if failures:
        sys.exit(f"test_check_layout: {failures} of {len(cases)} cases wrong")
    print(f"test_check_layout: all {len(cases)} cases as expected")


if __name__ == "__main__":
    main()
