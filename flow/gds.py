#!/usr/bin/env python3
"""GDS of sfm_chip: the routed DEF with the kit's cell layouts, and metal and active fill."""

import argparse
import os
import subprocess
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
          "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

LEF_FILES = [os.path.join(PLATFORM, "lef", name) for name in
             ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
LEF_FILES += [os.path.join(KIT, "sg13g2_sram", "lef", f"{macro}.lef") for macro in MACROS]
CELL_LAYOUTS = [os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
                os.path.join(KIT, "sg13g2_io", "gds", "sg13g2_io.gds"),
                os.path.join(PLATFORM, "gds", "bondpad_70x70.gds")]
CELL_LAYOUTS += [os.path.join(KIT, "sg13g2_sram", "gds", f"{macro}.gds") for macro in MACROS]

# Fill layers: drawing layer, filler datatype, tile size, space between tiles and least space
# to the layer's own shapes (um). Metal tiles stay under the 5 um filler width (MFil.a2) and
# TopMetal tiles under 10 um (TMxFil.a1).
GRID = 5
DRAWING = 0
FILLER = 22
NOFILL = 23
METAL_FILL = {
    "Metal1": (8, 5.0, 1.2, 0.45),
    "Metal2": (10, 5.0, 1.2, 0.45),
    "Metal3": (30, 5.0, 1.2, 0.45),
    "Metal4": (50, 5.0, 1.2, 0.45),
    "Metal5": (67, 5.0, 1.2, 0.45),
    "TopMetal1": (126, 8.0, 3.0, 3.2),
    "TopMetal2": (134, 8.0, 3.0, 3.2),
}

# After the large tiles, the gaps between routed wires take fill pieces cut from the free area
# itself: opened to the least filler width (1 um, MnFil.a1), then cut on a die-wide grid of
# 5 um cells with 0.45 um lanes, which keeps each piece under the 5 um filler width (MFil.a2)
# and apart from its neighbours (MnFil.b). The grid is worked in blocks of whole cells, and only
# blocks under 35% covered take it: with every block under half covered, Metal4 reached 62.3%
# of the die against the 60% global maximum (M4.k), while 35% keeps every layer under 56% and
# every 800 um window above 32%.
GAP_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
GAP_SPACE = 0.45
GAP_WIDTH = 1.01
GAP_CELL = 5.0
GAP_BLOCK_CELLS = 73
GAP_BLOCK_TARGET = 0.35
FILLER_WIDTH = 1.0
FILLER_SPACE = 0.42

# Windows of the density rules (MFil.h, 800 um windows stepped by 400 um)
WINDOW = 800.0
WINDOW_STEP = 400.0

# Activ and GatPoly fill goes only where no cell stands, since it must keep 1 um from NWell and
# 1.1 um from contacts and gates (AFil.c, AFil.d, GFil.d, GFil.e). A tile of each, side by side,
# makes one pattern, so that both layers reach their global density (35% and 15%) from the same
# free area around the core.
ACTIV, GATPOLY, NWELL, CONT = 1, 5, 31, 6
ACTIV_TILE = 5.0
GATPOLY_TILE = 5.0
FRONT_END_SPACE = 1.2
SMALL_TILE = 1.6

# Fill keeps this far from the die edge, 5.6 um inside the seal ring (Seal.b asks 4.9 um).
EDGE_MARGIN = 42.0


def merge(arguments):
    for path in LEF_FILES + CELL_LAYOUTS + [arguments.def_file, arguments.map_file]:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map_file
    config.lef_files = LEF_FILES
    config.macro_layout_files = CELL_LAYOUTS
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Every placed cell must come with its layout, not a bare abstract.
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).bbox().empty()})
    if empty:
        sys.exit(f"gds: cells without layout: {', '.join(empty)}")
    print(f"gds: {top.name}, {top.child_instances()} instances, die {top.dbbox()}")
    layout.write(arguments.merged)
    return top.dbbox()


