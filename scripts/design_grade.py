#!/usr/bin/env python3
"""Write a design description at another speed grade.

The design description names core_clk first, at the 115 MHz grade's period, and smp_clk at eight
core periods. This script copies it with core_clk at --period and smp_clk at eight times that,
period and target alike, and leaves every other key as it is. The copy lives in the build folder
and is written again by make whenever its input changes.
"""

import argparse
import json
import sys

SAMPLE_DIVIDER = 8


def fail(message):
    print(f"design grade: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description at the default grade")
    parser.add_argument("--period", required=True, type=float, help="core_clk period of the grade in ns")
    parser.add_argument("--default-period", required=True, type=float,
                        help="core_clk period that the input must give, in ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    clocks = {clock["port"]: clock for clock in design.get("clocks") or []}
    if not design.get("clocks") or design["clocks"][0]["port"] != "core_clk":
        fail(f"{arguments.design} does not name core_clk as its first clock")
    if "smp_clk" not in clocks:
        fail(f"{arguments.design} has no smp_clk")
    expected = {"core_clk": arguments.default_period, "smp_clk": SAMPLE_DIVIDER * arguments.default_period}
    for port, period in expected.items():
        for key in ("period_ns", "target_ns"):
            if abs(clocks[port][key] - period) > 1e-9:
                fail(f"{arguments.design} gives {port} {key} {clocks[port][key]}, not {period:g}")
    if not arguments.period > 0:
        fail(f"period {arguments.period} is not positive")

    periods = {"core_clk": arguments.period, "smp_clk": round(SAMPLE_DIVIDER * arguments.period, 6)}
    for port, period in periods.items():
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period
    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"design grade: {arguments.out} at core_clk {periods['core_clk']:g} ns, smp_clk {periods['smp_clk']:g} ns")


if __name__ == "__main__":
    main()
