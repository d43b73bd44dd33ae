#!/usr/bin/env python3
"""Insertion delay, skew and the setup cost of clock gating, read back from a stage's reports."""

import argparse
import re
import statistics
import sys
from collections import defaultdict

LEVELS = ("unit", "stage", "sram")


def gate_level(name):
    if "unit_gate" in name:
        return "unit"
    if ".u_access." in name:
        return "sram"
    return "stage"


def branch(gates):
    """Gating levels from the root down, such as 'unit > stage', or 'root' for a free register."""
    if not gates:
        return "root"
    return " > ".join(gate_level(gate) for gate in reversed(gates))


def read_sinks(path):
    sinks = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["clock", "pin", "gates"]:
            raise ValueError(f"{path}: not a clock sink table")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: expected 7 fields, found {len(fields)}")
            clock, pin, gates, late, early, capture, launch = fields
            gates = [] if gates == "-" else gates.replace("\\", "").split(",")
            sinks.append({"clock": clock, "pin": pin, "gates": gates, "late": float(late),
                          "early": float(early), "capture": None if capture == "-" else float(capture),
                          "launch": None if launch == "-" else float(launch)})
    return sinks


def read_paths(path):
    """Setup paths with both clock paths written out: latencies and gates on each side."""
    paths = []
    with open(path) as handle:
        text = handle.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack", block, re.M)
        if slack is None or "data arrival time" not in block:
            continue
        launch_part, capture_part = block.split("data arrival time", 1)
        launch = side(launch_part, start)
        capture = side(capture_part, end)
        crpr = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", capture_part)
        if launch is None or capture is None:
            continue
        paths.append({"start": start, "end": end, "group": group, "slack": float(slack.group(1)),
                      "launch": launch, "capture": capture,
                      "crpr": float(crpr.group(1)) if crpr else 0.0})
    return paths


def side(text, register):
    """Clock latency at a register and the clock gates on the way, from one half of a path."""
    edge = None
    gates = []
    for line in text.splitlines():
        match = re.match(r"\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*(\S+)(?:\s+\((\S+)\))?", line)
        if not match:
            continue
        delay, time, name, cell = match.groups()
        if name == "clock" and edge is None:
            edge = float(time)
            continue
        if name.startswith(register + "/"):
            return {"latency": float(time) - (edge or 0.0), "gates": list(reversed(gates)),
                    "enable": bool(cell and "lgcp" in cell)}
        if cell and "lgcp" in cell:
            gates.append(name.rsplit("/", 1)[0])
    return None


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths))]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in rows]
    return "\n".join(lines)


def worst(values):
    values = [value for value in values if value is not None]
    return f"{min(values):.3f}" if values else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sinks", required=True, help="clock sink table of a stage")
    parser.add_argument("--paths", required=True, help="setup paths with full clock paths")
    parser.add_argument("--window", type=float, default=1.0,
                        help="look at setup paths within this many ns of the worst (default 1.0)")
    arguments = parser.parse_args()

    try:
        sinks = read_sinks(arguments.sinks)
        paths = read_paths(arguments.paths)
    except (OSError, ValueError, AttributeError) as error:
        print(f"clock tree: {error}")
        return 1
    if not sinks:
        print(f"clock tree: {arguments.sinks} lists no register")
        return 1
    if not paths:
        print(f"clock tree: {arguments.paths} holds no setup path")
        return 1

    # insertion delay and skew per clock
    by_clock = defaultdict(list)
    for sink in sinks:
        by_clock[sink["clock"]].append(sink)
    rows = []
    for clock, members in sorted(by_clock.items()):
        late = [sink["late"] for sink in members]
        early = [sink["early"] for sink in members]
        rows.append([clock, len(members), f"{min(late):.3f}", f"{statistics.mean(late):.3f}",
                     f"{max(late):.3f}", f"{max(late) - min(late):.3f}", f"{min(early):.3f}",
                     f"{max(early):.3f}", f"{max(early) - min(early):.3f}"])
    print("Insertion delay (ns) of each clock, late at the slow corner and early at the fast one\n")
    print(table(rows, ["clock", "sinks", "late min", "late mean", "late max", "late skew",
                       "early min", "early max", "early skew"]))

    # by gating branch
    print("\nRegisters by the clock gates above them\n")
    rows = []
    groups = defaultdict(list)
    for sink in sinks:
        groups[(sink["clock"], branch(sink["gates"]))].append(sink)
    for (clock, name), members in sorted(groups.items()):
        late = [sink["late"] for sink in members]
        rows.append([clock, name, len(members), f"{statistics.mean(late):.3f}", f"{min(late):.3f}",
                     f"{max(late):.3f}", worst(sink["launch"] for sink in members),
                     worst(sink["capture"] for sink in members)])
    print(table(rows, ["clock", "branch", "sinks", "late mean", "late min", "late max",
                       "worst launch slack", "worst capture slack"]))

    # setup cost of gating on the worst paths
    # The clock skew of a setup path is its launch latency less its capture latency and the
    # common-path credit; a positive value is margin lost to the tree.
    limit = min(path["slack"] for path in paths) + arguments.window
    near = [path for path in paths if path["slack"] <= limit]
    pairs = defaultdict(list)
    for path in near:
        skew = path["launch"]["latency"] - path["capture"]["latency"] - path["crpr"]
        capture = branch(path["capture"]["gates"])
        if path["capture"]["enable"]:
            capture = f"enable of {gate_level(path['end'])} gate"
        pairs[(path["group"], branch(path["launch"]["gates"]), capture)].append((skew, path))
    rows = []
    for (group, launch, capture), members in sorted(pairs.items(), key=lambda item: -max(s for s, _ in item[1])):
        skews = [skew for skew, _ in members]
        worst_path = min(members, key=lambda member: member[1]["slack"])[1]
        rows.append([group, launch, capture, len(members), f"{worst_path['slack']:.3f}",
                     f"{statistics.mean(skews):+.3f}", f"{max(skews):+.3f}"])
    print(f"\nSetup paths within {arguments.window:.2f} ns of the worst ({limit - arguments.window:.3f} ns), "
          "by the gating of launch and capture\n")
    print(table(rows, ["group", "launch branch", "capture branch", "paths", "worst slack",
                       "mean skew", "largest skew"]))

    enables = [(skew, path) for members in pairs.values() for skew, path in members
               if path["capture"]["enable"] and skew > 0]
    deeper = [(skew, path) for members in pairs.values() for skew, path in members
              if not path["capture"]["enable"] and skew > 0
              and branch(path["launch"]["gates"]) != branch(path["capture"]["gates"])]
    print()
    for members, where in ((enables, "at clock gate enables, which are taken at the gate's own clock pin, "
                            "higher in the tree than the registers it feeds"),
                           (deeper, "between registers behind different gating, where the capture "
                            "clock arrives first")):
        if not members:
            continue
        skew, path = max(members, key=lambda member: member[0])
        print(f"Gating costs setup margin {where}: {len(members)} of these paths, up to {skew:.3f} ns "
              f"({path['start']} to {path['end']}, slack {path['slack']:.3f} ns).")
    if not enables and not deeper:
        print("Gating costs no setup margin on these paths.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
