"""GDS of a routed level"""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def flat(cell):
    """Every layer of a cell with its children, as merged regions."""
    layout = cell.layout()
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = db.Region(cell.begin_shapes_rec(index)).merged()
    return found


def same(first, second):
    one, other = flat(first), flat(second)
    empty = db.Region()
    return all((one.get(name, empty) ^ other.get(name, empty)).is_empty() for name in set(one) | set(other))


# Read the DEF over the LEF views without their geometry, so that each cell stands empty until its GDS is read
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = arguments.lef
config.map_file = arguments.map
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.paths_relative_to_cwd = True
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
print(f"gds: {top.name} read from {arguments.def_file}")

# Fill the cells from the GDS files in turn. A block's GDS holds the kit's cells and vias again: such a cell must
# equal the one already read, and the later copy is skipped, so that every cell keeps its own name.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in arguments.gds:
    library = db.Layout()
    library.read(gds)
    for cell in library.each_cell():
        known = layout.cell(cell.name)
        if known is not None and not known.is_ghost_cell() and not known.bbox().empty() and not same(known, cell):
            sys.exit(f"gds: {cell.name} of {gds} differs from the cell of that name already read")
    layout.read(gds, merge)
    print(f"gds: cells of {gds} read")

# Refuse a placed cell without layout, and a count of instances other than the DEF's. Vias are instances too,
# of cells named with the reader's prefix.
with open(arguments.def_file) as text:
    declared = int(re.search(r"^COMPONENTS (\d+) ;", text.read(), re.M).group(1))
placed = 0
empty = set()
for instance in top.each_inst():
    if instance.cell.name.startswith(config.via_cellname_prefix):
        continue
    placed += 1
    if instance.cell.bbox().empty():
        empty.add(instance.cell.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")
if placed != declared:
    sys.exit(f"gds: {placed} instances against {declared} components in the DEF")
renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    sys.exit(f"gds: {len(renamed)} cells were read twice under new names: {' '.join(renamed[:10])}")
print(f"gds: {placed} instances, each with its layout")

# Write without time stamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(arguments.out, save)
print(f"gds: {arguments.out} written")
