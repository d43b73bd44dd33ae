#!/usr/bin/env python3
"""Fail a layout run whose logs show an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply, or that lack a stage's closing lines."""

import os
import re
import sys

FAULTS = [
    ("unconstrained endpoint", re.compile(r"^Unconstrained endpoint: |^Constraint finding: ")),
    ("constraint that matches nothing", re.compile(
        r"\[WARNING STA-0366\]|\[WARNING STA-0473\]|not found\.$|does nothing|no valid objects|matches nothing")),
    ("illegal macro", re.compile(r"^Illegal macro: |\[ERROR DPL-|\[ERROR MPL-|overlaps? (a |another )?macro")),
    ("unconnected supply", re.compile(
        r"^Unconnected supply: |\[WARNING PSM-|\[ERROR PSM-|\[ERROR PDN-|unconnected|not connected")),
    ("error", re.compile(r"\[ERROR |^Error: ")),
]

REQUIRED = {
    "floorplan": [
        (re.compile(r"^Macro: "), 9, "placed macros"),
        (re.compile(r"^Power grid: \d+ back-to-back seams"), 1, "power grid"),
        (re.compile(r"PSM-0040\] All shapes on net VDD are connected"), 1, "VDD grid check"),
        (re.compile(r"PSM-0040\] All shapes on net VSS are connected"), 1, "VSS grid check"),
        (re.compile(r"^wrote \S+/2_floorplan\.def"), 1, "floorplan DEF"),
    ],
    "place": [
        (re.compile(r"^Scan: \d+ scan flops in 16 chains"), 1, "scan chains"),
        (re.compile(r"^Supply pins left open: 0$"), 1, "supply pin count"),
        (re.compile(r"^Figure: setup_wns_slow_ns "), 1, "placed timing"),
        (re.compile(r"^wrote \S+/3_place\.def"), 1, "placed DEF"),
    ],
}


def check(path):
    stage = os.path.splitext(os.path.basename(path))[0]
    failures = []
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        return [f"{path}: cannot be read ({error.strerror})"]
    for number, line in enumerate(lines, 1):
        for kind, pattern in FAULTS:
            if pattern.search(line):
                failures.append(f"{path}:{number}: {kind}: {line.strip()}")
                break
    for pattern, count, what in REQUIRED.get(stage, [(re.compile(r"^wrote \S+\.def"), 1, "stage DEF")]):
        found = sum(1 for line in lines if pattern.search(line))
        if found < count:
            failures.append(f"{path}: {what} missing ({found} of {count} lines)")
    return failures


def main():
    if len(sys.argv) < 2:
        print("usage: check_flow_log.py LOG...")
        return 2
    failures = [failure for path in sys.argv[1:] for failure in check(path)]
    for failure in failures:
        print("FAIL  " + failure)
    print(f"{len(failures)} findings in {len(sys.argv) - 1} logs" if failures else f"{len(sys.argv) - 1} logs clean")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
