"""Fill of a routed level"""

import argparse
import fnmatch
import json
import re
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22
BOUNDARY = (189, 0)
TRANS = (26, 0)
ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = 8

# Metal fill width and spacing of the SG13G2 Layout Rules, section 5.18 (MFil.a1, MFil.b), which the kit's extra
# rules check. The kit's rule table holds 2.0 and 0.6 um for them, which would leave the first metal no fill.
METAL_FILL_WIDTH = 1.0
METAL_FILL_SPACE = 0.42


def read_def(path):
    """Die box, routing obstructions and component masters of a DEF, in microns."""
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M).group(1))
    points = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", content, re.M).group(1)
    coordinates = [int(value) / units for value in re.findall(r"-?\d+", points)]
    if len(coordinates) != 4:
        sys.exit(f"fill: {path}: only a rectangular DIEAREA is read")
    die = db.DBox(*coordinates)
    obstructions = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", content, re.M | re.S)
    if section:
        for layer, *box in re.findall(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            obstructions.append((layer, db.DBox(*[int(value) / units for value in box])))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S)
    masters = set(re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M))
    return die, obstructions, masters


def body_of(die, obstructions, notch_gap):
    """The level's outline: the die, less the notch that routing obstructions close in its north-east corner.
    The notch's die edge lies notch_gap below those obstructions."""
    corners = {(box.left, box.bottom) for _, box in obstructions
               if box.right == die.right and box.top == die.top and box != die}
    body = db.DPolygon(die)
    if not corners:
        return body, None
    if len(corners) != 1:
        sys.exit(f"fill: the obstructions in the die's north-east corner differ: {sorted(corners)}")
    left, bottom = corners.pop()
    notch = db.DBox(left, bottom - notch_gap, die.right, die.top)
    outline = db.DPolygon([db.DPoint(die.left, die.bottom), db.DPoint(die.right, die.bottom),
                           db.DPoint(die.right, notch.bottom), db.DPoint(notch.left, notch.bottom),
                           db.DPoint(notch.left, die.top), db.DPoint(die.left, die.top)])
    return outline, notch


class Level:
    """A merged GDS with its top cell, and the geometry that the fill keeps clear of."""

    def __init__(self, arguments):
        self.layout = db.Layout()
        self.layout.read(arguments.gds)
        self.top = self.layout.cell(arguments.top)
        if self.top is None:
            sys.exit(f"fill: no cell {arguments.top} in {arguments.gds}")
        self.dbu = self.layout.dbu
        die, obstructions, masters = read_def(arguments.def_file)
        outline, _ = body_of(die, obstructions, arguments.notch_gap)
        self.body = db.Region(outline.to_itype(self.dbu))
        self.outlines = db.Region()
        self.blocks = db.Region()
        self.block_cells = set()
        for instance in self.top.each_inst():
            name = instance.cell.name
            if name not in masters:
                continue
            self.outlines.insert(instance.bbox())
            if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.blocks):
                self.blocks.insert(instance.bbox())
                self.block_cells.add(instance.cell_index)
        self.outlines.merge()
        self.blocks.merge()

    def units(self, value):
        return int(round(value / self.dbu))

    def shapes(self, number, datatypes, skip_blocks=False, top_only=False):
        """Every shape of a layer number on the given datatypes (None: all but fill), merged."""
        found = db.Region()
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer != number:
                continue
            if datatypes is None and info.datatype == FILL_DATATYPE:
                continue
            if datatypes is not None and info.datatype not in datatypes:
                continue
            if top_only:
                found.insert(self.top.shapes(index))
                continue
            shapes = self.top.begin_shapes_rec(index)
            if skip_blocks and self.block_cells:
                shapes.unselect_cells(list(self.block_cells))
            found.insert(shapes)
        return found.merged()

    def add(self, number, region):
        self.top.shapes(self.layout.layer(number, FILL_DATATYPE)).insert(region)


