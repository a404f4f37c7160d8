#!/usr/bin/env python3
"""Hold and splice wiring for a metal-only fix."""

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^    - ", re.M)


def sections(text, name):
    """Split a DEF into the text before a section's entries, the entries, and the text after them."""
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        raise SystemExit(f"eco-wiring: no {name} section")
    body = text[start.end():end.start()]
    entries = [("    - " + part) for part in ENTRY.split(body)[1:]]
    if int(start.group(1)) != len(entries):
        raise SystemExit(f"eco-wiring: {name} says {start.group(1)} entries, {len(entries)} read")
    return text[:start.start()], entries, text[end.end():]


def entry_name(entry):
    return entry.split(None, 2)[1]


def layer_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        layer = None
        kind = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer, kind = words[1], None
            elif layer and words[:1] == ["TYPE"]:
                kind = words[1].rstrip(";")
            elif layer and kind == "ROUTING" and words[:1] == ["WIDTH"] and len(words) in (2, 3):
                widths.setdefault(layer, round(float(words[1].rstrip(";")) * 1000))
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    if not widths:
        raise SystemExit("eco-wiring: no routing layer widths in the LEF")
    return widths


def held_wiring(entry, widths):
    """Rewrite a net's regular wiring as special wiring of the same shapes: wires and patches as rectangles, vias as
    they are. Wires end half their width past their end points, as regular wiring does."""
    head, _, routed = entry.partition("+ ROUTED")
    connections = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head).rstrip().rstrip(";").rstrip()
    if not routed:
        return connections + " ;\n", 0
    routed = routed.rstrip().rstrip(";")
    pieces = []
    shapes = 0
    for statement in re.split(r"\bNEW\b", routed):
        words = re.findall(r"\(|\)|[^\s()]+", statement)
        if not words:
            continue
        layer = words[0]
        if layer not in widths:
            raise SystemExit(f"eco-wiring: {entry_name(entry)}: no width for layer {layer}")
        half = widths[layer] / 2
        index = 1
        point = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) != 2:
                    raise SystemExit(f"eco-wiring: {entry_name(entry)}: point {values} not read")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    x0, x1 = sorted((point[0], x))
                    y0, y1 = sorted((point[1], y))
                    pieces.append(f"+ RECT {layer} ( {x0 - half:.0f} {y0 - half:.0f} ) ( {x1 + half:.0f} {y1 + half:.0f} )")
                    shapes += 1
                point = (x, y)
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:close])
                # A patch with an odd width and height grows by one grid step, which the reader wants and which
                # keeps the new wiring clear of it
                if (dx1 - dx0) % 2 and (dy1 - dy0) % 2:
                    dx1 += 5
                pieces.append(f"+ RECT {layer} ( {point[0] + dx0} {point[1] + dy0} ) ( {point[0] + dx1} {point[1] + dy1} )")
                shapes += 1
                index = close + 1
            elif word in ("TAPER",):
                index += 1
            elif re.fullmatch(r"[A-Za-z]\w*", word):
                pieces.append(f"+ ROUTED {layer} 0 ( {point[0]} {point[1]} ) {word}")
                shapes += 1
                index += 1
            else:
                raise SystemExit(f"eco-wiring: {entry_name(entry)}: '{word}' not read")
    return connections + "\n      " + "\n      ".join(pieces) + " ;\n", shapes


def hold(arguments):
    text = Path(arguments.defin).read_text()
    changed = set(Path(arguments.changed).read_text().split())
    widths = layer_widths(arguments.lef)
    before, nets, after = sections(text, "NETS")
    names = {entry_name(entry).replace("\\", "") for entry in nets}
    missing = changed - names
    if missing:
        raise SystemExit(f"eco-wiring: changed nets not in the DEF: {sorted(missing)}")
    kept = []
    held = []
    shapes = 0
    for entry in nets:
        if entry_name(entry).replace("\\", "") in changed:
            if "+ ROUTED" in entry:
                raise SystemExit(f"eco-wiring: changed net {entry_name(entry)} still has wiring")
            kept.append(entry)
        else:
            wiring, count = held_wiring(entry, widths)
            held.append(wiring)
            shapes += count
    text = before + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + after
    before, special, after = sections(text, "SPECIALNETS")
    text = before + f"SPECIALNETS {len(special) + len(held)} ;\n" + "".join(special) + "".join(held) + \
        "END SPECIALNETS\n" + after
    Path(arguments.out).write_text(text)
    print(f"eco-wiring: {len(held)} nets held as special wiring ({shapes} shapes), {len(kept)} left to route")


def splice(arguments):
    routed = Path(arguments.routed).read_text()
    base = Path(arguments.defin).read_text()
    changed = set(Path(arguments.changed).read_text().split())
    _, routed_nets, _ = sections(routed, "NETS")
    wiring = {entry_name(entry).replace("\\", ""): entry for entry in routed_nets}
    if set(wiring) != changed:
        raise SystemExit(f"eco-wiring: the routed DEF holds {sorted(set(wiring) ^ changed)} against the changed nets")
    before, nets, after = sections(base, "NETS")
    spliced = 0
    result = []
    for entry in nets:
        name = entry_name(entry).replace("\\", "")
        if name in changed:
            entry = wiring[name]
            spliced += 1
        result.append(entry)
    if spliced != len(changed):
        raise SystemExit(f"eco-wiring: {spliced} of {len(changed)} nets spliced")
    Path(arguments.out).write_text(before + f"NETS {len(result)} ;\n" + "".join(result) + "END NETS\n" + after)
    unrouted = [name for name, entry in wiring.items() if "+ ROUTED" not in entry]
    print(f"eco-wiring: {spliced} nets spliced; without wiring: {', '.join(sorted(unrouted)) or 'none'}")


options = argparse.ArgumentParser(description=__doc__)
commands = options.add_subparsers(dest="command", required=True)
command = commands.add_parser("hold", help="make every other net special wiring, for the router")
command.add_argument("--def", dest="defin", required=True)
command.add_argument("--changed", required=True)
command.add_argument("--lef", nargs="+", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=hold)
command = commands.add_parser("splice", help="put the routed nets' wiring into the fixed DEF")
command.add_argument("--def", dest="defin", required=True)
command.add_argument("--routed", required=True)
command.add_argument("--changed", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=splice)
arguments = options.parse_args()
arguments.run(arguments)
