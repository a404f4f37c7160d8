"""Mask check of a metal-only fix"""

import argparse
import collections
import hashlib
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Masks that a metal-only fix may change, by their names in the kit's layer map
METAL_MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
SHOWN = 4


def kit_metal_layers(path):
    """GDS layer numbers of the metal masks that a fix may change, from the kit's stream layer map."""
    numbers = collections.defaultdict(set)
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#") or not fields[-2].isdigit():
                continue
            numbers[fields[0]].add(int(fields[-2]))
    found = {}
    for name in METAL_MASKS:
        if len(numbers.get(name, ())) != 1:
            sys.exit(f"mask check: the layer map {path} gives {name} the numbers {sorted(numbers.get(name, ()))}")
        found[name] = numbers[name].pop()
    return found


def kit_layer_names(path):
    """Names of layer and datatype pairs, from the kit's layer properties."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"mask check: no layer names in {path}")
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"mask check: no cell {top_name} in {path}")
    return layout, top


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def recorded_sum(record, name):
    with open(record) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 2 and fields[1] == name:
                return fields[0]
    sys.exit(f"mask check: {record} lists no {name}")


class Masks:
    """A layout with its layers, and which of its cells draw on the masks that must stay."""

    def __init__(self, layout, top, metal_numbers):
        self.layout = layout
        self.top = top
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.held_indexes = [index for key, index in self.layers.items() if key[0] not in metal_numbers]
        self.cells = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}
        self.cells[top.name] = top
        self.metal_only = {name for name, cell in self.cells.items()
                           if all(cell.begin_shapes_rec(index).at_end() for index in self.held_indexes)}


def microns(layout, box):
    box = box.to_dtype(layout.dbu)
    return f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"


def count_places(count):
    return f"{count} place{'' if count == 1 else 's'}"


def shape_key(shape):
    return f"text {shape.dtext}" if shape.is_text() else f"{shape.dpolygon}"


def instance_key(instance):
    array = ""
    if instance.is_regular_array():
        array = f" array {instance.a} x{instance.na} {instance.b} x{instance.nb}"
    return f"{instance.cell.name} {instance.dcplx_trans}{array}"


def compare_cell(name, base, fixed, every_layer, metal_numbers, names, failures):
    """Own shapes on the held layers and placed children that draw on them, of one cell in both layouts."""
    base_cell, fixed_cell = base.cells[name], fixed.cells[name]
    keys = set(base.layers) | set(fixed.layers)
    for key in sorted(keys):
        if key[0] in metal_numbers and not every_layer:
            continue
        shapes = []
        for masks, cell in ((base, base_cell), (fixed, fixed_cell)):
            index = masks.layers.get(key)
            shapes.append(collections.Counter() if index is None else
                          collections.Counter(shape_key(shape) for shape in cell.shapes(index).each()))
        if shapes[0] != shapes[1]:
            only_base, only_fixed = shapes[0] - shapes[1], shapes[1] - shapes[0]
            failures.append(f"cell {name}: {names.get(key, '')} {key[0]}/{key[1]}: {sum(only_base.values())} shapes only "
                            f"in 1.3, {sum(only_fixed.values())} only in the fix, such as "
                            f"{'; '.join(list(only_base)[:2] + list(only_fixed)[:2])}")
    placed = []
    for masks, cell in ((base, base_cell), (fixed, fixed_cell)):
        placed.append(collections.Counter(instance_key(instance) for instance in cell.each_inst()
                                          if every_layer or instance.cell.name not in masks.metal_only))
    if placed[0] != placed[1]:
        only_base, only_fixed = placed[0] - placed[1], placed[1] - placed[0]
        failures.append(f"cell {name}: {sum(only_base.values())} placements only in 1.3, {sum(only_fixed.values())} "
                        f"only in the fix, such as {'; '.join(list(only_base)[:SHOWN] + list(only_fixed)[:SHOWN])}")
    return sum(placed[0].values())


def flat_xor(base, fixed, base_cell, fixed_cell, keys, names, store, label, failures):
    """XOR of each layer of a cell, flattened through its hierarchy in deep mode."""
    for key in keys:
        regions = []
        for masks, cell in ((base, base_cell), (fixed, fixed_cell)):
            index = masks.layers.get(key)
            regions.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        flat = difference.dup()
        flat.flatten()
        shown = [microns(base.layout, polygon.bbox()) for polygon in list(flat.each())[:SHOWN]]
        failures.append(f"{label}: {names.get(key, 'unnamed')} {key[0]}/{key[1]} differs in {count_places(flat.count())}, "
                        f"such as {' '.join(shown)}")


def check(arguments):
    start = time.time()
    metal = kit_metal_layers(arguments.layer_map)
    names = kit_layer_names(arguments.layer_names)
    metal_numbers = set() if arguments.every_layer else set(metal.values())
    failures = []
    print("mask check: layers that may change: " +
          ("none" if arguments.every_layer else ", ".join(f"{name} {number}" for name, number in metal.items())))

    # Tile view against its recorded checksum
    recorded = recorded_sum(arguments.record, arguments.tile_record_name)
    digest = sha256(arguments.tile_gds)
    print(f"mask check: tile view {arguments.tile_gds} against {arguments.tile_record_name} of {arguments.record}")
    if digest != recorded:
        failures.append(f"tile view {arguments.tile_gds}: sha256 {digest}, recorded {recorded}")

    base_layout, base_top = read(arguments.base, arguments.top)
    fixed_layout, fixed_top = read(arguments.fixed, arguments.top)
    if base_layout.dbu != fixed_layout.dbu:
        sys.exit(f"mask check: database units differ, {base_layout.dbu} and {fixed_layout.dbu}")
    base = Masks(base_layout, base_top, metal_numbers)
    fixed = Masks(fixed_layout, fixed_top, metal_numbers)
    print(f"mask check: {arguments.fixed} against {arguments.base}, {len(base.cells)} and {len(fixed.cells)} cells "
          f"under {arguments.top} ({time.time() - start:.0f} s)")

    # Cells below the top: every one that draws a held layer is in both, with the same shapes and placements, and
    # the tile and everything in it equal on every layer
    if arguments.tile not in base.cells or arguments.tile not in fixed.cells:
        sys.exit(f"mask check: {arguments.tile} is not placed in both tops")
    tile_cells = {arguments.tile} | {base_layout.cell(index).name for index in base.cells[arguments.tile].called_cells()}
    placements = 0
    for name in sorted(set(base.cells) | set(fixed.cells)):
        if name not in base.cells or name not in fixed.cells:
            masks, release = (base, "1.3") if name in base.cells else (fixed, "the fix")
            if name in masks.metal_only and name not in tile_cells:
                print(f"mask check: note: cell {name} only in {release} draws on metal masks alone")
            else:
                failures.append(f"cell {name} only in {release}")
            continue
        every_layer = arguments.every_layer or name in tile_cells
        placements += compare_cell(name, base, fixed, every_layer, metal_numbers, names, failures)
    print(f"mask check: {len(set(base.cells) & set(fixed.cells))} cells compared shape for shape, {len(tile_cells)} "
          f"of them in {arguments.tile} on every layer, {placements} placements ({time.time() - start:.0f} s)")

    # Flat XOR of each held layer of the top, and of every layer of the tile
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    keys = sorted(set(base.layers) | set(fixed.layers))
    held = [key for key in keys if key[0] not in metal_numbers]
    flat_xor(base, fixed, base_top, fixed_top, held, names, store, arguments.top, failures)
    print(f"mask check: {len(held)} layers of {arguments.top} compared flat: "
          f"{', '.join(f'{names.get(key, key)} {key[0]}/{key[1]}' for key in held)} ({time.time() - start:.0f} s)")
    flat_xor(base, fixed, base.cells[arguments.tile], fixed.cells[arguments.tile], keys, names, store,
             arguments.tile, failures)
    print(f"mask check: {len(keys)} layers of {arguments.tile} compared flat ({time.time() - start:.0f} s)")

    # Metal masks, for the record only
    for key in keys:
        if key[0] not in metal_numbers:
            continue
        moved = []
        flat_xor(base, fixed, base_top, fixed_top, [key], names, store, arguments.top, moved)
        print(f"mask check: note: {names.get(key, 'unnamed')} {key[0]}/{key[1]} may change and "
              f"{'differs' if moved else 'is unchanged'}")

    for failure in failures:
        print(f"mask check: FAIL {failure}")
    print(f"mask check: {'FAIL' if failures else 'PASS'} in {time.time() - start:.0f} s")
    if failures:
        sys.exit(1)


def spoil(arguments):
    """Copy a GDS with one change: a cell moved, an implant shape grown, or a Metal2 box on the top or in the tile."""
    metal = kit_metal_layers(arguments.layer_map)
    names = {name: key for key, name in kit_layer_names(arguments.layer_names).items()}
    layout, top = read(arguments.gds, arguments.top)
    step = int(round(0.48 / layout.dbu))
    side = int(round(1.0 / layout.dbu))
    cells = sorted((instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_")
                    and not any(word in instance.cell.name for word in ("fill", "decap", "antenna"))),
                   key=lambda instance: (instance.bbox().left, instance.bbox().bottom))
    if not cells:
        sys.exit(f"mask check: no logic cell placed in {arguments.top}")

    # Move one cell a site to the east
    if arguments.kind == "moved-cell":
        instance = cells[len(cells) // 2]
        print(f"mask check: {instance.cell.name} at {microns(layout, instance.bbox())} moved 0.48 um east")
        instance.transform(db.Trans(step, 0))

    # Grow one cell's pSD shapes by 50 nm, drawn flat on the top
    elif arguments.kind == "implant":
        implant = layout.find_layer(*names["pSD.drawing"])
        instance = next(instance for instance in cells[len(cells) // 2:]
                        if not instance.cell.begin_shapes_rec(implant).at_end())
        grown = db.Region(instance.cell.begin_shapes_rec(implant)).transformed(instance.cplx_trans)
        grown.size(int(round(0.05 / layout.dbu)))
        top.shapes(implant).insert(grown)
        print(f"mask check: pSD of {instance.cell.name} at {microns(layout, instance.bbox())} grown by 0.05 um")

    # Draw a Metal2 box over a cell, on the top or in the tile
    else:
        cell = top if arguments.kind == "metal2" else layout.cell(arguments.tile)
        centre = (cells[len(cells) // 2].bbox() if arguments.kind == "metal2" else cell.bbox()).center()
        box = db.Box(centre.x, centre.y, centre.x + side, centre.y + side)
        cell.shapes(layout.layer(metal["Metal2"], 0)).insert(box)
        print(f"mask check: Metal2 box {microns(layout, box)} drawn in {cell.name}")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    print(f"mask check: {arguments.out} written")


parser = argparse.ArgumentParser()
parser.add_argument("--layer-map", required=True)
parser.add_argument("--layer-names", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tile", required=True)
commands = parser.add_subparsers(dest="command", required=True)
options = commands.add_parser("check")
options.add_argument("--base", required=True)
options.add_argument("--fixed", required=True)
options.add_argument("--tile-gds", required=True)
options.add_argument("--record", required=True)
options.add_argument("--tile-record-name", required=True)
options.add_argument("--threads", type=int, default=4)
options.add_argument("--every-layer", action="store_true")
options = commands.add_parser("spoil")
options.add_argument("--gds", required=True)
options.add_argument("--kind", required=True, choices=["moved-cell", "implant", "metal2", "tile-metal2"])
options.add_argument("--out", required=True)
arguments = parser.parse_args()
{"check": check, "spoil": spoil}[arguments.command](arguments)
