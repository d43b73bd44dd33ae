#!/usr/bin/env python3
"""Kit DRC of the top metal stack of a die, with the pad cells' own layout.

The pad ring's cells hold TopVia2 arrays and TopMetal2 pins right where the core's supply straps
land on them, so a fault between the two shows only when the pads' layout and the die's are
checked as one. This script copies the die's top metal stack (TopVia1, TopMetal1, TopVia2 and
TopMetal2, every datatype) and the marker layers that the kit's rules on it read (Passiv, IND,
EdgeSeal, dfpad, LBE) into a GDS of its own, with every cell, pad cells included, and runs the
kit's DRC runner on that copy: the main deck with every table and the extra (maximal) deck, at the
kit's default switches but for density, which the die's sign-off judges on the whole GDS. Rules of
the layers below TopVia1 meet empty inputs here and are judged by the die's sign-off alone.

The kit's main deck runs TM2.bR, but as installed it reports no marker even between the 10 um
supply ring lines 3 um apart, so this script also measures TM2.bR itself, by the rule's text in
the kit's table: TopMetal2 lines at least 5.0 um apart where one of them is wider than 5.0 um and
they run side by side for more than 50.0 um, outside IND.

Every marker counts, except those of the recommended pad rules Pad.fR (exit metal of a bond
pad) and Pad.kR (TopVia2 under a pad opening) that lie inside the kit's I/O cells and the bond
pads on them: the kit's I/O cell carries TopVia2 under its own pad opening, and the bond pad
meets the I/O cell's metal within 7 um of its opening on every pad. Those are printed with their
count. The check fails when the runner or a table does not finish, when its report is missing
or unreadable, or on any counted marker, and prints each rule with its count and first places.

    top_stack_drc.py --gds build/sfm_chip_rev4/6_final.gds --top sfm_chip --out DIR [--cores N]
"""

import argparse
import json
import os
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