def fill(level, region, largest, narrowest, spacing):
    """Cut a region into pieces at most largest wide on a grid with spacing between them, then drop what is
    narrower than narrowest or closer than spacing to another piece."""
    size, pitch = level.units(largest), level.units(largest + spacing)
    bounds = region.bbox()
    grid = db.Region()
    for x in range(bounds.left, bounds.right, pitch):
        for y in range(bounds.bottom, bounds.top, pitch):
            grid.insert(db.Box(x, y, x + size, y + size))
    half = level.units(narrowest) // 2
    pieces = ((region & grid).sized(-half).sized(half) & region).merged()
    too_narrow = pieces.width_check(level.units(narrowest)).polygons(1)
    too_close = pieces.space_check(level.units(spacing)).polygons(1)
    return pieces - pieces.interacting(too_narrow + too_close)


def area(region, dbu):
    return region.area() * dbu * dbu


def rule(values, name):
    if name not in values:
        sys.exit(f"fill: the kit's rules have no {name}")
    return float(values[name])


def draw_base_fill(level, kit, trans, wires):
    """Active fill outside every cell outline and gate fill beside it, clear of the first metal's wires."""
    nofill = level.shapes(ACTIV[0], [23], top_only=True) + level.shapes(GATPOLY[0], [23], top_only=True)
    keep_out = level.outlines + level.shapes(ACTIV[0], None, top_only=True) + level.shapes(GATPOLY[0], None, top_only=True)
    activ_space = max(rule(kit, key) for key in ("AFil_c", "AFil_c1", "AFil_d", "AFil_e"))
    clear = level.body.sized(-level.units(activ_space)) - keep_out.sized(level.units(activ_space)) - wires - nofill \
        - trans.sized(level.units(rule(kit, "AFil_e")))
    activ = fill(level, clear, rule(kit, "AFil_a"), rule(kit, "AFil_a1"), rule(kit, "AFil_b"))
    gate_space = max(rule(kit, key) for key in ("GFil_d", "GFil_e", "GFil_f"))
    clear = level.body.sized(-level.units(gate_space)) - keep_out.sized(level.units(gate_space)) - wires - nofill \
        - trans.sized(level.units(rule(kit, "GFil_f"))) - activ.sized(level.units(rule(kit, "GFil_d")))
    gate = fill(level, clear, rule(kit, "GFil_a"), rule(kit, "GFil_b"), rule(kit, "GFil_c"))
    level.add(ACTIV[0], activ)
    level.add(GATPOLY[0], gate)
    return [("Activ", activ), ("GatPoly", gate)]


def copy_base_fill(level, path, top_name, wires):
    """Active and gate fill of an earlier filled GDS of the same level, copied unchanged. A metal-only fix keeps
    the base masks, and fill drawn again would move around its new Metal1 wires."""
    source = db.Layout()
    source.read(path)
    top = source.cell(top_name)
    if top is None:
        sys.exit(f"fill: no cell {top_name} in {path}")
    if source.dbu != level.dbu:
        sys.exit(f"fill: {path} has a database unit of {source.dbu}, not {level.dbu}")
    report = []
    for name, (number, _) in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
        index = source.find_layer(number, FILL_DATATYPE)
        if index is None or top.shapes(index).is_empty():
            sys.exit(f"fill: {path} has no {name} fill to copy")
        copied = db.Region(top.shapes(index))
        level.top.shapes(level.layout.layer(number, FILL_DATATYPE)).insert(top.shapes(index))
        report.append((name, copied))

        # Count the copied shapes that the fill's own distance would have kept from today's Metal1. No rule of the
        # kit spaces this fill from metal, so they stand, but new wiring should keep off them.
        near = copied.overlapping(wires)
        print(f"fill: {name} fill copied from {path}, {copied.count()} shapes, {near.count()} within the "
              f"fill's own distance of Metal1")
        for polygon in list(near.each())[:5]:
            print(f"fill: {name} fill near Metal1 at {polygon.bbox().to_dtype(level.dbu)}")
    return report


