"""Compares two GDS files of one die layer by layer and lists the masks that differ.

A mask is one GDS layer number; its drawing, fill and pin datatypes all go onto it. Text
datatypes carry no geometry and are left out. The changed area of a layer is the area of the
XOR of the two files' shapes on it, merged over the datatypes that go onto the mask.
"""
import argparse
import sys

import klayout.db as kdb

# layer numbers of the kit's layer map, for the names in the report
LAYER_NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD",
    19: "Via1", 29: "Via2", 30: "Metal3", 31: "NWell", 46: "PWell", 49: "Via3", 50: "Metal4",
    51: "HeatRes", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
    134: "TopMetal2",
}
TEXT_DATATYPE = 25


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit("mask_compare: cannot read %s: %s" % (path, error))
    if layout.top_cells() == [] or len(layout.top_cells()) != 1:
        sys.exit("mask_compare: %s has %d top cells, not one" % (path, len(layout.top_cells())))
    return layout


def mask_regions(layout, store):
    """Deep regions of each layer number, over the datatypes that make the mask."""
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == TEXT_DATATYPE:
            continue
        region = kdb.Region(top.begin_shapes_rec(index), store)
        if info.layer in regions:
            regions[info.layer] += region
        else:
            regions[info.layer] = region
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="GDS of the earlier revision")
    parser.add_argument("--after", required=True, help="GDS of the later revision")
    parser.add_argument("--out", help="report file, printed as well")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    before = read(arguments.before)
    after = read(arguments.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit("mask_compare: database units differ (%g and %g)" % (before.dbu, after.dbu))
    store = kdb.DeepShapeStore()
    store.threads = arguments.threads
    before_regions = mask_regions(before, store)
    after_regions = mask_regions(after, store)

    lines = [
        "Masks of %s against %s, written by scripts/mask_compare.py" % (arguments.after, arguments.before),
        "%-6s %-10s %14s %14s %8s" % ("layer", "name", "changed_um2", "shapes_after", "differs"),
    ]
    differing = []
    for layer in sorted(set(before_regions) | set(after_regions)):
        empty = kdb.Region()
        old = before_regions.get(layer, empty)
        new = after_regions.get(layer, empty)
        changed = (old ^ new).merged()
        area = changed.area() * before.dbu * before.dbu
        name = LAYER_NAMES.get(layer, "-")
        differs = not changed.is_empty()
        if differs:
            differing.append(name if name != "-" else str(layer))
        lines.append("%-6d %-10s %14.3f %14d %8s" % (layer, name, area, new.count(), "yes" if differs else "no"))
    lines.append("%d masks differ: %s" % (len(differing), " ".join(differing) if differing else "none"))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
