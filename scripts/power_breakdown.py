#!/usr/bin/env python3
"""Cell power of one run, split by clock branch and tree level, from a netlist and a power table."""

# The clock networks are traced from the clock pads through buffers, inverters, clock gates and
# the divider's test mux. Each cell of a tree is grouped by the gate nearest above it, each
# register by the gates that it hangs behind, and the logic by the registers and ports that
# drive its toggling inputs.

import argparse
import collections
import csv
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
NET_ENTRY = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
CLOCK_PADS = {"core_clk": "u_pad_core_clk", "smp_clk": "u_pad_smp_clk", "spi_sclk": "u_pad_spi_sclk"}
PASS_PINS = {"A": ("X", "Y"), "CLK": ("GCLK",), "A0": ("X",), "A1": ("X",)}
GATE_KINDS = [
    ("unit", r"u_unit_gate"),
    ("multiplier", r"u_multiplier\.u_gate"),
    ("delay line", r"g_tap\[\d+\]\.u_gate"),
    ("BIST collar", r"u_collar\.u_control_gate"),
    ("SRAM wrapper", r"u_access\.u_(input|macro|read|control)_gate"),
    ("sample path", r"u_(offer|fresh|theta|table)_gate"),
    ("host event", r"u_(settings|request|march|drop)_gate"),
]


class NetlistError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in STATEMENT.findall(text):
        if master in {"module", "input", "output", "inout", "wire", "assign", "endmodule"}:
            continue
        cells[unescape(name)] = (master, {pin: unescape(net) for pin, net in PIN.findall(body)})
    if not cells:
        raise NetlistError(f"{path}: no cell instances")
    return cells