# GDS layer numbers of the kit's layer table; every datatype of these layers is copied.
TOP_STACK = {125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
MARKERS = {9: "Passiv", 27: "IND", 39: "EdgeSeal", 41: "dfpad", 157: "LBE"}
KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
KIT_PAD_RULES = ("Pad.fR_", "Pad.kR")
KIT_PAD_CELLS = ("sg13g2_IOPad", "bondpad_")


def cut(layout, top, output):
    """Write the top stack and marker layers of cell top and of everything below it."""
    kept = set(TOP_STACK) | set(MARKERS)
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer not in kept:
            layout.delete_layer(index)
    cell = layout.cell(top)
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[f"{info.layer}/{info.datatype}"] = sum(1 for _ in cell.begin_shapes_rec(index).each())
    layout.write(str(output))
    return counts


def tm2_br(layout, top):
    """TM2.bR measured by its text in the kit's table: [(x, y) um of each marker]."""
    rules = json.loads((KIT_DRC / "rule_decks" / "sg13g2_tech_default.json").read_text())
    rules = rules.get("drc_rules", rules)
    space, width, run = (round(float(rules[key]) / layout.dbu) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
    cell = layout.cell(top)

    def region(number):
        index = layout.find_layer(number, 0)
        return db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))

    metal = (region(134) - region(27)).merged()
    wide_edges = metal.sized(-width // 2).sized(width // 2).edges()
    pairs = metal.space_check(space, False, db.Metrics.Projection, None, run + 1, None)
    places = []
    for pair in pairs.each():
        if (db.Edges([pair.first]) & wide_edges).is_empty() and (db.Edges([pair.second]) & wide_edges).is_empty():
            continue
        box = pair.bbox()
        places.append(((box.left + box.right) / 2 * layout.dbu, (box.bottom + box.top) / 2 * layout.dbu))
    return places


def pad_footprints(layout, top):
    """The boxes (um) of the kit's I/O cells and bond pads placed in cell top."""
    boxes = db.Region()
    for instance in layout.cell(top).each_inst():
        if instance.cell.name.startswith(KIT_PAD_CELLS):
            boxes.insert(instance.bbox())
    return boxes.merged()


def read_report(report, top):
    """[(rule, cell, (x, y) um or None)] of every marker in a KLayout report database."""
    try:
        root = ET.parse(report).getroot()
    except (ET.ParseError, OSError) as error:
        sys.exit(f"top_stack_drc: cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        sys.exit(f"top_stack_drc: {report} has no items section")
    found = []
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").split(":")[0]
        if not rule or not cell:
            sys.exit(f"top_stack_drc: an item without a rule or cell in {report}")
        place = None
        for value in item.iter("value"):
            text = (value.text or "").split(":", 1)[-1]
            for mark in "();,|":
                text = text.replace(mark, " ")
            try:
                numbers = [float(n) for n in text.split()]
            except ValueError:
                sys.exit(f"top_stack_drc: unread marker value {value.text!r} in {report}")
            if len(numbers) >= 4 and len(numbers) % 2 == 0:
                xs, ys = numbers[0::2], numbers[1::2]
                place = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
                break
        found.append((rule, cell, place))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cores", type=int, default=4)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in list(out.glob("*.lyrdb")) + list(out.glob("*.log")):
        old.unlink()

    layout = db.Layout()
    layout.read(arguments.gds)
    if not layout.has_cell(arguments.top):
        sys.exit(f"top_stack_drc: {arguments.gds} has no cell {arguments.top}")
    copy = out / f"{arguments.top}_top_stack.gds"
    counts = cut(layout, arguments.top, copy)
    print(f"top_stack_drc: {copy} holds (layer/datatype shapes) "
          + ", ".join(f"{layer} {n}" for layer, n in sorted(counts.items())))
    for number, name in TOP_STACK.items():
        if counts.get(f"{number}/0", 0) == 0:
            sys.exit(f"top_stack_drc: the die has no {name} shapes; is {arguments.gds} the whole die?")
    footprints = pad_footprints(layout, arguments.top)
    if footprints.is_empty():
        sys.exit(f"top_stack_drc: {arguments.gds} holds no I/O cell or bond pad of the kit")

    runner = [sys.executable, str(KIT_DRC / "run_drc.py"), f"--path={copy}", f"--topcell={arguments.top}",
              f"--run_dir={out}", f"--mp={arguments.cores}", "--no_density"]
    print("top_stack_drc: " + " ".join(runner))
    with open(out / "runner.log", "w") as log:
        status = subprocess.run(runner, stdout=log, stderr=subprocess.STDOUT).returncode
    logs = sorted(p for p in out.glob(f"{copy.stem}_{arguments.top}_*.log"))
    tables = {p.stem[len(f"{copy.stem}_{arguments.top}_"):] for p in logs}
    for needed in ("sg13g2_maximal", "topvia1", "topmetal1", "topvia2", "topmetal2", "topmetal1filler",
                   "topmetal2filler", "pad", "passiv", "sealring", "metalslits"):
        if needed not in tables:
            sys.exit(f"top_stack_drc: no log of {needed} (runner exit {status}); see {out}/runner.log")
    unfinished = [p.name for p in logs if "completed in" not in p.read_text(errors="replace")]
    if unfinished:
        sys.exit(f"top_stack_drc: unfinished: {', '.join(unfinished)} (runner exit {status})")
    merged = out / f"{copy.stem}_{arguments.top}_full.lyrdb"
    if not merged.exists():
        sys.exit(f"top_stack_drc: the runner wrote no merged report {merged.name} (exit {status})")
    found = read_report(merged, arguments.top)
    print(f"top_stack_drc: {len(logs)} deck runs finished ({len(tables) - 1} main tables and the extra deck), "
          f"runner exit {status}, {len(found)} markers in {merged.name}")
    if status not in (0, 1) or (status == 0) != (not found):
        sys.exit(f"top_stack_drc: runner exit {status} does not match the {len(found)} markers of its report")
    for place in tm2_br(layout, arguments.top):
        found.append(("TM2.bR (measured)", arguments.top, place))

    counted, kit = {}, {}
    for rule, cell, place in found:
        own_pad = rule.startswith(KIT_PAD_RULES) and (
            cell.startswith(KIT_PAD_CELLS) or (cell == arguments.top and place is not None and footprints.interacting(
                db.Region(db.Box(round(place[0] / layout.dbu), round(place[1] / layout.dbu),
                                 round(place[0] / layout.dbu) + 1, round(place[1] / layout.dbu) + 1))).count() > 0))
        (kit if own_pad else counted).setdefault(rule, []).append((cell, place))

    def show(rule, places):
        shown = "; ".join(("(%.2f, %.2f)" % place if place else "(place unread)") + ("" if cell == arguments.top else f" in {cell}")
                          for cell, place in places[:4])
        return f"{rule}: {len(places)} markers, at {shown}{' and more' if len(places) > 4 else ''}"

    for rule, places in sorted(kit.items()):
        print(f"top_stack_drc: not counted, inside the kit's I/O cells and bond pads: {show(rule, places)}")
    for rule, places in sorted(counted.items()):
        print(f"top_stack_drc: {show(rule, places)}")
    if counted:
        sys.exit(f"top_stack_drc: FAIL, {sum(len(p) for p in counted.values())} markers of {len(counted)} rules "
                 f"on the top metal stack of {arguments.top} in {arguments.gds}")
    print(f"top_stack_drc: PASS, no marker outside the kit's pad cells on the top metal stack of {arguments.top} "
          f"in {arguments.gds}")


if __name__ == "__main__":
    main()
