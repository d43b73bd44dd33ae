#!/usr/bin/env python3
"""Supply feed points of the static drop analysis, one at each core supply pad, as sign-off's [power] lines."""

import argparse
import os
import re
import sys

SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
STRAP_LAYERS = ("TopMetal1", "TopMetal2")


class LayoutError(Exception):
    pass


def read_pad_lef(path, masters):
    """Size of each pad master and the rail that each supply pin runs along its core edge."""
    text = open(path).read()
    pads = {}
    for master in masters:
        body = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (master, master), text, re.M | re.S)
        if not body:
            raise LayoutError(f"{path} has no pad {master}")
        width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body.group(1)).groups())
        rails = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
            for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]+;)+)", pin_body):
                for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                    x0, y0, x1, y1 = map(float, rect)
                    if layer == "TopMetal1" and x0 <= 0 and x1 >= width:
                        rails[pin] = (x0, y0, x1, y1)
        pads[master] = {"size": (width, height), "rails": rails}
    return pads


def place(box, size, location, orient):
    """A box of a cell's LEF, placed at a DEF location and orientation."""
    width, height = size
    corners = [(box[0], box[1]), (box[2], box[3])]
    turn = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    xs = sorted(point[0] + location[0] for point in points)
    ys = sorted(point[1] + location[1] for point in points)
    return (xs[0], ys[0], xs[1], ys[1])


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise LayoutError(f"the DEF has no {name}")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, (int(x) / units, int(y) / units), orient)

    nets = {}
    for statement in section(text, "SPECIALNETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        head = re.split(r"\+", statement, maxsplit=1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        shapes = []
        for layer, *corners in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                          statement):
            x0, y0, x1, y1 = (int(value) / units for value in corners)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        for wire in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", statement)[1:]:
            words = wire.split()
            if len(words) < 2 or not words[1].isdigit():
                continue
            layer, half = words[0], int(words[1]) / units / 2
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", wire):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x) / units,
                               previous[1] if y == "*" else int(y) / units))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if y0 == y1 and x0 != x1:
                    shapes.append((layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
                elif x0 == x1 and y0 != y1:
                    shapes.append((layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
        nets[match.group(1)] = {"connections": connections, "shapes": shapes}
    return components, nets


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def feed_point(pad, net, rail, shapes):
    """Centre of the pad's own strap where it lies over the pad's rail."""
    own = [(layer, overlap(rail, box)) for layer, box in shapes if overlap(rail, box)]
    if not own:
        raise LayoutError(f"{pad} has no {net} strap of its own over its rail")
    layer, box = max(own, key=lambda item: (item[1][2] - item[1][0]) * (item[1][3] - item[1][1]))
    return layer, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def number(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of sfm_chip")
    parser.add_argument("--pad-lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"))
    parser.add_argument("--out", help="TOML file to write; standard output without it")
    args = parser.parse_args()

    try:
        lef = read_pad_lef(args.pad_lef, SUPPLY_PADS)
        components, nets = read_def(args.def_file)
        sources = {net: [] for net in sorted(set(SUPPLY_PADS.values()))}
        for name, (master, location, orient) in sorted(components.items()):
            if master not in SUPPLY_PADS:
                continue
            net = SUPPLY_PADS[master]
            if net not in nets:
                raise LayoutError(f"the DEF has no special net {net}")
            pins = [pin for instance, pin in nets[net]["connections"] if instance in ("*", name)]
            rails = [lef[master]["rails"][pin] for pin in pins if pin in lef[master]["rails"]]
            if len(rails) != 1:
                raise LayoutError(f"{name} ({master}) has {len(rails)} {net} rails on TopMetal1, not 1")
            rail = place(rails[0], lef[master]["size"], location, orient)
            shapes = [(layer, box) for layer, box in nets[net]["shapes"] if layer in STRAP_LAYERS]
            layer, point = feed_point(name, net, rail, shapes)
            sources[net].append((name, layer, point))

        for net, pads in sources.items():
            bonded = {instance[len("IO_BOND_"):] for instance, pin in nets[net]["connections"]
                      if instance.startswith("IO_BOND_")}
            found = {name for name, *_ in pads}
            if not pads:
                raise LayoutError(f"no core supply pad of {net}")
            if bonded - found:
                raise LayoutError(f"bond pads of {net} with no core supply pad under them: "
                                  f"{', '.join(sorted(bonded - found))}")
            if found - bonded:
                raise LayoutError(f"core supply pads of {net} with no bond pad on the net: "
                                  f"{', '.join(sorted(found - bonded))}")
    except (LayoutError, OSError) as problem:
        print(f"power sources: {problem}", file=sys.stderr)
        sys.exit(1)

    lines = [f"# Generated by scripts/power_sources.py from {args.def_file}, not edited by hand.",
             "# Each source is where a core supply pad's rail meets its own strap of the pad's net.",
             "[power]"]
    for net, pads in sources.items():
        lines.append(f"sources.{net} = [")
        for name, layer, (x, y) in pads:
            lines.append(f'    ["{layer}", {number(x)}, {number(y)}],  # {name}')
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
