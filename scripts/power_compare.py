#!/usr/bin/env python3
"""Compare two per-instance power tables of one layout, by cell group and by instance."""

import argparse
import collections
import csv
import statistics
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if tuple(reader.fieldnames or ()) != COLUMNS:
                raise TableError(f"{path}: columns {reader.fieldnames}, expected {list(COLUMNS)}")
            rows = {}
            for line, row in enumerate(reader, start=2):
                try:
                    rows[row["instance"]] = (row["cell"], *(float(row[key]) * 1e3 for key in COLUMNS[2:]))
                except (TypeError, ValueError):
                    raise TableError(f"{path}:{line}: unreadable row") from None
    except OSError as error:
        raise TableError(str(error)) from None
    if not rows:
        raise TableError(f"{path}: no instances")
    return rows


def group_of(name, cell):
    if cell.startswith("RM_"):
        return "SRAM pins"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if "dfrbp" in cell or "dllrq" in cell:
        return "sequential"
    if "slgcp" in cell or "lgcp" in cell:
        return "clock gates"
    if name.startswith(("clkbuf", "clkload", "clkinv")):
        return "clock tree"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ours", required=True, help="the project's power table")
    parser.add_argument("--signoff", required=True, help="the sign-off command's power/instances.tsv")
    parser.add_argument("--run", required=True)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    try:
        ours = read_table(args.ours)
        theirs = read_table(args.signoff)
    except TableError as error:
        sys.exit(f"power compare: {error}")
    only_ours = sorted(set(ours) - set(theirs))
    only_theirs = sorted(set(theirs) - set(ours))
    if only_ours or only_theirs:
        sys.exit(f"power compare: the tables hold different instances ({len(only_ours)} only in ours, "
                 f"{len(only_theirs)} only in sign-off's, such as {(only_ours or only_theirs)[0]})")

    groups = collections.defaultdict(lambda: [0.0] * 6)
    sequential = []
    for name, (cell, internal, switching, leakage, total) in ours.items():
        other = theirs[name]
        group = groups[group_of(name, cell)]
        for index, value in enumerate((internal, switching, total, other[1], other[2], other[4])):
            group[index] += value
        if group_of(name, cell) == "sequential":
            sequential.append(other[1] - internal)

    print(f"Power of the {args.run} run, project's script (A) against the sign-off command (B), mW\n")
    print(f"{'group':<15}{'A internal':>11}{'A switching':>12}{'A total':>9}"
          f"{'B internal':>11}{'B switching':>12}{'B total':>9}{'B - A':>8}")
    totals = [0.0] * 6
    for name in sorted(groups):
        values = groups[name]
        totals = [total + value for total, value in zip(totals, values)]
        print(f"{name:<15}" + "".join(f"{value:{width}.3f}" for value, width in zip(values, (11, 12, 9, 11, 12, 9)))
              + f"{values[5] - values[2]:8.3f}")
    print(f"{'all':<15}" + "".join(f"{value:{width}.3f}" for value, width in zip(totals, (11, 12, 9, 11, 12, 9)))
          + f"{totals[5] - totals[2]:8.3f}")
    if sequential:
        print(f"\nsequential internal power, B - A per register: median {statistics.median(sequential) * 1e3:.2f} uW, "
              f"largest {max(sequential) * 1e3:.2f} uW, over {len(sequential)} registers")

    differences = sorted(((theirs[name][4] - row[4], name, row[0]) for name, row in ours.items()), reverse=True)
    print(f"\nlargest B - A (uW)")
    for difference, name, cell in differences[:args.top]:
        print(f"  {difference * 1e3:9.2f}  {cell:<22} {name}")
    print(f"largest A - B (uW)")
    for difference, name, cell in differences[-args.top:][::-1]:
        print(f"  {-difference * 1e3:9.2f}  {cell:<22} {name}")


if __name__ == "__main__":
    main()