def seal(arguments, die):
    """The kit's seal ring, put into the top cell by its own script."""
    script = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "scripts", "sealring.py")
    environment = dict(os.environ, PDK="ihp-sg13g2",
                       KLAYOUT_PATH=os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout"))
    # The ring's PCell takes its width along y, so the die's height goes in as the width.
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", script, "-rd", f"input={arguments.merged}",
                    "-rd", f"output={arguments.sealed}", "-rd", f"width={die.height()}",
                    "-rd", f"height={die.width()}"], env=environment, check=True)
    layout = db.Layout()
    layout.read(arguments.sealed)
    rings = [layout.cell(instance.cell_index) for instance in layout.top_cell().each_inst()
             if layout.cell(instance.cell_index).name.startswith("sealring")]
    if len(layout.top_cells()) != 1 or len(rings) != 1 or rings[0].dbbox() != die:
        sys.exit(f"gds: the seal ring does not match the die {die}")


def tile_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layer).insert(db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)))
    return cell


def fill_layer(top, region, cell, width, height, space):
    dbu = top.layout().dbu
    footprint = db.Box(0, 0, round((width + space) / dbu), round((height + space) / dbu))
    # The footprint carries the space on its upper and right sides, so the tiles keep it to
    # each other; the region has already been shrunk by the space to other shapes.
    top.fill_region(region, cell.cell_index(), footprint, None)


def density(layout, top, layer, die):
    shapes = db.Region(top.begin_shapes_rec(layout.layer(layer, DRAWING)))
    shapes += db.Region(top.begin_shapes_rec(layout.layer(layer, FILLER)))
    return shapes.merged().area() / die.area()


def outlines(layout, top):
    """Bond pads and macros keep their own metal, and every cell its own front end. Metal fill
    goes over the pad cells, away from their nofill marks."""
    pads = db.Region()
    macros = db.Region()
    cells = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        name = layout.cell(instance.cell_index).name
        if name.startswith("sealring") or name.startswith("fill_"):
            continue
        if name.startswith("bondpad"):
            pads.insert(box)
        elif name.startswith("RM_IHPSG13"):
            macros.insert(box)
        cells.insert(box)
    return pads.merged(), macros.merged(), cells.merged()


def gap_fill(top, filler, drawn, free, extent):
    dbu = top.layout().dbu
    space = round(GAP_SPACE / dbu)
    half = round(GAP_WIDTH / 2 / dbu)
    cell = round(GAP_CELL / dbu)
    pitch = cell + space
    block = GAP_BLOCK_CELLS * pitch
    # The large tiles still sit off the 5 nm grid here: keep one grid step more from them, and
    # snap the pieces, which were opened 10 nm wider than the least width.
    placed = db.Region(top.begin_shapes_rec(filler))
    gaps = free - placed.sized(space + GRID)
    covered = (drawn + placed).merged()
    count = 0
    for x in range(0, extent.right, block):
        for y in range(0, extent.top, block):
            window = db.Box(x, y, x + block, y + block)
            if covered.area(window) >= GAP_BLOCK_TARGET * window.area():
                continue
            local = gaps & db.Region(window.enlarged(2 * half, 2 * half))
            local = local.sized(-half).sized(half)
            if local.is_empty():
                continue
            cells = db.Region()
            for column in range(GAP_BLOCK_CELLS):
                for row in range(GAP_BLOCK_CELLS):
                    cells.insert(db.Box(x + column * pitch, y + row * pitch,
                                        x + column * pitch + cell, y + row * pitch + cell))
            pieces = (local & cells).sized(-half).sized(half).snapped(GRID, GRID).merged()
            neighbours = (drawn + placed) & db.Region(window.enlarged(pitch, pitch))
            pieces = rule_clean(pieces, neighbours, dbu)
            count += pieces.count()
            top.shapes(filler).insert(pieces)
    return count


