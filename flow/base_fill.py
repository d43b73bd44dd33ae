"""Puts the base's Activ and GatPoly fill into the GDS of a metal revision.

flow/gds.py keeps its front-end fill away from every instance of the top cell, and the routing
vias of the DEF are instances too, so a rerouted net near the core's edge moves a fill square on
GatPoly or Activ. A metal revision must keep the base's masks below Metal1, so its own front-end
fill is dropped and the base's is copied in. Both GDS files hold the same cells in the same
places, so the copied fill keeps its spaces to them.
"""
import argparse
import sys

import klayout.db as db

# Activ and GatPoly, fill datatype
FRONT_END_FILL = ((1, 22), (5, 22))


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"base_fill: cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"base_fill: {path} has {len(layout.top_cells())} top cells, not one")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base's final GDS")
    parser.add_argument("--gds", required=True, help="the revision's final GDS, rewritten in place")
    arguments = parser.parse_args()

    base = read(arguments.base)
    revision = read(arguments.gds)
    if base.top_cell().bbox() != revision.top_cell().bbox() or base.dbu != revision.dbu:
        sys.exit("base_fill: the two GDS files do not have the same die")

    for layer, datatype in FRONT_END_FILL:
        target = revision.layer(layer, datatype)
        before = db.Region(revision.top_cell().begin_shapes_rec(target)).merged()
        revision.clear_layer(target)
        fill = db.Region(base.top_cell().begin_shapes_rec(base.layer(layer, datatype)))
        revision.top_cell().shapes(target).insert(fill)
        after = fill.merged()
        changed = (before ^ after).merged().area() * revision.dbu * revision.dbu
        print(f"base_fill: {layer}/{datatype} takes the base's {after.count()} pieces, "
              f"{changed:.3f} um2 differed from the revision's own fill")

    # fill cells left empty by the clear
    for cell in [cell for cell in revision.each_cell() if cell.name.startswith("fill_") and cell.bbox().empty()]:
        cell.delete()
    revision.write(arguments.gds)


if __name__ == "__main__":
    main()
