"""Capacitance allowance for metal fill"""

import argparse
import json
import re
import sys

# Layer numbers of the extraction rules
RULE_LAYERS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}


def read_rules(path):
    """Every pattern table of the extraction rules: {(layer, below, above): [(distance, capacitance per um)]}.
    A line gives the distance to both neighbours, the coupling to each and the rest, all in pF per um."""
    tables = {}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            header = re.fullmatch(r"Metal (\d) (?:OVER (\d))? ?(?:UNDER (\d))?", line.strip())
            if header and (header.group(2) or header.group(3)):
                layer, below, above = (int(value) if value else 0 for value in header.groups())
                current = tables.setdefault((layer, below, above), [])
            elif words[:1] == ["END"]:
                current = None
            elif current is not None and len(words) == 4 and not words[0].startswith("D"):
                distance, coupling, rest, _ = (float(value) for value in words)
                current.append((distance, 2 * coupling + rest))
    if not tables:
        sys.exit(f"allowance: no pattern tables in {path}")
    return tables


def enclosed(tables, layer, below, above, space):
    """Most capacitance per um of a wire with fill on both sides at space or more and fill planes next to it."""
    key = (layer, below, above)
    if key not in tables:
        sys.exit(f"allowance: the rules have no table for Metal {layer} over {below} under {above}")
    rows = sorted(tables[key])
    nearest = max((distance for distance, _ in rows if distance <= space), default=rows[0][0])
    return max(value for distance, value in rows if distance >= nearest)


def derive(arguments):
    tables = read_rules(arguments.rules)
    filled = {RULE_LAYERS[name] for name in arguments.filled}
    with open(arguments.fill_rules) as text:
        platform = json.load(text)["layers"]
    spaces = {name: platform[name]["non-opc"]["space_to_non_fill"] if name.startswith("TopMetal") else arguments.metal_space
              for name in arguments.wires}
    lines = ["layer      fill below  fill above  space_um  least_fF_per_um  filled_fF_per_um  ratio"]
    worst = 0.0
    for name in arguments.wires:
        layer = RULE_LAYERS[name]
        below = layer - 1 if layer - 1 in filled else 0
        above = layer + 1 if layer + 1 in filled else 0
        least = min(value for (number, _, _), rows in tables.items() if number == layer for _, value in rows)
        most = enclosed(tables, layer, below, above, float(spaces[name]))
        ratio = most / least
        worst = max(worst, ratio)
        lines.append(f"{name:10s} {below or '-':>10}  {above or '-':>10}  {float(spaces[name]):8.2f}  "
                     f"{1000 * least:15.4f}  {1000 * most:16.4f}  {ratio:5.3f}")
    lines.append(f"factor {worst:.3f}")
    with open(arguments.out, "w") as text:
        text.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"allowance: {arguments.level}: {line}")


def read_factor(path):
    with open(path) as text:
        found = re.search(r"^factor (\S+)$", text.read(), re.M)
    if not found:
        sys.exit(f"allowance: no factor in {path}")
    return float(found.group(1))


def unit_line(lines, path):
    for index, line in enumerate(lines[:40]):
        if line.startswith("*C_UNIT"):
            return index, float(line.split()[1]), line.split()[2]
    sys.exit(f"allowance: no *C_UNIT in the header of {path}")


def scale(arguments):
    """Copy a SPEF with its capacitance unit, and so every capacitance, times the factor."""
    factor = read_factor(arguments.factor)
    with open(arguments.spef) as text:
        lines = text.readlines()
    index, value, unit = unit_line(lines, arguments.spef)
    lines[index] = f"*C_UNIT {value * factor:.6g} {unit}\n"
    with open(arguments.out, "w") as text:
        text.writelines(lines)
    print(f"allowance: {arguments.out}: capacitance unit {value} {unit} times {factor:.3f}")


def verify(arguments):
    """Hold a scaled SPEF to its original: the same lines but the unit, which carries the factor."""
    factor = read_factor(arguments.factor)
    with open(arguments.spef) as text:
        original = text.readlines()
    with open(arguments.scaled) as text:
        scaled = text.readlines()
    index, value, unit = unit_line(original, arguments.spef)
    scaled_index, scaled_value, scaled_unit = unit_line(scaled, arguments.scaled)
    failures = []
    if len(scaled) != len(original) or scaled_index != index:
        failures.append("the files differ in length")
    elif any(one != other for number, (one, other) in enumerate(zip(original, scaled)) if number != index):
        failures.append("the files differ beyond the capacitance unit")
    if scaled_unit != unit or abs(scaled_value - value * factor) > 1e-5 * value * factor:
        failures.append(f"capacitance unit {scaled_value} {scaled_unit}, expected {value * factor:.6g} {unit}")
    for failure in failures:
        print(f"allowance: {arguments.scaled}: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"allowance: {arguments.scaled}: every capacitance {factor:.3f} times {arguments.spef}'s")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
options = commands.add_parser("derive")
options.add_argument("--rules", required=True)
options.add_argument("--level", required=True)
options.add_argument("--wires", nargs="+", required=True, choices=RULE_LAYERS)
options.add_argument("--fill-rules", required=True)
options.add_argument("--metal-space", type=float, required=True)
options.add_argument("--filled", nargs="+", required=True, choices=RULE_LAYERS)
options.add_argument("--out", required=True)
options = commands.add_parser("scale")
options.add_argument("--spef", required=True)
options.add_argument("--factor", required=True)
options.add_argument("--out", required=True)
options = commands.add_parser("verify")
options.add_argument("--spef", required=True)
options.add_argument("--scaled", required=True)
options.add_argument("--factor", required=True)
arguments = parser.parse_args()
{"derive": derive, "scale": scale, "verify": verify}[arguments.command](arguments)
