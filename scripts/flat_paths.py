#!/usr/bin/env python3
"""Flat timing paths by class."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = [
    ("inside_tied_tile", "inside a tile whose outer exchange inputs the top ties off"),
    ("inside_tile", "inside a tile with every exchange input driven"),
    ("channel", "from one tile to its neighbour across a channel"),
    ("feeder_to_tile", "from a sample feeder into a tile"),
    ("tile_to_bank", "from a tile into a counter bank"),
    ("bank_to_readout", "from a counter bank into the readout"),
    ("apb_crossing", "between apb_pclk and clk_adc"),
    ("reset", "recovery and removal at asynchronous reset pins"),
    ("port", "from a top input or to a top output"),
    ("other", "any other path"),
]
CHECKS = [("setup", "slow"), ("hold", "slow"), ("hold", "fast")]
ASYNC_PINS = {"RESET_B", "SET_B"}
NUMBER = r"[-+]?\d+\.\d+"
PATH_LINE = re.compile(rf"path (setup|hold) (slow|fast) ({NUMBER}) (\S+) (\S+) (\S+) (\S+)$")
WORST_LINE = re.compile(rf"worst (setup|hold) (slow|fast) ({NUMBER})$")


class ListingError(Exception):
    pass


def owner(name, tiles):
    """Where a start or end point sits: a tile, a top-level instance or a port."""
    if "/" not in name:
        return "port"
    first = name.split("/")[0]
    if first in tiles:
        return first
    return first.split(".")[0]


def classify(path, tiles, tied):
    start = owner(path["start"], tiles)
    end = owner(path["end"], tiles)
    if path["end"].rsplit("/", 1)[-1] in ASYNC_PINS:
        return "reset"
    if "port" in (start, end):
        return "port"
    if path["start_clock"] != path["end_clock"]:
        return "apb_crossing"
    if start in tiles and end in tiles:
        if start == end:
            return "inside_tied_tile" if start in tied else "inside_tile"
        if abs(tiles.index(start) - tiles.index(end)) == 1:
            return "channel"
        return "other"
    if re.match(r"u_feeder\d+$", start) and end in tiles:
        return "feeder_to_tile"
    if start in tiles and re.match(r"u_bank\d+$", end):
        return "tile_to_bank"
    if re.match(r"u_bank\d+$", start) and end == "u_readout":
        return "bank_to_readout"
    return "other"


def copy_of(path, tiles):
    """The tile copy that holds a path, or the levels that it joins."""
    start = owner(path["start"], tiles)
    end = owner(path["end"], tiles)
    levels = [side if side in tiles or side == "port" else "top" for side in (start, end)]
    return levels[0] if levels[0] == levels[1] else f"{levels[0]}>{levels[1]}"


def read_listing(file_name):
    listing = {"mode": None, "tiles": [], "tied": defaultdict(list), "worst": {}, "paths": defaultdict(list)}
    for number, line in enumerate(Path(file_name).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        match = PATH_LINE.match(line)
        if match:
            check, corner, slack, start, start_clock, end, end_clock = match.groups()
            listing["paths"][(check, corner)].append({"slack": float(slack), "start": start, "start_clock": start_clock,
                                                      "end": end, "end_clock": end_clock})
            continue
        match = WORST_LINE.match(line)
        if match:
            listing["worst"][(match.group(1), match.group(2))] = float(match.group(3))
            continue
        if words[0] == "mode" and len(words) == 2:
            listing["mode"] = words[1]
        elif words[0] == "tile" and len(words) == 2:
            listing["tiles"].append(words[1])
        elif words[0] == "tied" and len(words) == 3 and words[1] in listing["tiles"]:
            listing["tied"][words[1]].append(words[2])
        else:
            raise ListingError(f"{file_name}: unparsed line {number}: {line}")
    if listing["mode"] is None or not listing["tiles"]:
        raise ListingError(f"{file_name}: no mode or no tiles")
    for check in CHECKS:
        if check not in listing["worst"] or not listing["paths"][check]:
            raise ListingError(f"{file_name}: no paths for {check[0]} at the {check[1]} corner")
    return listing


def path_line(name, path, tiles):
    return f"{name:<17} {path['slack']:+9.3f}  {copy_of(path, tiles):<17} {path['start']} -> {path['end']}"


def report(listing, count):
    """The class table and the worst paths of each check, and one progress line per check."""
    tiles = listing["tiles"]
    progress = []
    lines = [f"Flat timing paths by class, {listing['mode']} mode", ""]
    for tile in tiles:
        buses = listing["tied"].get(tile)
        lines.append(f"{tile}: {'tied inputs ' + ', '.join(buses) if buses else 'no tied inputs'}")
    lines.append("")
    lines.append("Classes:")
    lines += [f"  {name:<17} {text}" for name, text in CLASSES]
    for check in CHECKS:
        paths = sorted(listing["paths"][check], key=lambda path: path["slack"])
        worst = listing["worst"][check]
        if abs(paths[0]["slack"] - worst) > 0.0005:
            raise ListingError(f"the listed paths give {paths[0]['slack']:.4f} ns for {check[0]} at {check[1]}, "
                               f"the timer {worst:.4f} ns")
        by_class = {}
        ends = defaultdict(set)
        for path in paths:
            name = classify(path, tiles, listing["tied"])
            by_class.setdefault(name, path)
            ends[name].add(path["end"])
        lines += ["", f"{check[0]} at the {check[1]} corner, {listing['mode']} mode: worst {worst:+.3f} ns", ""]
        lines.append(f"{'class':<17} {'slack_ns':>9}  {'copy':<17} {'endpoints':>9}  path")
        for name, _ in CLASSES:
            if name in by_class:
                path = by_class[name]
                lines.append(f"{name:<17} {path['slack']:+9.3f}  {copy_of(path, tiles):<17} {len(ends[name]):9d}  "
                             f"{path['start']} -> {path['end']}")
            else:
                lines.append(f"{name:<17} {'none':>9}  {'':<17} {0:9d}")
        lines += ["", f"worst {count} paths:"]
        lines += [path_line(classify(path, tiles, listing["tied"]), path, tiles) for path in paths[:count]]
        empty = [name for name, _ in CLASSES if name not in by_class]
        worst_path = paths[0]
        progress.append(f"paths: {listing['mode']} {check[0]} at {check[1]}: {worst_path['slack']:+.3f} ns, "
                        f"{classify(worst_path, tiles, listing['tied'])} in {copy_of(worst_path, tiles)}, "
                        f"{worst_path['start']} -> {worst_path['end']}"
                        + (f"; no path in {', '.join(empty)}" if empty else ""))
    return "\n".join(lines) + "\n", progress


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="paths.txt written by the flat timing run")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--worst", type=int, default=5, help="overall worst paths to show")
    args = parser.parse_args()
    print(f"paths: reading {args.listing}")
    try:
        text, progress = report(read_listing(args.listing), args.worst)
    except (ListingError, OSError) as error:
        print(f"paths: FAIL {error}")
        return 1
    Path(args.out).write_text(text)
    print("\n".join(progress))
    print(f"paths: classes and worst paths written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