def run(arguments):
    start = time.time()
    with open(arguments.kit_rules) as text:
        kit = json.load(text)["drc_rules"]
    with open(arguments.fill_rules) as text:
        platform = json.load(text)["layers"]
    level = Level(arguments)
    dbu = level.dbu
    body_area = area(level.body, dbu)
    print(f"fill: {arguments.top}: outline {body_area:.1f} um2, {len(level.block_cells)} kinds of block")

    # Mark the outline with a placement boundary, which the density deck takes as the area. Without it the deck
    # measures over the layout's extent, which counts the notch as empty block area.
    level.top.shapes(level.layout.layer(*BOUNDARY)).insert(level.body)

    # Active fill outside every cell outline, then gate fill beside it, both clear of the first metal's wires
    trans = level.shapes(TRANS[0], [TRANS[1]])
    wires = level.shapes(METAL1, None, top_only=True).sized(level.units(platform["Metal1"]["non-opc"]["space_to_non_fill"]))
    if arguments.copy_base_fill_from:
        report = copy_base_fill(level, arguments.copy_base_fill_from, arguments.top, wires)
    else:
        report = draw_base_fill(level, kit, trans, wires)
    print(f"fill: Activ and GatPoly done ({time.time() - start:.0f} s)")

    # Metal fill of each layer, the kit's spacing apart and kept from other metal by the platform's distance, or by
    # --metal-space below TopMetal1. Blocks keep their footprint, but for the layers that run over them.
    for name in arguments.metals:
        if name not in platform:
            sys.exit(f"fill: the platform's fill rules have no layer {name}")
        number = platform[name]["layer"]
        space = platform[name]["non-opc"]["space_to_non_fill"]
        if arguments.metal_space is not None and not name.startswith("TopMetal"):
            space = arguments.metal_space
        over_blocks = name in arguments.over_blocks
        metal = level.shapes(number, None, skip_blocks=not over_blocks)
        prefix = "TM1Fil" if name.startswith("TopMetal") else "MFil"
        clear = level.body.sized(-level.units(space)) - metal.sized(level.units(space)) \
            - trans.sized(level.units(rule(kit, f"{prefix}_d")))
        if not over_blocks:
            clear -= level.blocks.sized(level.units(space))
        if prefix == "TM1Fil":
            boxes = fill(level, clear, rule(kit, "TM1Fil_a1"), rule(kit, "TM1Fil_a"), rule(kit, "TM1Fil_b"))
        else:
            boxes = fill(level, clear, rule(kit, "MFil_a2"), METAL_FILL_WIDTH, METAL_FILL_SPACE)
        level.add(number, boxes)
        report.append((name, boxes))
        print(f"fill: {name} done, {space} um from other metal ({time.time() - start:.0f} s)")

    for name, boxes in report:
        if boxes.is_empty():
            print(f"fill: {arguments.top} {name:9s} no room for fill")
            continue
        print(f"fill: {arguments.top} {name:9s} {boxes.count():7d} shapes {area(boxes, dbu):11.1f} um2 "
              f"{100 * area(boxes, dbu) / body_area:6.2f}% of the outline")

    # Write without time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    level.layout.write(arguments.out, save)
    print(f"fill: {arguments.out} written in {time.time() - start:.0f} s")


