#!/usr/bin/env python3
"""Table of the slack that each set of parasitics gives at the same endpoints (make rc-probe)."""
import argparse
import pathlib
import sys


def read_run(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"rc_probe_table: {path}:{number}: unparsed line {line!r}")
        try:
            rows[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"rc_probe_table: {path}:{number}: slack is not a number: {fields[1]!r}")
    if "worst" not in rows or len(rows) < 2:
        sys.exit(f"rc_probe_table: {path}: no worst slack or no endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--runs", nargs="+", required=True)
    args = parser.parse_args()
    runs = {name: read_run(args.dir / f"{name}.tsv") for name in args.runs}
    keys = list(runs[args.runs[0]])
    for name, rows in runs.items():
        if list(rows) != keys:
            sys.exit(f"rc_probe_table: {name} reports other endpoints than {args.runs[0]}")
    width = max(len(key) for key in keys)
    print(f"{'endpoint':<{width}}  " + "  ".join(f"{name:>9}" for name in args.runs))
    for key in keys:
        print(f"{key:<{width}}  " + "  ".join(f"{runs[name][key]:>9.3f}" for name in args.runs))


if __name__ == "__main__":
    main()
