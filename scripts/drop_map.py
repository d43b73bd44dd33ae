#!/usr/bin/env python3
"""Static drop of the sign-off IR run: a map of both rails and the drop table of the power document."""

import argparse
import csv
import json
import math
import re
import sys
import textwrap
import tomllib

import klayout.db as db
import klayout.lay as lay

from power_figures import MissingFigure, replace_block, rst_table

RAILS = ("VDD", "VSS")
LOAD_FACTOR = 1.25
BIN_UM = 20.0
PANEL_GAP_UM = 250.0
# light to dark, so that the worst drop stands out on white
PALETTE = (0xfff7bc, 0xfee391, 0xfec44f, 0xfe9929, 0xec7014, 0xcc4c02, 0x993404, 0x662506)
DIE_LAYER, MACRO_LAYER, SOURCE_LAYER, WORST_LAYER, TEXT_LAYER = 50, 51, 52, 53, 60


class RunError(Exception):
    pass


def rail_log(ir_dir):
    """Supply voltage (V) and the power (mW) that the analysis spread over the rail."""
    try:
        text = open(f"{ir_dir}/VDD.log").read()
    except OSError:
        raise RunError(f"no VDD log in {ir_dir}")
    volts = re.search(r"Supply voltage\s*:\s*([-\d.eE+]+) V", text)
    watts = re.search(r"Total power\s*:\s*([-\d.eE+]+) W", text)
    if not volts or not watts:
        raise RunError(f"{ir_dir}/VDD.log gives no supply voltage or power")
    return float(volts.group(1)), float(watts.group(1)) * 1e3


def rail_drops(ir_dir, supply):
    """Drop (mV) at every cell pin of each rail, with its instance and place."""
    drops = {}
    for rail in RAILS:
        path = f"{ir_dir}/{rail}.voltage.csv"
        try:
            rows = list(csv.DictReader(open(path)))
        except OSError:
            raise RunError(f"no voltage file {path}")
        if not rows or "Voltage" not in rows[0]:
            raise RunError(f"{path} holds no node voltages")
        level = 0.0 if rail == "VSS" else supply
        drops[rail] = [(row["Instance"], float(row["X location"]), float(row["Y location"]),
                        abs(float(row["Voltage"]) - level) * 1e3) for row in rows]
    return drops