def rule_clean(pieces, neighbours, dbu):
    """The pieces that break no filler rule, measured as the deck measures them.

    Two offset parts of one piece can meet at a corner less than the least width apart, and a
    piece beside a pad's slanted metal can come nearer than the space, since the keep-out
    was sized with cut corners. Such pieces are dropped whole (MnFil.a1, MnFil.b, MFil.c)."""
    width = round(FILLER_WIDTH / dbu)
    space = round(FILLER_SPACE / dbu)
    euclidian = db.Metrics.Euclidian
    markers = db.Region()
    markers += pieces.width_check(width, False, euclidian).polygons(1)
    markers += pieces.space_check(space, False, euclidian).polygons(1)
    markers += neighbours.separation_check(pieces, space, False, euclidian).polygons(1)
    return pieces.not_interacting(markers)


def window_densities(layout, top, die, path):
    """Density of each metal in every 800 um window, split by source, written as a table."""
    dbu = layout.dbu
    size = round(WINDOW / dbu)
    step = round(WINDOW_STEP / dbu)
    half = round(GAP_WIDTH / 2 / dbu)
    origins_x = sorted(set(list(range(0, die.right - size + 1, step)) + [die.right - size]))
    origins_y = sorted(set(list(range(0, die.top - size + 1, step)) + [die.top - size]))
    pads, macros, _cells = outlines(layout, top)
    area = db.Region(die).sized(-round(EDGE_MARGIN / dbu))
    rows = []
    for name, (layer, _tile, _space, keepout) in METAL_FILL.items():
        if name not in GAP_LAYERS:
            continue
        routing = db.Region(top.shapes(layout.layer(layer, DRAWING))).merged()
        drawn = db.Region(top.begin_shapes_rec(layout.layer(layer, DRAWING))).merged()
        filler = db.Region(top.begin_shapes_rec(layout.layer(layer, FILLER))).merged()
        nofill = db.Region(top.begin_shapes_rec(layout.layer(layer, NOFILL)))
        total = (drawn + filler).merged()
        # free area where another piece of the least width would still fit
        blocked = (drawn + nofill + pads + macros).sized(round(keepout / dbu)) + filler.sized(round(GAP_SPACE / dbu))
        unused = (area - blocked).sized(-half).sized(half).merged()
        for x in origins_x:
            for y in origins_y:
                window = db.Box(x, y, x + size, y + size)
                share = lambda region: 100.0 * region.area(window) / window.area()
                rows.append((name, (x + size // 2) * dbu, (y + size // 2) * dbu, share(total), share(routing),
                             share(drawn) - share(routing), share(filler), share(unused)))
    with open(path, "w") as table:
        table.write("layer\tcentre_x_um\tcentre_y_um\ttotal_pct\trouting_pct\tcell_metal_pct\tfill_pct\tfree_unused_pct\n")
        for row in rows:
            table.write("%s\t%.0f\t%.0f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\n" % row)
    for name in GAP_LAYERS:
        layer_rows = [row for row in rows if row[0] == name]
        low = min(layer_rows, key=lambda row: row[3])
        high = max(layer_rows, key=lambda row: row[3])
        print(f"gds: {name} windows {low[3]:.1f}% at ({low[1]:.0f}, {low[2]:.0f}) to {high[3]:.1f}% at ({high[1]:.0f}, {high[2]:.0f})")


def fill(arguments):
    layout = db.Layout()
    layout.read(arguments.sealed)
    top = layout.top_cell()
    dbu = layout.dbu
    die = db.Region(top.bbox())
    area = die.sized(-round(EDGE_MARGIN / dbu))

    pads, macros, cells = outlines(layout, top)

    for name, (layer, tile, space, keepout) in METAL_FILL.items():
        existing = db.Region(top.begin_shapes_rec(layout.layer(layer, DRAWING)))
        existing += db.Region(top.begin_shapes_rec(layout.layer(layer, NOFILL)))
        blocked = existing.sized(round(keepout / dbu)) + pads.sized(round(keepout / dbu))
        if not name.startswith("TopMetal"):
            blocked += macros.sized(round(keepout / dbu))
        free = area - blocked
        cell = tile_cell(layout, f"fill_{name}", layout.layer(layer, FILLER), tile, tile)
        fill_layer(top, free, cell, tile, tile, space)

        if name in GAP_LAYERS:
            drawn = db.Region(top.begin_shapes_rec(layout.layer(layer, DRAWING)))
            gap_fill(top, layout.layer(layer, FILLER), drawn, free, area.bbox())
        print(f"gds: {name} {100 * density(layout, top, layer, die):.1f}%")

    front_end = db.Region()
    for layer in (ACTIV, GATPOLY, NWELL, CONT):
        front_end += db.Region(top.begin_shapes_rec(layout.layer(layer, DRAWING)))
    free = area - cells.sized(round(FRONT_END_SPACE / dbu)) - front_end.sized(round(FRONT_END_SPACE / dbu))
    activ = round(ACTIV_TILE / dbu)
    gatpoly = round(GATPOLY_TILE / dbu)
    space = round(FRONT_END_SPACE / dbu)
    cell = layout.create_cell("fill_front_end")
    cell.shapes(layout.layer(ACTIV, FILLER)).insert(db.Box(0, 0, activ, activ))
    cell.shapes(layout.layer(GATPOLY, FILLER)).insert(db.Box(activ + space, 0, activ + space + gatpoly, activ))
    top.fill_region(free, cell.cell_index(), db.Box(0, 0, activ + gatpoly + 2 * space, activ + space), None)

    # Small tiles take what is left, Activ first since its density is the harder to reach.
    for layer, name in ((ACTIV, "Activ"), (GATPOLY, "GatPoly")):
        placed = db.Region(top.begin_shapes_rec(layout.layer(ACTIV, FILLER)))
        placed += db.Region(top.begin_shapes_rec(layout.layer(GATPOLY, FILLER)))
        gaps = free - placed.sized(space)
        cell = tile_cell(layout, f"fill_{name}", layout.layer(layer, FILLER), SMALL_TILE, SMALL_TILE)
        fill_layer(top, gaps, cell, SMALL_TILE, SMALL_TILE, FRONT_END_SPACE)
    print(f"gds: Activ {100 * density(layout, top, ACTIV, die):.1f}%")
    print(f"gds: GatPoly {100 * density(layout, top, GATPOLY, die):.1f}%")

    for cell in [cell for cell in layout.top_cells() if cell.name.startswith("fill_")]:
        cell.delete()

    # The fill places each piece's tiles to suit the piece, off the 5 nm grid. Moving them down
    # onto it takes under 5 nm of the spaces, which keep 30 nm over the rules.
    for instance in [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith("fill_")]:
        array = instance.cell_inst
        shift = array.trans.disp
        array.trans = db.Trans(array.trans.rot, array.trans.is_mirror(),
                               db.Vector(shift.x - shift.x % GRID, shift.y - shift.y % GRID))
        instance.cell_inst = array
    layout.write(arguments.output)
    window_densities(layout, top, top.bbox(), f"{os.path.splitext(arguments.output)[0]}_density.tsv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="routed DEF")
    parser.add_argument("--map", dest="map_file", default=os.path.join(PLATFORM, "sg13g2.map"))
    parser.add_argument("--output", required=True, help="final GDS")
    parser.add_argument("--density-only", action="store_true", help="count the window densities of the final GDS")
    arguments = parser.parse_args()
    if arguments.density_only:
        layout = db.Layout()
        layout.read(arguments.output)
        window_densities(layout, layout.top_cell(), layout.top_cell().bbox(),
                         f"{os.path.splitext(arguments.output)[0]}_density.tsv")
        return
    if not arguments.def_file:
        parser.error("--def is needed to build the GDS")
    stem = os.path.splitext(arguments.output)[0]
    arguments.merged = f"{stem}_merged.gds"
    arguments.sealed = f"{stem}_sealed.gds"

    die = merge(arguments)
    seal(arguments, die)
    fill(arguments)


if __name__ == "__main__":
    main()
