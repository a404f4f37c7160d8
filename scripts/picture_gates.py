#!/usr/bin/env python3
"""Layout picture with revision 1.3's clock gates marked"""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colour of each register group's gates
COLOURS = {
    "xw_amp": 0xd62728, "xe_amp": 0xff7f0e, "above_amp": 0x2ca02c, "below_amp": 0x17becf,
    "own_amp_aligned": 0x9467bd, "history": 0x1f77b4, "row_sum": 0xe377c2, "energy": 0x8c564b,
    "event_bin": 0xd62728, "read_index": 0x2ca02c, "clear_address": 0x1f77b4,
}


def read_gates(table, level):
    """Gate instance and register group of each row of the gate table at one level."""
    gates = {}
    with open(table, newline="") as handle:
        for row in csv.DictReader(line for line in handle if line.strip() and not line.startswith("#")):
            if row["level"].strip() == level:
                gates[row["gate"].strip() + ".u_cell"] = re.sub(r"\[.*", "", row["group"].strip())
    return gates


def gate_places(def_path, gates):
    """Place of each listed gate's cell in a DEF, in microns."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    places = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+sg13g2_slgcp_1\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 components):
        name = name.replace("\\", "")
        if name in gates:
            places[name] = (int(x) / units, int(y) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description="Write a picture of a layout with revision 1.3's clock gates marked.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    gates = read_gates(arguments.table, arguments.level)
    places = gate_places(arguments.def_path, gates)
    missing = sorted(set(gates) - set(places))
    if not gates or missing:
        print(f"picture: FAIL {len(missing)} of {len(gates)} gates not placed in {arguments.def_path}: {missing[:3]}")
        sys.exit(1)

    # Load the layout and frame the top cell
    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.max_hier()
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")

    # Mark each gate with a box widened to stay visible at this scale, coloured by its register group
    top = view.cellview(0).cell
    extent = top.dbbox()
    pad = max(extent.width(), extent.height()) / arguments.width * 5
    markers = []
    for name, (x, y) in sorted(places.items()):
        marker = lay.Marker(view)
        marker.set(db.DBox(x - pad, y - pad, x + 6.24 + pad, y + 3.78 + pad))
        marker.color = COLOURS.get(gates[name], 0x000000)
        marker.frame_color = marker.color
        marker.line_width = 3
        marker.dither_pattern = 0
        markers.append(marker)

    # Name the groups in their colours along the top edge
    step = extent.width() / max(1, len(set(gates.values())))
    for index, group in enumerate(sorted(set(gates.values()))):
        label = lay.Marker(view)
        label.set(db.DText(group, db.DTrans(extent.left + index * step, extent.top + 4 * pad)))
        label.color = COLOURS.get(group, 0x000000)
        markers.append(label)
        count = sum(1 for name in places if gates[name] == group)
        print(f"picture: {count} gates of {group}")

    height = int(arguments.width * extent.height() / extent.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"picture: {arguments.out}")


if __name__ == "__main__":
    main()
