#!/usr/bin/env python3
"""Layout picture of a metal-only fix: its used spares and the wiring of its nets"""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay


def placements(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", def_text, re.S).group(1)
    found = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        found[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return units, found


def wire_segments(def_text, names, units):
    """Segments of the named nets' regular wiring, in microns."""
    body = def_text[def_text.index("\nNETS "):def_text.index("END NETS")]
    segments = {}
    for entry in re.split(r"\n    - ", body)[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in names:
            continue
        lines = []
        for statement in re.split(r"\bNEW\b|\+ ROUTED", entry):
            point = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", statement):
                if point is not None and (x != "*" or y != "*") and not re.search(r"RECT", statement):
                    nx = point[0] if x == "*" else int(x) / units
                    ny = point[1] if y == "*" else int(y) / units
                    lines.append((point, (nx, ny)))
                    point = (nx, ny)
                elif point is None:
                    point = (int(x) / units, int(y) / units)
        segments[name] = lines
    return segments


def main():
    parser = argparse.ArgumentParser(description="Write a picture of a fixed layout with its used spares and nets marked.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--area", nargs=4, type=float, help="x0 y0 x1 y1 in um; the whole top without it")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    rows = list(csv.DictReader(open(arguments.table)))
    used = sorted({row["cell"] for row in rows if row["cell"].startswith("spare_")})
    nets = {row["net"] for row in rows} | {row["was"] for row in rows if row["was"]}
    text = open(arguments.def_path).read()
    units, places = placements(text)
    missing = [name for name in used if name not in places]
    if missing or not used:
        print(f"picture: FAIL used spares not placed in {arguments.def_path}: {missing}")
        sys.exit(1)
    segments = wire_segments(text, nets, units)

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    top = view.cellview(0).cell
    frame = db.DBox(*arguments.area) if arguments.area else top.dbbox()
    view.zoom_box(frame)
    pad = max(frame.width(), frame.height()) / arguments.width * 3

    # Mark the used spares in red and the fix's wiring in blue
    markers = []
    for name in used:
        x, y = places[name]
        marker = lay.Marker(view)
        marker.set(db.DBox(x - pad, y - pad, x + 4.0 + pad, y + 3.78 + pad))
        marker.color = 0xff0000
        marker.frame_color = 0xff0000
        marker.line_width = 2
        marker.dither_pattern = 1
        markers.append(marker)
    count = 0
    for name, lines in segments.items():
        for start, end in lines:
            marker = lay.Marker(view)
            marker.set(db.DPath([db.DPoint(*start), db.DPoint(*end)], pad / 2))
            marker.color = 0x0040ff
            marker.frame_color = 0x0040ff
            marker.line_width = 2
            markers.append(marker)
            count += 1
    height = int(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"picture: {len(used)} used spares and {count} wire segments of {len(segments)} nets marked in {arguments.out}")


if __name__ == "__main__":
    main()