def check(arguments):
    """Hold a filled GDS to the fill's own rules: active and gate fill outside every cell outline, metal fill its
    distance from other metal, nothing outside the outline, no lower fill on a block, fill on every filled layer."""
    with open(arguments.fill_rules) as text:
        platform = json.load(text)["layers"]
    level = Level(arguments)
    dbu = level.dbu
    failures = []
    boundary = level.shapes(BOUNDARY[0], [BOUNDARY[1]], top_only=True)
    if boundary.is_empty() or not (boundary ^ level.body).is_empty():
        failures.append("the placement boundary is missing or is not the outline")
    layers = [("Activ", ACTIV[0]), ("GatPoly", GATPOLY[0])] + [(name, platform[name]["layer"]) for name in arguments.metals]
    filled = {number for _, number in layers}
    for name, number in [(name, values["layer"]) for name, values in platform.items()] + layers[:2]:
        fill_shapes = level.shapes(number, [FILL_DATATYPE], top_only=True)
        if number not in filled:
            if not fill_shapes.is_empty():
                failures.append(f"{name}: {fill_shapes.count()} fill shapes on a layer that this level leaves to the level above")
            continue
        if fill_shapes.is_empty() and name not in ("Activ", "GatPoly"):
            failures.append(f"{name}: no fill")
        outside = fill_shapes - level.body
        if not outside.is_empty():
            failures.append(f"{name}: {fill_shapes.interacting(outside).count()} fill shapes outside the outline")
        if name in ("Activ", "GatPoly"):
            over = fill_shapes.interacting(level.outlines)
            if not over.is_empty():
                failures.append(f"{name}: {over.count()} fill shapes over a cell outline")
            space = 0.0
        else:
            space = platform[name]["non-opc"]["space_to_non_fill"]
            if arguments.metal_space is not None and not name.startswith("TopMetal"):
                space = arguments.metal_space
            metal = level.shapes(number, None, skip_blocks=name not in arguments.over_blocks)
            close = metal.separation_check(fill_shapes, level.units(space) - 1).polygons(1) + (metal & fill_shapes)
            if not close.is_empty():
                failures.append(f"{name}: {close.count()} places where fill is closer than {space} um to other metal")
            if name not in arguments.over_blocks:
                on_blocks = fill_shapes.interacting(level.blocks.sized(level.units(space) - 1))
                if not on_blocks.is_empty():
                    failures.append(f"{name}: {on_blocks.count()} fill shapes on a block footprint")
        print(f"fill check: {arguments.top} {name:9s} {fill_shapes.count():7d} fill shapes, "
              f"{100 * area(fill_shapes, dbu) / area(level.body, dbu):6.2f}% of the outline")
    for failure in failures:
        print(f"fill check: {arguments.top} FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"fill check: {arguments.top} PASS")


def spoil(arguments):
    """Copy a filled GDS with one active fill box over a cell and one Metal2 fill box 0.3 um from a wire."""
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    side = int(round(1.0 / layout.dbu))
    cell_box = next(instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_"))
    centre = cell_box.center()
    top.shapes(layout.layer(ACTIV[0], FILL_DATATYPE)).insert(db.Box(centre.x, centre.y, centre.x + side, centre.y + side))
    wire = next(iter(top.shapes(layout.layer(10, 0)).each())).bbox()
    gap = int(round(0.3 / layout.dbu))
    top.shapes(layout.layer(10, FILL_DATATYPE)).insert(
        db.Box(wire.right + gap, wire.bottom, wire.right + gap + side, wire.bottom + side))
    layout.write(arguments.out)
    print(f"fill: {arguments.out} written with an active fill box at {centre} and Metal2 fill beside {wire}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
for command in ("insert", "check"):
    options = commands.add_parser(command)
    options.add_argument("--gds", required=True)
    options.add_argument("--top", required=True)
    options.add_argument("--def", dest="def_file", required=True)
    options.add_argument("--fill-rules", required=True)
    options.add_argument("--metals", nargs="+", required=True)
    options.add_argument("--blocks", nargs="*", default=[])
    options.add_argument("--over-blocks", nargs="*", default=[])
    options.add_argument("--notch-gap", type=float, default=0.0)
    options.add_argument("--metal-space", type=float)
    if command == "insert":
        options.add_argument("--out", required=True)
        options.add_argument("--kit-rules", required=True)
        options.add_argument("--copy-base-fill-from")
options = commands.add_parser("spoil")
options.add_argument("--gds", required=True)
options.add_argument("--top", required=True)
options.add_argument("--out", required=True)
arguments = parser.parse_args()
{"insert": run, "check": check, "spoil": spoil}[arguments.command](arguments)
