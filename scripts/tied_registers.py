#!/usr/bin/env python3
"""Outer exchange registers held at 0."""

import argparse
import re
import sys

import netlist

CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
FLOP = re.compile(r"^\s*ff\s*\(")


class TiedError(Exception):
    pass


def flop_masters(liberty):
    """Names of the Liberty cells that hold an ff group."""
    masters = set()
    cell = None
    with open(liberty) as lines:
        for line in lines:
            match = CELL.match(line)
            if match:
                cell = match.group(1)
            elif cell and FLOP.match(line):
                masters.add(cell)
    if not masters:
        raise TiedError(f"no flip-flop cells in {liberty}")
    return masters


def registers(module, prefix, masters):
    """Flip-flops whose instance name starts with the prefix, with the net on their Q pin."""
    found = []
    for instance in module.instances:
        if instance.name.startswith(prefix) and instance.master in masters:
            output = instance.net("Q")
            if output is None:
                raise TiedError(f"{instance.name} ({instance.master}) has no net on Q")
            found.append((instance.name, output))
    return sorted(found)


def port_name(register):
    """Plain port name for a register, such as window_below_amp_1 for below_amp[1]."""
    return "window_" + re.sub(r"[^A-Za-z0-9]+", "_", register.split("$")[0]).strip("_")


def observe(args):
    """Write the two copies that the equivalence check compares.

    Both copies bring the window's Q nets out on ports of their own. In the reference, every window
    register also loads 0, so that its ports read 0 from the reset on.
    """
    masters = flop_masters(args.liberty)
    print(f"tied: reading {args.netlist}")
    module = netlist.read([args.netlist]).get(args.top)
    if module is None:
        raise TiedError(f"no module {args.top} in {args.netlist}")

    # Collect the window
    window = []
    for prefix in args.registers.split(","):
        found = registers(module, prefix, masters)
        print(f"tied: {len(found)} {prefix}* registers")
        if not found:
            raise TiedError(f"no {prefix}* registers in {args.netlist}")
        window += found
    if len(window) != args.expect:
        raise TiedError(f"{len(window)} registers found, {args.expect} expected")

    # Name a port after each register
    outputs = [(port_name(register), net) for register, net in window]
    taken = set(module.ports)
    for port, _ in outputs:
        if port in taken:
            raise TiedError(f"port {port} is taken")
        taken.add(port)

    # Write the observed netlist, then the reference whose window loads 0
    netlist.add_outputs(args.netlist, args.candidate, args.top, outputs)
    netlist.tie_pins(args.candidate, args.reference, [register for register, _ in window], "D", 0)
    print(f"tied: {len(window)} registers observed in {args.candidate}, loading 0 in {args.reference}")


def rewire(args):
    """Copy the netlist with one register's data pin on another net."""
    module = netlist.read([args.netlist]).get(args.top)
    if module is None:
        raise TiedError(f"no module {args.top} in {args.netlist}")
    names = [instance.name for instance in module.instances if instance.name.split("$")[0] == args.register]
    if len(names) != 1:
        raise TiedError(f"{len(names)} instances of register {args.register} in {args.netlist}")
    netlist.connect_pin(args.netlist, args.out, names[0], args.pin, args.net)
    print(f"tied: copy with {names[0]}/{args.pin} on {args.net} written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="step", required=True)
    copies = sub.add_parser("observe")
    copies.add_argument("--netlist", required=True)
    copies.add_argument("--liberty", required=True)
    copies.add_argument("--top", default="dpp_tile")
    copies.add_argument("--registers", required=True, help="PREFIX,PREFIX")
    copies.add_argument("--expect", type=int, required=True)
    copies.add_argument("--candidate", required=True)
    copies.add_argument("--reference", required=True)
    copy = sub.add_parser("rewire")
    copy.add_argument("--netlist", required=True)
    copy.add_argument("--top", default="dpp_tile")
    copy.add_argument("--register", required=True)
    copy.add_argument("--pin", required=True)
    copy.add_argument("--net", required=True)
    copy.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.step == "observe":
            observe(args)
        else:
            rewire(args)
    except (TiedError, netlist.NetlistError, OSError) as error:
        print(f"tied: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
