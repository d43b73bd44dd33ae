#!/usr/bin/env python3
"""Turn the net activity of a flat gate-level simulation into activity on every cell pin."""

# The simulator writes one entry per net of the netlist's top module, and the power analysis
# matches only instance pins. Each pin takes the activity of the net on its connection.

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
NET_ENTRY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\).*)\)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("net_saif")
    parser.add_argument("pin_saif")
    parser.add_argument("--scope", default="sfm_chip_tb/dut")
    args = parser.parse_args()
    scope = args.scope.split("/")

    nets = {}
    with open(args.net_saif) as saif:
        text = saif.read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE ([^)]*)\)", text)
    if not duration or not timescale:
        sys.exit(f"saif_pins: {args.net_saif} has no duration or timescale")
    opened = [unescape(name) for name in re.findall(r"^\(INSTANCE (\S+)$", text, re.M)]
    if opened[:len(scope)] != scope:
        sys.exit(f"saif_pins: {args.net_saif} does not open with the scope {args.scope}")
    for line in text.splitlines():
        entry = NET_ENTRY.match(line.strip())
        if entry:
            nets[unescape(entry.group(1))] = entry.group(2)
    if not nets:
        sys.exit(f"saif_pins: no net entries in {args.net_saif}")

    netlist = open(args.netlist).read()
    pins_written = 0
    pins_missing = 0
    missing_examples = []
    with open(args.pin_saif, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f"(DIVIDER / )\n(TIMESCALE {timescale.group(1)})\n(DURATION {duration.group(1)})\n")
        for name in scope:
            out.write(f"(INSTANCE {escape(name)}\n")
        ports = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", netlist, re.M)
        out.write("(NET\n")
        for net, activity in nets.items():
            if re.sub(r"\[\d+\]$", "", net) in ports:
                out.write(f"({escape(net)} {activity})\n")
        out.write(")\n")
        for cell, instance, body in STATEMENT.findall(netlist):
            if cell in KEYWORDS:
                continue
            entries = []
            connections = []
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    bits = [unescape(bit.strip()) for bit in net[1:-1].split(",")]
                    connections += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    connections.append((pin, unescape(net.strip())))
            for pin, net in connections:
                if not net or net.startswith(("1'b", "1'h")):
                    continue
                if net not in nets:
                    pins_missing += 1
                    if len(missing_examples) < 5:
                        missing_examples.append(f"{unescape(instance)}/{pin} on {net}")
                    continue
                entries.append(f"({escape(pin)} {nets[net]})")
            if entries:
                pins_written += len(entries)
                out.write(f"(INSTANCE {escape(unescape(instance))}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        out.write(")\n" * len(scope) + ")\n")

    print(f"saif_pins: {pins_written} pins from {len(nets)} nets")
    if pins_missing:
        for example in missing_examples:
            print(f"saif_pins: no activity for {example}")
        sys.exit(f"saif_pins: {pins_missing} pins are on nets without activity, so the netlist and the run differ")


if __name__ == "__main__":
    main()
