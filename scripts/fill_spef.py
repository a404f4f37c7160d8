"""Parasitics with fill against those without"""

import argparse
import re
import sys


def read_spef(path):
    """Total capacitance of every net, in the file's own unit, and that unit."""
    with open(path) as text:
        content = text.read()
    unit = re.search(r"^\*C_UNIT (\S+) PF", content, re.M)
    if not unit:
        sys.exit(f"fill spef: no capacitance unit in {path}")
    names = {}
    section = re.search(r"^\*NAME_MAP\n(.*?)^\*(?:PORTS|D_NET)", content, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            if line.strip():
                key, name = line.split(maxsplit=1)
                names[key] = name
    totals = {}
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)", content, re.M):
        totals[names.get(match.group(1), match.group(1))] = float(match.group(2))
    if not totals:
        sys.exit(f"fill spef: no net in {path}")
    return totals, float(unit.group(1))


def run(arguments):
    unfilled, unfilled_unit = read_spef(arguments.unfilled)
    filled, filled_unit = read_spef(arguments.filled)
    print(f"fill spef: {len(unfilled)} nets without fill, {len(filled)} with")

    # Compare the net lists and units
    failures = []
    if unfilled_unit != filled_unit:
        failures.append(f"capacitance units differ ({unfilled_unit} and {filled_unit} pF)")
    missing = sorted(set(unfilled) ^ set(filled))
    if missing:
        failures.append(f"{len(missing)} nets are in one file only, such as {missing[0]}")

    # Grounding more metal can only add capacitance: a net that lost some is an extraction fault
    common = [net for net in unfilled if net in filled]
    lower = [net for net in common if filled[net] < unfilled[net] * (1 - arguments.tolerance) - 1e-7]
    if lower:
        worst = min(lower, key=lambda net: filled[net] / unfilled[net])
        failures.append(f"{len(lower)} nets lost capacitance with fill, {worst} the most "
                        f"({unfilled[worst]:.5f} to {filled[worst]:.5f})")
    ratios = sorted(filled[net] / unfilled[net] for net in common if unfilled[net] > 0)
    grown = sum(1 for ratio in ratios if ratio > 1 + arguments.tolerance)
    if grown == 0:
        failures.append("no net gained capacitance with fill")

    # Report the spread
    if ratios:
        def quantile(share):
            return ratios[min(len(ratios) - 1, int(share * len(ratios)))]
        total_before = sum(unfilled[net] for net in common)
        total_after = sum(filled[net] for net in common)
        print(f"fill spef: total {total_before:.3f} to {total_after:.3f} ({100 * (total_after / total_before - 1):+.1f}%), "
              f"{grown} nets grew")
        print(f"fill spef: ratio median {quantile(0.5):.3f}, 90% {quantile(0.9):.3f}, 99% {quantile(0.99):.3f}, "
              f"largest {ratios[-1]:.3f}")
    for failure in failures:
        print(f"fill spef: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("fill spef: PASS")


parser = argparse.ArgumentParser()
parser.add_argument("--unfilled", required=True)
parser.add_argument("--filled", required=True)
parser.add_argument("--tolerance", type=float, default=0.001)
run(parser.parse_args())
