#!/usr/bin/env python3
"""Layout picture with the spare groups marked"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def spare_boxes(def_path):
    """Box of each spare group from the placed components of a DEF, in microns."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    boxes = {}
    for name, x, y in re.findall(r"-\s+(spare_g\d+_\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 components):
        group = int(re.match(r"spare_g(\d+)_", name).group(1))
        x, y = int(x) / units, int(y) / units
        x0, y0, x1, y1 = boxes.get(group, (x, y, x, y))
        boxes[group] = (min(x0, x), min(y0, y), max(x1, x), max(y1, y))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Write a picture of a layout with its spare groups marked.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    boxes = spare_boxes(arguments.def_path)
    if not boxes:
        print(f"picture: FAIL no spare groups in {arguments.def_path}")
        sys.exit(1)

    # Load the layout and frame the top cell
    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.max_hier()
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")

    # Mark each group with a box widened to stay visible at this scale, and its number
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    extent = top.dbbox()
    pad = max(extent.width(), extent.height()) / arguments.width * 6
    markers = []
    for group, (x0, y0, x1, y1) in sorted(boxes.items()):
        marker = lay.Marker(view)
        marker.set(db.DBox(x0 - pad, y0 - pad, x1 + 16.8 + pad, y1 + 3.78 + pad))
        marker.color = 0xff0000
        marker.frame_color = 0xff0000
        marker.line_width = 3
        marker.dither_pattern = 1
        label = lay.Marker(view)
        label.set(db.DText(f"g{group}", db.DTrans(x0 - pad, y1 + 2 * pad)))
        label.color = 0xff0000
        markers += [marker, label]
        print(f"picture: group {group} at {x0:.2f} {y0:.2f} to {x1:.2f} {y1:.2f}")

    height = int(arguments.width * extent.height() / extent.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"picture: {arguments.out}")


if __name__ == "__main__":
    main()
