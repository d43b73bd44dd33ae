#!/usr/bin/env python3
"""Picture of the final layout: cells, macros, pads, the fuse keep-out, the spare islands, the spares that metal revisions used and marked windows."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEF_FILES = [os.path.join(PLATFORM, "lef", name) for name in
             ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
LEF_FILES += [os.path.join(KIT, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
              for size in ("64x64", "512x64", "512x32", "256x64")]

# layer, fill, frame, dither pattern, frame width
STYLES = {
    "cells": (1, 0x9ccc65, 0x9ccc65, 0, 0),
    "clock": (2, 0xf9a825, 0xf9a825, 0, 0),
    "macros": (3, 0x4f7fbf, 0x1a3d6e, 0, 1),
    "pads": (4, 0xe8a0c0, 0xb05080, 0, 1),
    "keepout": (5, 0x8d6e63, 0x5d4037, 5, 2),
    "core": (6, 0x000000, 0x606060, 1, 1),
    "windows": (7, 0xd32f2f, 0xd32f2f, 1, 3),
    "labels": (8, 0x000000, 0x000000, 1, 1),
    "spares": (9, 0x7b1fa2, 0x4a0072, 0, 1),
    "used": (10, 0xff1744, 0xb71c1c, 0, 1),
}


def macro_sizes():
    """Footprints of the LEF macros, since the DEF reader draws no outline of its own for them."""
    sizes = {}
    for path in LEF_FILES:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def spare_cells(path):
    """Instances of the spare map (spare islands and hook ties) by name, with their island."""
    cells = {}
    if path:
        for line in open(path):
            words = line.split()
            if len(words) == 5 and not line.startswith("#"):
                cells[words[0].replace("\\", "")] = words[4]
    return cells


def used_spares(path):
    """Spare cells that metal revisions used (instance cell island revision), with their revisions."""
    used = {}
    if path:
        for line in open(path):
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if len(words) != 4 or not words[3].isdigit():
                raise SystemExit(f"layout_picture: {path}: '{line.strip()}' is not instance cell island revision")
            used.setdefault(words[0].replace("\\", ""), []).append(int(words[3]))
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--window", action="append", default=[],
                        help="marked window as 'LABEL:X0,Y0,X1,Y1' in um")
    parser.add_argument("--spares", help="spare map (instance cell x y island); its islands are drawn in their own colour")
    parser.add_argument("--used-spares", help="used spares (instance cell island revision); drawn over their islands")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = LEF_FILES
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_placement_blockages = True
    config.instance_property_name = 1
    source = db.Layout()
    source.read(arguments.def_file, options)
    top = source.top_cell()
    dbu = source.dbu

    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("sfm_chip")
    layers = {name: picture.layer(style[0], 0) for name, style in STYLES.items()}
    sizes = macro_sizes()
    spares = spare_cells(arguments.spares)
    used = used_spares(arguments.used_spares)
    used_boxes = {}
    islands = {}

    def footprint(instance, name):
        width, height = sizes[name]
        return db.Box(0, 0, round(width / dbu), round(height / dbu)).transformed(instance.cell_inst.trans)

    # instances by kind; clock buffers and gates in their own colour
    rows = db.Region()
    for instance in top.each_inst():
        name = source.cell(instance.cell_index).name
        if name not in sizes:
            continue
        box = footprint(instance, name)
        instance_name = str(instance.property(1) or "").replace("\\", "")
        if instance_name in spares:
            # each island as one block, a little larger than its cells, so that it shows at the
            # picture's scale; each hook tie on its own
            key = spares[instance_name] if spares[instance_name] != "hook" else "hook " + instance_name
            islands[key] = islands.get(key, db.Box()) + box
            if instance_name in used:
                used_boxes[instance_name] = box
            rows.insert(box)
            continue
        if name.startswith("RM_IHPSG13"):
            canvas.shapes(layers["macros"]).insert(box)
            path = str(instance.property(1) or "").split(".")
            owner = next((part for part in reversed(path) if part not in ("u_sram", "u_macro", "u_ram")), "")
            text = db.Text(owner, db.Trans(db.Point(box.left + round(10 / dbu), box.center().y - round(14 / dbu))))
            text.size = round(28 / dbu)
            canvas.shapes(layers["labels"]).insert(text)
        elif name.startswith("sg13g2_IOPad") or name.startswith("bondpad") or name.startswith("sg13g2_Corner") \
                or name.startswith("sg13g2_Filler"):
            canvas.shapes(layers["pads"]).insert(box)
        elif re.match(r"sg13g2_(fill|decap)", name):
            continue
        elif re.match(r"sg13g2_(buf|inv)_(8|16)|sg13g2_(s)?lgcp", name):
            canvas.shapes(layers["clock"]).insert(box)
        else:
            canvas.shapes(layers["cells"]).insert(box)
        if not re.match(r"RM_IHPSG13|sg13g2_IOPad|bondpad|sg13g2_Corner|sg13g2_Filler", name):
            rows.insert(box)

    for island, box in islands.items():
        canvas.shapes(layers["spares"]).insert(box.enlarged(round(4 / dbu)))
    if arguments.spares:
        hooks = sum(1 for key in islands if key.startswith("hook "))
        print(f"spares: {len(islands) - hooks} islands and {hooks} hook ties of {len(spares)} mapped cells drawn")

    # used spares over their islands, a little larger again so that a single cell shows
    for box in used_boxes.values():
        canvas.shapes(layers["used"]).insert(box.enlarged(round(3 / dbu)))
    if arguments.used_spares:
        missing = sorted(set(used) - set(used_boxes))
        if missing:
            raise SystemExit(f"layout_picture: used spares not in the spare map or the DEF: {' '.join(missing[:5])}")
        revisions = sorted({revision for entries in used.values() for revision in entries})
        counts = ", ".join(f"revision {revision} {sum(revision in entries for entries in used.values())}"
                           for revision in revisions)
        print(f"used spares: {len(used_boxes)} cells drawn ({counts})")

    blockage = source.find_layer(db.LayerInfo("PLACEMENT_BLK"))
    if blockage is not None:
        canvas.shapes(layers["keepout"]).insert(db.Region(top.shapes(blockage)))

    canvas.shapes(layers["core"]).insert(db.Box(rows.bbox()))

    for window in arguments.window:
        label, coordinates = window.split(":")
        x0, y0, x1, y1 = (round(float(value) / dbu) for value in coordinates.split(","))
        frame = db.Region(db.Box(x0, y0, x1, y1)) - db.Region(db.Box(x0, y0, x1, y1).enlarged(-round(4 / dbu)))
        canvas.shapes(layers["windows"]).insert(frame)
        text = db.Text(label, db.Trans(db.Point(x0 + round(12 / dbu), y1 - round(40 / dbu))))
        text.size = round(36 / dbu)
        canvas.shapes(layers["labels"]).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "36")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, (number, fill, frame, dither, width) in STYLES.items():
        node = lay.LayerProperties()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(top.dbbox()).enlarged(20, 20))
    die = top.dbbox()
    height = round(arguments.width * die.height() / die.width())
    view.save_image(arguments.output, arguments.width, height)
    print(f"picture: {arguments.output}, {arguments.width} x {height} px")


if __name__ == "__main__":
    main()