def read_report(path):
    """The ir check's item for each rail: its limit, worst drop, worst node and verdict."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError):
        raise RunError(f"no sign-off report {path}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise RunError(f"{path} has no ir check")
    items = {}
    for item in check["items"]:
        match = re.match(r"drop/(\S+)", item["name"])
        figures = re.search(r"at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
        if match and figures:
            items[match.group(1)] = {"limit_pct": float(figures.group(1)), "mv": float(figures.group(2)),
                                     "node": figures.group(3), "x": float(figures.group(4)),
                                     "y": float(figures.group(5)), "status": item["status"]}
    missing = [rail for rail in RAILS if rail not in items]
    if missing:
        raise RunError(f"{path} has no drop item for {', '.join(missing)}")
    return items


def read_sources(path):
    """Feed points of each rail, with the pad that each one serves where the file names it."""
    text = open(path).read()
    power = tomllib.loads(text).get("power", {}).get("sources", {})
    names = re.findall(r'\[\s*"[^"]+"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]\s*,?\s*#\s*(\S+?)[,\s]', text + "\n")
    labels = {(float(x), float(y)): name for x, y, name in names}
    return {rail: [(x, y, labels.get((x, y), "")) for _, x, y in power.get(rail, [])] for rail in RAILS}


def read_floorplan(def_path, sram_lef_dir):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                       text).groups()]
    macros = []
    for master, x, y, orient in re.findall(r"- \S+ (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                                           text):
        lef = open(f"{sram_lef_dir}/{master}.lef").read()
        width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))
    return die, macros


def nearest_source(x, y, sources):
    sx, sy, name = min(sources, key=lambda source: math.hypot(source[0] - x, source[1] - y))
    return f"``{name}``" if name else f"({sx:.0f}, {sy:.0f}) um", math.hypot(sx - x, sy - y)


def draw(drops, items, sources, die, macros, top_mv, path):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop_map")
    levels = [layout.layer(level, 0) for level in range(len(PALETTE))]
    die_layer, macro_layer, source_layer, worst_layer, text_layer = (
        layout.layer(number, 0) for number in (DIE_LAYER, MACRO_LAYER, SOURCE_LAYER, WORST_LAYER, TEXT_LAYER))
    width, height = die[2] - die[0], die[3] - die[1]
    text_size = width / 14

    # one panel per rail, each node's bin at its worst drop
    for panel, rail in enumerate(RAILS):
        shift = panel * (width + PANEL_GAP_UM)
        bins = {}
        for _, x, y, mv in drops[rail]:
            key = (int((x - die[0]) // BIN_UM), int((y - die[1]) // BIN_UM))
            bins[key] = max(bins.get(key, 0.0), mv)
        for (column, row), mv in bins.items():
            level = min(len(PALETTE) - 1, int(mv / top_mv * len(PALETTE)))
            x0 = die[0] + shift + column * BIN_UM
            y0 = die[1] + row * BIN_UM
            cell.shapes(levels[level]).insert(db.DBox(x0, y0, x0 + BIN_UM, y0 + BIN_UM))
        cell.shapes(die_layer).insert(db.DBox(die[0] + shift, die[1], die[2] + shift, die[3]))
        for x, y, macro_width, macro_height in macros:
            cell.shapes(macro_layer).insert(db.DBox(x + shift, y, x + shift + macro_width, y + macro_height))
        for x, y, _ in sources[rail]:
            cell.shapes(source_layer).insert(db.DBox(x + shift - 25, y - 25, x + shift + 25, y + 25))
        x, y, mv = items[rail]["x"], items[rail]["y"], items[rail]["mv"]
        cell.shapes(worst_layer).insert(db.DBox(x + shift - 40, y - 40, x + shift + 40, y + 40))
        cell.shapes(text_layer).insert(db.DText(f"{rail}, worst {mv:.2f} mV",
                                                db.DTrans(db.DVector(die[0] + shift, die[3] + 60)), text_size, 0))

    # legend
    legend_x = die[0] + 2 * width + PANEL_GAP_UM + 120
    step = height / (len(PALETTE) + 2)
    for level in range(len(PALETTE)):
        y0 = die[1] + level * step
        cell.shapes(levels[level]).insert(db.DBox(legend_x, y0, legend_x + 120, y0 + step * 0.8))
        low, high = top_mv * level / len(PALETTE), top_mv * (level + 1) / len(PALETTE)
        cell.shapes(text_layer).insert(db.DText(f"{low:.2f}-{high:.2f} mV",
                                                db.DTrans(db.DVector(legend_x + 160, y0)), text_size * 0.6, 0))
    cell.shapes(source_layer).insert(db.DBox(legend_x + 35, die[3] - 2 * step, legend_x + 85, die[3] - 2 * step + 50))
    cell.shapes(text_layer).insert(db.DText("feed point", db.DTrans(db.DVector(legend_x + 160, die[3] - 2 * step)),
                                            text_size * 0.6, 0))
    cell.shapes(worst_layer).insert(db.DBox(legend_x + 20, die[3] - step, legend_x + 100, die[3] - step + 80))
    cell.shapes(text_layer).insert(db.DText("worst node", db.DTrans(db.DVector(legend_x + 160, die[3] - step)),
                                            text_size * 0.6, 0))

    # rendering
    view = lay.LayoutView()
    for key, value in (("grid-visible", "false"), ("background-color", "#ffffff"), ("text-visible", "true"),
                       ("text-font", "1"), ("apply-text-trans", "true"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()

    def show(number, fill, frame, pattern, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color, node.frame_color, node.text_color = fill, frame, frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for level, color in enumerate(PALETTE):
        show(level, color, color, 0)
    show(MACRO_LAYER, 0x808080, 0x606060, 1)
    show(DIE_LAYER, 0x000000, 0x000000, 1, 2)
    show(SOURCE_LAYER, 0x1f4e9c, 0x1f4e9c, 0)
    show(WORST_LAYER, 0xd00000, 0xd00000, 1, 3)
    show(TEXT_LAYER, 0x000000, 0x000000, 1)
    view.max_hier()
    frame = db.DBox(die[0] - 40, die[1] - 40, legend_x + 1100, die[3] + 100 + text_size)
    view.zoom_box(frame)
    view.save_image(path, 1000, round(1000 * frame.height() / frame.width()))


def drop_block(drops, items, sources, power_mw, supply, run):
    limit_pct = items["VDD"]["limit_pct"]
    supply_mv = supply * 1e3
    rows = [("Rail", "Drop at full load", "At 1.25 times", "Worst node", "Nearest feed point")]
    for rail in RAILS:
        mv = max(node[3] for node in drops[rail])
        name, x, y = items[rail]["node"], items[rail]["x"], items[rail]["y"]
        if not sources[rail]:
            raise RunError(f"no feed points of {rail} in the sources file")
        pad, distance = nearest_source(x, y, sources[rail])
        share = mv / supply_mv * 100
        rows.append((rail, f"{mv:.2f} mV ({share:.2f}%)", f"{mv * LOAD_FACTOR:.2f} mV ({share * LOAD_FACTOR:.2f}%)",
                     f"``{name}`` at ({x:.0f}, {y:.0f}) um",
                     f"{pad}, {distance:.0f} um away"))
    rows.append(("Limit", f"{supply_mv * limit_pct / 100:.1f} mV ({limit_pct:g}%)",
                 f"{supply_mv * limit_pct * LOAD_FACTOR / 100:.1f} mV ({limit_pct * LOAD_FACTOR:g}%)", "", ""))
    table = rst_table(rows)
    verdicts = ", ".join(f"{rail} {items[rail]['status']}" for rail in RAILS)
    return textwrap.wrap(f"The drop rests on {power_mw:.1f} mW of cells and SRAMs, the pads left out, from {run}. "
                         f"The check's verdict was {verdicts}.", 79, break_on_hyphens=False) + [""] + table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--sources", required=True, help="TOML file with the run's [power] sources")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sram-lef-dir", required=True)
    parser.add_argument("--run", required=True, help="how the document names the run")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--document", help="document whose drop block is rewritten")
    parser.add_argument("--block", default="generated by scripts/drop_map.py",
                        help="name of the document's block to rewrite")
    args = parser.parse_args()

    try:
        supply, power_mw = rail_log(args.ir)
        drops = rail_drops(args.ir, supply)
        items = read_report(args.report)

        # The node voltages must give the check's own worst drop, or they belong to another run.
        for rail in RAILS:
            worst = max(mv for *_, mv in drops[rail])
            if abs(worst - items[rail]["mv"]) > 0.01:
                raise RunError(f"{rail}: the node voltages give {worst:.3f} mV, the check {items[rail]['mv']} mV")

        sources = read_sources(args.sources)
        die, macros = read_floorplan(args.def_file, args.sram_lef_dir)
        top_mv = max(max(mv for *_, mv in drops[rail]) for rail in RAILS)
        draw(drops, items, sources, die, macros, top_mv, args.picture)
        block = drop_block(drops, items, sources, power_mw, supply, args.run)
        if args.document:
            replace_block(args.document, args.block, block)
    except (RunError, MissingFigure, OSError, ValueError) as problem:
        print(f"drop map: {problem}", file=sys.stderr)
        sys.exit(1)
    print("\n".join(block))


if __name__ == "__main__":
    main()
