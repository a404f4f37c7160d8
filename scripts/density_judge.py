"""Density judgement of the layers a level owns"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Rule names of the density deck that belong to each layer
RULE_LAYERS = {
    "AFil": "Activ", "GFil": "GatPoly", "LBE": "LBE",
}


def rule_layer(name):
    """Layer of a deck rule such as M2.j, M2Fil.h, TM1.c or Slt.i_M4."""
    found = re.fullmatch(r"(?:Mn\.[a-z]+|Slt\.[a-z]+)_(M\d|TM\d)", name)
    if found:
        short = found.group(1)
        return f"Metal{short[1]}" if short.startswith("M") else f"TopMetal{short[2]}"
    found = re.fullmatch(r"(TM|M)(\d)(?:Fil)?\.\w+", name)
    if found:
        return f"{'TopMetal' if found.group(1) == 'TM' else 'Metal'}{found.group(2)}"
    prefix = name.split(".")[0]
    if prefix not in RULE_LAYERS:
        sys.exit(f"density: no layer known for the rule {name}")
    return RULE_LAYERS[prefix]


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--densities", required=True)
parser.add_argument("--markers", required=True)
parser.add_argument("--owned", nargs="+", required=True)
arguments = parser.parse_args()
failures = []

# Hold each owned layer's global density to its bounds
seen = set()
with open(arguments.densities) as text:
    for line in text:
        found = re.fullmatch(r"(\w+) ([0-9.]+)% \[(?:Min = ([0-9.]+)%)?,? *(?:Max = ([0-9.]+)%)?\]\s*", line)
        if not found:
            sys.exit(f"density: {arguments.level}: unparsed line '{line.rstrip()}'")
        layer, value, least, most = found.groups()
        seen.add(layer)
        if layer not in arguments.owned:
            continue
        value = float(value)
        if least and value < float(least) or most and value > float(most):
            failures.append(f"{layer} {value:.2f}% outside its bounds ({least or '-'} to {most or '-'}%)")
        else:
            print(f"density: {arguments.level}: ok   {layer} {value:.2f}%")
missing = set(arguments.owned) - seen
if missing:
    sys.exit(f"density: {arguments.level}: no density for {', '.join(sorted(missing))}")

# Refuse any marker, global or local, on an owned layer
markers = ElementTree.parse(arguments.markers).getroot()
foreign = 0
for item in markers.iter("item"):
    name = item.findtext("category").strip("'")
    if rule_layer(name) in arguments.owned:
        failures.append(f"marker of rule {name}")
    else:
        foreign += 1
print(f"density: {arguments.level}: {foreign} markers on layers that the level above owns")

for failure in failures:
    print(f"density: {arguments.level}: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"density: {arguments.level}: every owned layer within its bounds")
