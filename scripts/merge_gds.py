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

# Read the DEF over the LEF views, taking every cell's layout from the GDS files in place of its LEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = arguments.lef
config.map_file = arguments.map
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = arguments.gds
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.paths_relative_to_cwd = True
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
print(f"gds: {top.name} read from {arguments.def_file}")

# Refuse a placed cell without layout, and a count of instances other than the DEF's. Vias are
# instances too, of cells named with the reader's prefix.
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
print(f"gds: {placed} instances, each with its layout")

layout.write(arguments.out)
print(f"gds: {arguments.out} written")
