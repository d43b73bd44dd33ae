#!/usr/bin/env python3
"""Clock-to-output delays for the registers of a netlist, as SDF."""

# In a zero-delay gate-level simulation a register on a gated or buffered clock takes its edge a
# few delta cycles after the registers that feed it have already changed, and so takes their new
# value. A small clock-to-output delay on every register restores the order of real hardware.
# The result registers and the res_clk divider are left at zero delay, because the testbench
# expects res_clk and the result words to change exactly at the core_clk edge.

import argparse
import re
import sys

FLOP_PINS = {
    "sg13g2_dfrbpq_1": ("CLK", "Q", "RESET_B"),
    "sg13g2_dfrbpq_2": ("CLK", "Q", "RESET_B"),
    "sg13g2_sdfrbpq_1": ("CLK", "Q", "RESET_B"),
    "sg13g2_sdfrbpq_2": ("CLK", "Q", "RESET_B"),
}

INSTANCE = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def sdf_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("--delay", type=float, default=0.1, help="ns")
    parser.add_argument("--keep-zero", action="append", default=[],
                        help="regular expression of instances left at zero delay")
    args = parser.parse_args()

    text = open(args.netlist).read()
    zero = [re.compile(pattern) for pattern in args.keep_zero]
    cells = []
    kept = 0
    for cell, name in INSTANCE.findall(text):
        if cell not in FLOP_PINS:
            sys.exit(f"register_delays: no pin list for {cell} ({name})")
        plain = name.lstrip("\\")
        if any(pattern.search(plain) for pattern in zero):
            kept += 1
            continue
        cells.append((cell, sdf_name(name)))
    if not cells:
        sys.exit(f"register_delays: no registers found in {args.netlist}")
    for pattern in zero:
        if not any(pattern.search(name.lstrip("\\")) for _, name in INSTANCE.findall(text)):
            sys.exit(f"register_delays: {pattern.pattern} matches no register")

    delay = f"({args.delay:g}:{args.delay:g}:{args.delay:g})"
    with open(args.sdf, "w") as out:
        out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "sfm_chip")\n (TIMESCALE 1ns)\n')
        for cell, name in cells:
            clock, output, reset = FLOP_PINS[cell]
            out.write(f' (CELL (CELLTYPE "{cell}") (INSTANCE {name})\n')
            out.write(f"  (DELAY (ABSOLUTE (IOPATH (posedge {clock}) {output} {delay} {delay})"
                      f" (IOPATH (negedge {reset}) {output} {delay} {delay}))))\n")
        out.write(")\n")
    print(f"register_delays: {len(cells)} registers at {args.delay:g} ns, {kept} left at zero")


if __name__ == "__main__":
    main()
