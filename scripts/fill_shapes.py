"""Grounded metal for extraction with fill"""

import argparse
import sys
import time

import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FILL_DATATYPE = 22
DRAWN_DATATYPES = (0, 2, FILL_DATATYPE)


def open_gds(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"fill shapes: no cell {top_name} in {path}")
    return layout, top


def layer_region(layout, cell, number, datatypes, leave_out=()):
    """Every shape of a layer below a cell, merged, on the given datatypes, without the named cells' own."""
    region = db.Region()
    skipped = [index for index in (layout.cell_by_name(name) for name in leave_out) if index is not None]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype not in datatypes:
            continue
        shapes = cell.begin_shapes_rec(index)
        if skipped:
            shapes.unselect_cells(skipped)
        region.insert(shapes)
    return region.merged()


def instances(layout, top, name):
    found = [instance for instance in top.each_inst() if instance.cell.name == name]
    if not found:
        sys.exit(f"fill shapes: no instance of {name} in {top.name}")
    return found


def write_boxes(output, name, region, dbu):
    """Write a merged region as boxes in database units, and return their number."""
    count = 0
    for polygon in region.each():
        pieces = [polygon] if polygon.is_box() else list(db.Region(polygon).decompose_trapezoids_to_region().each())
        for piece in pieces:
            if not piece.is_box():
                sys.exit(f"fill shapes: {name} has a piece that is no box at {piece.bbox()}")
            box = piece.bbox()
            output.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
    return count


def run(arguments):
    start = time.time()
    level, level_top = open_gds(arguments.gds, arguments.level)
    upper, upper_top = open_gds(arguments.top_gds, "dpp_top")
    if abs(level.dbu - 0.001) > 1e-12 or abs(upper.dbu - 0.001) > 1e-12:
        sys.exit("fill shapes: the GDS files must have 1 nm units, those of the layout database")
    regions = {name: db.Region() for name in LAYERS}

    # Take the level's own fill
    for name in arguments.fill:
        fill = db.Region(level_top.shapes(level.layer(LAYERS[name], FILL_DATATYPE))).merged()
        if fill.is_empty():
            sys.exit(f"fill shapes: {arguments.level} has no {name} fill")
        print(f"fill shapes: {arguments.level} {name} fill {fill.count()} shapes")
        regions[name] += fill

    # Take the top's metal over each tile into the tile's frame, all copies together
    if arguments.level == "dpp_tile":
        for name in arguments.above:
            metal = layer_region(upper, upper_top, LAYERS[name], DRAWN_DATATYPES, leave_out=["dpp_tile"])
            for instance in instances(upper, upper_top, "dpp_tile"):
                over = metal & db.Region(instance.bbox())
                regions[name] += over.transformed(instance.cplx_trans.inverted())
            print(f"fill shapes: {name} of the top over the four tiles, wires and fill")

    # Take the tiles' metal below the top's wires into the top's frame
    if arguments.level == "dpp_top":
        tile = upper.cell("dpp_tile")
        for name in arguments.below:
            metal = layer_region(upper, tile, LAYERS[name], DRAWN_DATATYPES)
            for instance in instances(upper, upper_top, "dpp_tile"):
                regions[name] += metal.transformed(instance.cplx_trans)
            print(f"fill shapes: {name} of the four tiles, wires and fill")

    # Write the boxes
    total = 0
    with open(arguments.out, "w") as output:
        for name, region in regions.items():
            count = write_boxes(output, name, region.merged(), level.dbu)
            if count:
                print(f"fill shapes: {arguments.level} {name:9s} {count:7d} grounded boxes")
            total += count
    print(f"fill shapes: {total} boxes written to {arguments.out} in {time.time() - start:.0f} s")


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["dpp_tile", "dpp_top"], required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top-gds", required=True)
parser.add_argument("--fill", nargs="+", required=True)
parser.add_argument("--above", nargs="*", default=[])
parser.add_argument("--below", nargs="*", default=[])
parser.add_argument("--out", required=True)
run(parser.parse_args())