def read_power(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise NetlistError(f"{path}: no power table")
    return {row["instance"]: float(row["total_w"]) * 1e3 for row in rows}


def output_pins(master):
    if master.startswith("RM_"):
        return re.compile(r"^A_DOUT|^A_BIST_DOUT")
    if master.startswith("sg13g2_IOPad"):
        return re.compile(r"^p2c$")
    return re.compile(r"^(X|Y|Q|Q_N|GCLK|L_HI|L_LO)$")


def gate_kind(name):
    for kind, pattern in GATE_KINDS:
        if re.search(pattern, name):
            return kind
    return "unlisted"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="per-instance table of the run (mW in W)")
    parser.add_argument("--run", required=True)
    parser.add_argument("--activity", help="net activity (SAIF) of the run, to attribute the logic")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_netlist(args.netlist)
        power = read_power(args.power)
    except (OSError, NetlistError) as error:
        sys.exit(f"power breakdown: {error}")
    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit(f"power breakdown: {len(missing)} cells have no power, first {missing[0]}")

    # nets
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        outputs = output_pins(master)
        for pin, net in pins.items():
            if not net or net.startswith(("1'b", "1'h")):
                continue
            if outputs.match(pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # clock trees
    tree = {}
    sinks = {}
    parents = {}
    for clock, pad in CLOCK_PADS.items():
        if pad not in cells:
            sys.exit(f"power breakdown: no clock pad {pad}")
        frontier = [(cells[pad][1]["p2c"], 0, (), None)]
        while frontier:
            net, level, gates, parent = frontier.pop()
            for name, pin in loads[net]:
                master, pins = cells[name]
                passes = PASS_PINS.get(pin, ())
                through = [pins[out] for out in passes if out in pins]
                is_tree = through and ("slgcp" in master or re.match(r"sg13g2_(buf|inv|mux2)", master))
                if is_tree and name not in tree:
                    tree[name] = (clock, level + 1, gates, master)
                    parents[name] = parent
                    below = gates + ((name,) if "slgcp" in master else ())
                    for out in through:
                        frontier.append((out, level + 1, below, name))
                elif not is_tree and (pin in ("CLK", "A_CLK", "A_BIST_CLK", "GATE") or "dll" in master):
                    sinks.setdefault(name, (clock, level, gates, master))
                    parents.setdefault(name, parent)

    # What each ungated buffer of core_clk feeds: free registers, gates, or both
    feeds = collections.defaultdict(set)
    for name in list(sinks) + [name for name, entry in tree.items() if "slgcp" in entry[3]]:
        entry = sinks.get(name) or tree[name]
        if entry[0] != "core_clk" or entry[2]:
            continue
        kind = "gate" if name in tree else "register"
        parent = parents.get(name)
        while parent is not None:
            feeds[parent].add(kind)
            parent = parents.get(parent)

    def trunk_load(name):
        kinds = feeds.get(name, set())
        if kinds == {"register"}:
            return "free registers only"
        if kinds == {"gate"}:
            return "gates only"
        return "both"

    # groups
    groups = collections.defaultdict(float)
    counts = collections.Counter()
    levels = collections.Counter()
    subtree_gates = collections.defaultdict(set)
    for name, (clock, level, gates, master) in tree.items():
        for gate in gates:
            subtree_gates[gate].add(name)
    for name, (clock, level, gates, master) in tree.items():
        levels[(clock, level)] += 1
        if clock != "core_clk":
            key = f"{clock} tree"
        elif "slgcp" in master:
            key = f"core_clk gates: {gate_kind(name)}" + (" (behind a gate)" if gates else " (root level)")
        elif not gates:
            key = f"core_clk buffers ahead of every gate, feeding {trunk_load(name)}"
        else:
            key = f"core_clk buffers behind a {gate_kind(gates[0])} gate"
        groups[key] += power[name]
        counts[key] += 1
    for name, (clock, level, gates, master) in sinks.items():
        if master.startswith("RM_"):
            key = "SRAM macros"
        elif clock != "core_clk":
            key = f"{clock} registers"
        elif not gates:
            key = "core_clk free-running registers"
        else:
            key = f"core_clk registers behind a {gate_kind(gates[0])} gate"
        groups[key] += power[name]
        counts[key] += 1

    logic = [name for name, (master, pins) in cells.items()
             if name not in tree and name not in sinks and not master.startswith(("sg13g2_IOPad", "RM_"))]
    for name in logic:
        groups["logic"] += power[name]
        counts["logic"] += 1

    # logic by source
    # Power of each logic cell goes to the toggling registers and ports found by walking its
    # toggling inputs backwards through logic, in equal shares.
    sources = collections.defaultdict(float)
    if args.activity:
        try:
            toggles = read_toggles(args.activity)
        except (OSError, NetlistError) as error:
            sys.exit(f"power breakdown: {error}")
        memo = {}

        def source_of(net, depth=0):
            if net in memo:
                return memo[net]
            memo[net] = set()
            if toggles.get(net, 0) == 0 or depth > 60:
                return memo[net]
            if net not in driver:
                memo[net] = {f"port {net}"}
                return memo[net]
            name, pin = driver[net]
            master, pins = cells[name]
            if name in sinks or name in tree or master.startswith(("RM_", "sg13g2_IOPad")):
                memo[net] = {module_of(name)}
                return memo[net]
            found = set()
            for input_pin, input_net in pins.items():
                if input_net != net and input_net in toggles:
                    found |= source_of(input_net, depth + 1)
            memo[net] = found
            return found

        sys.setrecursionlimit(20000)
        for name in logic:
            master, pins = cells[name]
            found = set()
            for pin, net in pins.items():
                if net in driver and driver[net][0] == name:
                    continue
                found |= source_of(net)
            for source in found or {"constant inputs"}:
                sources[source] += power[name] / max(len(found), 1)

    with open(args.out, "w") as report:
        report.write(f"Cell power of the {args.run} run by clock branch (mW)\n\n")
        width = max(len(key) for key in groups) + 2
        total = sum(groups.values())
        for key in sorted(groups, key=lambda key: -groups[key]):
            report.write(f"{key:<{width}}{counts[key]:>7}  {groups[key]:8.3f}\n")
        report.write(f"{'cells':<{width}}{sum(counts.values()):>7}  {total:8.3f}\n\n")
        report.write("core_clk tree cells by level\n")
        for (clock, level), count in sorted(levels.items()):
            if clock == "core_clk":
                report.write(f"  level {level:2d}  {count:5d}\n")
        report.write(f"  deepest sink at level {max(level for clock, level, *_ in sinks.values() if clock == 'core_clk')}\n\n")
        gate_rows = []
        for gate, below in subtree_gates.items():
            held = [name for name, (clock, level, gates, master) in sinks.items() if gate in gates]
            gate_rows.append((power[gate] + sum(power[name] for name in below) + sum(power[name] for name in held),
                              gate, tree[gate][1], len(below), len(held)))
        report.write("gates by the power of their clock subtree (gate, its buffers and its sinks), top 25\n")
        for subtree_power, gate, level, buffers, held in sorted(gate_rows, reverse=True)[:25]:
            report.write(f"  {subtree_power:7.3f}  level {level:2d}  {buffers:4d} buffers  {held:5d} sinks  {gate}\n")
        if sources:
            report.write("\nlogic by the toggling registers and ports that drive it, top 25\n")
            for source in sorted(sources, key=lambda key: -sources[key])[:25]:
                report.write(f"  {sources[source]:7.3f}  {source}\n")
    print(open(args.out).read())


def module_of(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def read_toggles(path):
    toggles = {}
    with open(path) as saif:
        for line in saif:
            entry = NET_ENTRY.match(line.strip())
            if entry:
                toggles[unescape(entry.group(1))] = int(entry.group(2))
    if not toggles:
        raise NetlistError(f"{path}: no net entries")
    return toggles


if __name__ == "__main__":
    main()
