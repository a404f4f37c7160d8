#!/usr/bin/env python3
"""Layout figures that sign-off does not measure."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Targets of the specification, with the floorplan check's window on utilization
UTILIZATION = {"dpp_tile": (58.0, 1.0), "dpp_top": (52.0, 1.0)}
CHANNEL_MOST_UM = 25.0
SKEW_MOST_NS = 0.15
TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]


class MeasureError(Exception):
    pass


def read_summary(path):
    """Read the key and value lines of a level's placed report."""
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            values[words[0]] = words[1]
    return values


def utilization(level, summary):
    values = read_summary(summary)
    missing = [key for key in ("cell_area_um2", "free_core_area_um2") if key not in values]
    if missing:
        raise MeasureError(f"{summary} gives no {', '.join(missing)}")

    # Judge the areas themselves, since the report rounds the percentage to a tenth
    measured = 100.0 * float(values["cell_area_um2"]) / float(values["free_core_area_um2"])
    aim, window = UTILIZATION[level]
    passed = abs(measured - aim) <= window
    return [(f"utilization {level}", f"{measured:.2f}%", f"{aim - window:.0f} to {aim + window:.0f}%", passed)]


def tile_width(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise MeasureError(f"{def_path} gives no units or die area")
    return (int(die.group(3)) - int(die.group(1))) / float(units.group(1))


def channels(def_path, tile_def):
    """Widths of the channels between neighbouring tiles, from the top's placement."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise MeasureError(f"{def_path} gives no units")
    scale = float(units.group(1))
    width = tile_width(tile_def)
    left = {}
    for name in TILES:
        match = re.search(rf"^\s*-\s+{name}\s+dpp_tile\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          text, re.M)
        if not match:
            raise MeasureError(f"{def_path} does not place {name}")
        if match.group(3) not in ("N", "FN", "S", "FS"):
            raise MeasureError(f"{name} stands turned ({match.group(3)}), so its width is not its die's")
        left[name] = int(match.group(1)) / scale
    rows = []
    for index, (west, east) in enumerate(zip(TILES, TILES[1:])):
        gap = left[east] - (left[west] + width)
        rows.append((f"channel {index} ({west} to {east})", f"{gap:.2f} um", f"0 to {CHANNEL_MOST_UM:.0f} um",
                     0.0 <= gap <= CHANNEL_MOST_UM))
    return rows


def port_registers(path):
    """Skew and insertion delay at the registers on both ends of the paths across the tiles' edges."""
    lines = Path(path).read_text().splitlines()
    header = " ".join(line for line in lines if line.startswith("#"))
    if "ideal clocks" in header:
        raise MeasureError(f"{path} comes from ideal clocks, so no skew or insertion delay can be measured "
                           "before the clock trees are built")
    if "propagated clocks" not in header:
        raise MeasureError(f"{path} does not say how its clocks were timed")
    skew = defaultdict(lambda: (0.0, ""))
    insertion = defaultdict(list)
    count = 0
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6:
            raise MeasureError(f"{path}: unreadable line '{line}'")
        kind, corner, launch, launch_ns, capture, capture_ns = words
        try:
            launch_ns, capture_ns = float(launch_ns), float(capture_ns)
        except ValueError:
            raise MeasureError(f"{path}: unreadable line '{line}'") from None
        difference = launch_ns - capture_ns
        if abs(difference) >= abs(skew[kind, corner][0]):
            skew[kind, corner] = (difference, f"{launch} to {capture}")
        for pin, time in ((launch, launch_ns), (capture, capture_ns)):
            level = pin.split("/")[0] if pin.split("/")[0] in TILES else "top"
            insertion[corner, "tile" if level in TILES else "top"].append(time)
        count += 1
    if not count:
        raise MeasureError(f"{path} holds no path")
    rows = []
    # Hold the tiles' own pairs to the specification's bound; pairs between the top and a tile have no bound of
    # their own, since flat timing judges them by setup and hold
    for (kind, corner), (difference, pair) in sorted(skew.items()):
        if kind == "tile_to_tile":
            rows.append((f"skew {kind.replace('_', ' ')}, {corner}", f"{difference:+.3f} ns",
                         f"at most {SKEW_MOST_NS:.2f} ns", abs(difference) <= SKEW_MOST_NS))
        else:
            rows.append((f"skew {kind.replace('_', ' ')}, {corner}", f"{difference:+.3f} ns",
                         "reported; flat timing judges it", True))
        print(f"measure: worst {kind} pair at {corner}: {pair}")
    for (corner, level), times in sorted(insertion.items()):
        rows.append((f"insertion delay, {level} port registers, {corner}",
                     f"{min(times):.3f} to {max(times):.3f} ns", "reported", True))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Measure utilization, channel widths, and skew and insertion "
                                                 "delay across the levels.")
    parser.add_argument("--summary", nargs=2, action="append", metavar=("LEVEL", "FILE"), default=[],
                        help="a level's report with its utilization")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--tile-def", required=True, help="the tile's own placed or routed DEF")
    parser.add_argument("--arrivals", required=True, help="port register arrivals from flat timing")
    parser.add_argument("--after", nargs="*", default=[], help="layout files that the arrivals must be newer than")
    parser.add_argument("--out", help="write the figures here")
    arguments = parser.parse_args()

    rows = []
    failures = []
    steps = [(f"utilization of {level}", lambda level=level, path=path: utilization(level, path))
             for level, path in arguments.summary]
    steps += [("channels between the tiles", lambda: channels(arguments.def_path, arguments.tile_def)),
              ("clock arrivals at the port registers", lambda: port_registers(arguments.arrivals))]
    if {level for level, _ in arguments.summary} != set(UTILIZATION):
        failures.append(f"utilization needs a report of each level: {', '.join(sorted(UTILIZATION))}")
    for path in arguments.after:
        arrivals = Path(arguments.arrivals)
        if arrivals.exists() and Path(path).exists() and arrivals.stat().st_mtime < Path(path).stat().st_mtime:
            failures.append(f"{arguments.arrivals} is older than {path}: run flat timing again")
    for title, step in steps:
        print(f"measure: {title}", flush=True)
        try:
            rows += step()
        except (MeasureError, OSError, ValueError) as error:
            failures.append(str(error))

    width = max((len(row[0]) for row in rows), default=10)
    lines = [f"{'figure':{width}}  {'measured':>22}  {'target':<16}  result"]
    for name, measured, target, passed in rows:
        lines.append(f"{name:{width}}  {measured:>22}  {target:<16}  {'ok' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"{name}: {measured}, target {target}")
    print("\n".join(lines))
    if arguments.out:
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"measure: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("measure: every target met")


if __name__ == "__main__":
    main()
