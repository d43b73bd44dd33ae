#!/usr/bin/env python3
"""Pad order table of sfm_chip from the final DEF, checked against the pad order of the floorplan."""

import argparse
import os
import re
import sys

PADS = 68
SUPPLY_CELLS = {"sg13g2_IOPadVdd": ("VDD", "core"), "sg13g2_IOPadVss": ("VSS", "core"),
                "sg13g2_IOPadIOVdd": ("IOVDD", "I/O"), "sg13g2_IOPadIOVss": ("IOVSS", "I/O")}
BEGIN = ".. pad table begin"
END = ".. pad table end"

# Pads are numbered counter-clockwise seen from above, from the south-west corner: the south side
# west to east, then east south to north, north east to west and west north to south.
SIDES = ["south", "east", "north", "west"]


def fail(message):
    sys.exit(f"pad table: {message}")


def bond_pad_size(path):
    with open(path) as handle:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not found:
        fail(f"no SIZE in {path}")
    return float(found.group(1)), float(found.group(2))


def read_def(path):
    """Die, components, pins and the members of every port net of a DEF, special nets included."""
    die = None
    scale = None
    components = {}
    pins = {}
    port_nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and section is None:
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed:
                    components[words[1]] = (words[2], float(placed.group(1)), float(placed.group(2)))
            elif section == "PINS":
                statement += line
                if line.rstrip().endswith(";"):
                    name = statement.split()[1]
                    direction = re.search(r"\+ DIRECTION (\w+)", statement)
                    places = [(float(x), float(y)) for x, y in re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)]
                    pins[name] = (direction.group(1).lower() if direction else "", places)
                    statement = ""
            elif section in ("SPECIALNETS", "NETS") and words[0] == "-" and "( PIN " in line:
                port_nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", line)
    if die is None or scale is None:
        fail(f"{path} has no DIEAREA or UNITS")
    return die, scale, components, pins, port_nets


def read_pad_order(path):
    """The pad order of the floorplan, each side from the corner that it names first."""
    with open(path) as handle:
        text = handle.read()
    order = {side: names.split() for side, names in re.findall(r"set pad_order\((\w+)\) \{([^}]*)\}", text)}
    if sorted(order) != sorted(SIDES):
        fail(f"{path} does not give all four sides")
    # West and east run north to south there, and south and north west to east.
    return {"south": order["south"], "east": order["east"][::-1],
            "north": order["north"][::-1], "west": order["west"]}


def pad_table(arguments):
    die, scale, components, pins, port_nets = read_def(arguments.def_file)
    width, height = bond_pad_size(arguments.bondpad_lef)
    pin_of_pad = {}
    for net, members in port_nets.items():
        for instance, terminal in members:
            if instance != "PIN" and terminal == "pad" and not instance.startswith("IO_BOND_"):
                pin_of_pad[instance] = net

    rows = []
    problems = []
    for name, (master, x, y) in components.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = components.get(f"IO_BOND_{name}")
        if bond is None:
            problems.append(f"{name} has no bond pad")
            continue
        centre = ((bond[1] / scale + width / 2), (bond[2] / scale + height / 2))
        if master in SUPPLY_CELLS:
            pin, supply = SUPPLY_CELLS[master]
            direction = "supply"
        else:
            pin = pin_of_pad.get(name)
            supply = ""
            direction = pins.get(pin, ("",))[0]
        # The pin must be drawn on this pad's own bond pad.
        if pin not in pins or not any(abs(px / scale - centre[0]) < width / 2 and abs(py / scale - centre[1]) < height / 2
                                      for px, py in pins[pin][1]):
            problems.append(f"{name} ({master}) has no pin on its bond pad")
            continue
        left, bottom, right, top = (value / scale for value in die)
        distances = {"west": centre[0] - left, "east": right - centre[0], "south": centre[1] - bottom, "north": top - centre[1]}
        side = min(distances, key=distances.get)
        rows.append({"side": side, "pin": pin, "cell": master, "direction": direction, "supply": supply,
                     "x": centre[0], "y": centre[1], "instance": name})
    if problems:
        fail("; ".join(sorted(problems)))
    if len(rows) != PADS:
        fail(f"{len(rows)} pads in {arguments.def_file}, not {PADS}")

    along = {"south": lambda row: row["x"], "east": lambda row: row["y"],
             "north": lambda row: -row["x"], "west": lambda row: -row["y"]}
    ordered = []
    expected = read_pad_order(arguments.order)
    for side in SIDES:
        pads = sorted((row for row in rows if row["side"] == side), key=along[side])
        found = [row["pin"] for row in pads]
        if found != expected[side]:
            fail(f"the {side} side of the DEF runs {' '.join(found)}, and {arguments.order} gives {' '.join(expected[side])}")
        ordered += pads
    return ordered


def rst(rows):
    headings = ["Pad", "Side", "Pin", "Pad cell", "Direction", "Supply", "x (um)", "y (um)"]
    cells = [[str(number), row["side"].capitalize(), f"``{row['pin']}``", row["cell"], row["direction"],
              row["supply"], f"{row['x']:.1f}", f"{row['y']:.1f}"] for number, row in enumerate(rows, 1)]
    widths = [max(len(heading), *(len(line[index]) for line in cells)) for index, heading in enumerate(headings)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in cells]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--order", default="flow/pad_order.tcl", help="pad order of the floorplan")
    parser.add_argument("--bondpad-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "ihp-sg13g2", "lef", "bondpad_70x70.lef"))
    parser.add_argument("--run", required=True, help="the layout the DEF comes from, as the document names it")
    parser.add_argument("--update", help="document whose generated block is replaced")
    parser.add_argument("--check", action="store_true", help="only fail if the document's block differs")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        fail("--run must name the layout")

    rows = pad_table(arguments)
    block = [f"{BEGIN}: written by scripts/pad_table.py from the final DEF, do not edit", "",
             f"Generated by ``scripts/pad_table.py`` from the final DEF of {arguments.run}.", ""]
    block += rst(rows) + ["", END]
    if not arguments.update:
        print("\n".join(block))
        return
    with open(arguments.update) as handle:
        lines = handle.read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith(BEGIN)]
    ends = [index for index, line in enumerate(lines) if line.startswith(END)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{arguments.update} needs exactly one block from '{BEGIN}' to '{END}'")
    if arguments.check:
        if lines[starts[0]:ends[0] + 1] != block:
            fail(f"the table in {arguments.update} differs from {arguments.def_file}")
        print(f"pad table: {arguments.update} agrees with {arguments.def_file}")
        return
    lines[starts[0]:ends[0] + 1] = block
    with open(arguments.update, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pad table: {len(rows)} pads written into {arguments.update}")


if __name__ == "__main__":
    main()
