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


def paths(arguments):
    """List the routed nets' wiring as path, point, via and patch steps, for the router's database."""
    routed = Path(arguments.routed).read_text()
    changed = set(Path(arguments.changed).read_text().split())
    _, routed_nets, _ = sections(routed, "NETS")
    lines = []
    for entry in routed_nets:
        name = entry_name(entry).replace("\\", "")
        if name not in changed:
            raise SystemExit(f"eco-wiring: {name} is routed but not changed")
        lines.append(f"net {name}")
        _, _, wiring = entry.partition("+ ROUTED")
        for statement in re.split(r"\bNEW\b", wiring.rstrip().rstrip(";")) if wiring else []:
            words = re.findall(r"\(|\)|[^\s()]+", statement)
            if not words:
                continue
            lines.append(f"path {words[0]}")
            index = 1
            point = None
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) != 2:
                        raise SystemExit(f"eco-wiring: {name}: point {values} not read")
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    point = (x, y)
                    lines.append(f"point {x} {y}")
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    lines.append("rect " + " ".join(words[index + 2:close]))
                    index = close + 1
                elif re.fullmatch(r"[A-Za-z]\w*", word):
                    lines.append(f"via {word}")
                    index += 1
                else:
                    raise SystemExit(f"eco-wiring: {name}: '{word}' not read")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"eco-wiring: {len(routed_nets)} nets' wiring listed in {arguments.out}")


def compare(arguments):
    """Hold every net's wiring in the final DEF to the start DEF's, the changed nets aside, and the changed nets'
    to the spliced DEF's."""
    def wiring(path):
        _, entries, _ = sections(Path(path).read_text(), "NETS")
        return {entry_name(entry).replace("\\", ""): " ".join(entry.split()) for entry in entries}

    start = wiring(arguments.start)
    final = wiring(arguments.final)
    spliced = wiring(arguments.spliced)
    changed = set(Path(arguments.changed).read_text().split())
    problems = []
    for name in sorted(set(start) | set(final)):
        if name in changed:
            if final.get(name) != spliced.get(name):
                problems.append(f"{name}: the final wiring differs from the spliced DEF's")
        elif name not in final:
            problems.append(f"{name}: in the start DEF only")
        elif name not in start:
            problems.append(f"{name}: a new net that the fix doesn't list")
        elif final[name] != start[name]:
            problems.append(f"{name}: its wiring differs from the start DEF's")
    moved = sorted(name for name in changed & set(start) if start[name] != final.get(name))
    print(f"eco-wiring: {len(final) - len(changed)} nets keep the start's wiring; {len(moved)} of the start's nets "
          f"and {len(changed - set(start))} new nets carry the fix's wiring")
    for problem in problems[:20]:
        print(f"eco-wiring: FAIL {problem}")
    if problems:
        raise SystemExit(f"eco-wiring: {len(problems)} nets differ")
    print("eco-wiring: pass")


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
command = commands.add_parser("paths", help="list the routed nets' wiring for the router's database")
command.add_argument("--routed", required=True)
command.add_argument("--changed", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=paths)
command = commands.add_parser("compare", help="hold the final wiring to the start's and the spliced DEF's")
command.add_argument("--start", required=True)
command.add_argument("--final", required=True)
command.add_argument("--spliced", required=True)
command.add_argument("--changed", required=True)
command.set_defaults(run=compare)
arguments = options.parse_args()
arguments.run(arguments)
