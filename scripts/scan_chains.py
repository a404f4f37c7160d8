#!/usr/bin/env python3
"""Scan chains of a netlist."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import netlist

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class ChainError(Exception):
    pass


class Level:
    """Connectivity of one module, with the modules below it."""

    def __init__(self, modules, name):
        if name not in modules:
            raise ChainError(f"no module {name} in the netlist")
        self.modules = modules
        self.module = modules[name]
        self.loads = defaultdict(list)
        self.outputs = set(self.module.port_bits("output"))
        for instance in self.module.instances:
            for pin, bits in instance.pins.items():
                for bit, net in enumerate(reversed(bits)):
                    self.loads[net].append((instance, pin, bit))
        for left, right in self.module.assigns:
            self.loads[right].append((None, left, 0))
        self.below = {}

    def sub_level(self, master):
        if master not in self.below:
            self.below[master] = Level(self.modules, master)
        return self.below[master]

    def scan_flops(self):
        return [instance for instance in self.module.instances if "SCD" in instance.pins]

    def next_stops(self, net):
        """Scan data pins, chain inputs of blocks and chain outputs that a net reaches through buffers."""
        stops = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, inverted = frontier.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            if net in self.outputs and net.startswith("scan_out["):
                stops.append(("port", net, inverted))
            for instance, pin, bit in self.loads.get(net, []):
                if instance is None:
                    frontier.append((pin, inverted))
                elif pin == "A" and BUFFER.match(instance.master):
                    frontier.append((instance.net("X"), inverted))
                elif pin == "A" and INVERTER.match(instance.master):
                    frontier.append((instance.net("Y"), 1 - inverted))
                elif pin == "SCD":
                    stops.append(("flop", instance, inverted))
                elif instance.master in self.modules and pin == "scan_in":
                    stops.append(("block", (instance, bit), inverted))
        return [stop for stop in stops if stop[1] is not None]

    def trace(self, port_bit):
        """Follow one chain from an input port bit to its output port bit."""
        net = port_bit
        flops = []
        inverted = 0
        limit = sum(len(instance.pins) for instance in self.module.instances) + 1
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                names = ", ".join(describe(stop) for stop in stops) or "nothing"
                raise ChainError(f"{self.module.name}: chain from {port_bit} reaches {names} after "
                                 f"{len(flops)} flops (net {net})")
            kind, where, flip = stops[0]
            inverted ^= flip
            if kind == "port":
                return flops, inverted, where
            if kind == "flop":
                flops.append(where.name)
                net = where.net("Q")
                if net is None:
                    raise ChainError(f"{self.module.name}: scan flop {where.name} has no Q connection")
            else:
                instance, bit = where
                below = self.sub_level(instance.master)
                inner, inner_inverted, out_port = below.trace(f"scan_in[{bit}]")
                flops += [f"{instance.name}/{name}" for name in inner]
                inverted ^= inner_inverted
                out_bit = int(re.fullmatch(r"scan_out\[(\d+)\]", out_port).group(1))
                net = instance.net("scan_out", out_bit)
                if net is None:
                    raise ChainError(f"{self.module.name}: {instance.name} scan_out[{out_bit}] is open")
            if len(flops) > limit:
                raise ChainError(f"{self.module.name}: chain from {port_bit} loops")


def describe(stop):
    kind, where, _ = stop
    if kind == "flop":
        return f"scan flop {where.name}"
    if kind == "block":
        return f"{where[0].name}/scan_in[{where[1]}]"
    return f"port {where}"


def chains(level):
    """Trace every chain of a level and return (index, flops, inverted) in port order."""
    inputs = sorted((bit for bit in level.module.port_bits("input") if bit.startswith("scan_in[")),
                    key=lambda bit: int(bit[8:-1]))
    if not inputs:
        raise ChainError(f"{level.module.name} has no scan_in port")
    result = []
    for port_bit in inputs:
        index = int(port_bit[8:-1])
        flops, inverted, out_port = level.trace(port_bit)
        if out_port != f"scan_out[{index}]":
            raise ChainError(f"chain from {port_bit} ends at {out_port}")
        if not flops:
            raise ChainError(f"chain {index} holds no flop")
        result.append((index, flops, inverted))
    return result


def all_scan_flops(level, prefix=""):
    names = [prefix + instance.name for instance in level.scan_flops()]
    for instance in level.module.instances:
        if instance.master in level.modules:
            names += all_scan_flops(level.sub_level(instance.master), f"{prefix}{instance.name}/")
    return names


def table_flops(path, level):
    """Spare flops that a mapping table uses, which stand on a chain like any other scan flop."""
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    if not rows or rows[0][:4] != ["cell", "pin", "was", "net"]:
        raise ChainError(f"{path} does not start with cell,pin,was,net")
    for number, row in enumerate(rows[1:], 2):
        if row and len(row) < 4:
            raise ChainError(f"{path} line {number} has {len(row)} fields, not 4 or more")
    cells = {row[0] for row in rows[1:] if row and row[0].startswith("spare_")}
    unknown = sorted(cells - {instance.name for instance in level.module.instances})
    if unknown:
        raise ChainError(f"{path} names {unknown[0]}, which {level.module.name} doesn't hold")
    return sorted(cells & {instance.name for instance in level.scan_flops()})


def compare_base(arguments, found, used):
    """Hold each chain's length to the level before the fix, plus the used spare flops that it holds."""
    base = Level(netlist.read([arguments.base] + arguments.netlists[1:]), arguments.top)
    before = {index: len(flops) for index, flops, _ in chains(base)}
    if set(before) != {index for index, _, _ in found}:
        raise ChainError(f"{arguments.base} has chains {sorted(before)}, not those of the fix")
    longer = []
    for index, flops, _ in found:
        added = [name for name in used if name in flops]
        if len(flops) != before[index] + len(added):
            raise ChainError(f"chain {index} holds {len(flops)} flops against {before[index]} in {arguments.base}, "
                             f"with {len(added)} used spare flops added")
        if added:
            longer.append(f"chain {index} holds {len(flops)} against {before[index]} ({', '.join(added)})")
    print(f"scan: against {arguments.base}: {'; '.join(longer) or 'no chain longer'}, "
          f"the other {len(found) - len(longer)} chains as long as before")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist, or tie one pin in a copy.")
    parser.add_argument("netlists", nargs="+", help="structural Verilog, the level's own netlist first")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--table", help="write chain lengths and polarities here for the testbench")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="write a copy of the first netlist with the scan input of this chain's middle flop tied low")
    parser.add_argument("--out", help="the copy that --cut writes")
    parser.add_argument("--spare-table", metavar="CSV",
                        help="mapping table of a metal-only fix, whose spare flops stand on exactly one chain")
    parser.add_argument("--base", metavar="NETLIST",
                        help="netlist of the level before the fix, whose chains must be as long but for the used spare flops")
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlists)
        level = Level(modules, arguments.top)
        print(f"scan: tracing the chains of {arguments.top}", flush=True)
        found = chains(level)
        chained = [name for _, flops, _ in found for name in flops]
        every = all_scan_flops(level)
        used = table_flops(arguments.spare_table, level) if arguments.spare_table else []
        spares = [name for name in every if name.split("/")[-1].startswith("spare_") and name not in used]
        every = [name for name in every if name not in spares]
        twice = len(chained) - len(set(chained))
        missing = sorted(set(every) - set(chained))
        for index, flops, inverted in found:
            print(f"scan: chain {index:2d} holds {len(flops):4d} flops{', inverted' if inverted else ''}, "
                  f"{flops[0]} to {flops[-1]}")
        print(f"scan: {len(chained)} of {len(every)} scan flops on {len(found)} chains, "
              f"{len(spares)} spare flops (spare_*) apart")
        for name in used:
            places = [f"chain {index} as flop {flops.index(name) + 1} of {len(flops)}"
                      for index, flops, _ in found if name in flops]
            print(f"scan: {name}, used by {arguments.spare_table}, stands on {', '.join(places) or 'no chain'}")
            if len(places) != 1:
                raise ChainError(f"{name}, which {arguments.spare_table} uses, stands on {len(places)} chains, not 1")
        if arguments.base:
            compare_base(arguments, found, used)
        chained_spares = sorted(set(spares) & set(chained))
        if chained_spares:
            raise ChainError(f"{len(chained_spares)} spare flops stand on a chain, such as {chained_spares[0]}"
                             + (f", which {arguments.spare_table} doesn't use" if arguments.spare_table else ""))
        if twice:
            raise ChainError(f"{twice} flops stand on more than one chain")
        if missing:
            raise ChainError(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")

        if arguments.table:
            lines = [f"// Generated by scripts/scan_chains.py from {' '.join(arguments.netlists)}",
                     "// each chain: length, then 1 if the chain inverts"]
            for _, flops, inverted in found:
                lines.append(f"{len(flops):x} {inverted:x}")
            Path(arguments.table).write_text("\n".join(lines) + "\n")
            print(f"scan: table written to {arguments.table}")

        if arguments.cut is not None:
            chain = next((flops for index, flops, _ in found if index == arguments.cut), None)
            if chain is None:
                raise ChainError(f"no chain {arguments.cut}")
            victim = chain[len(chain) // 2]
            if "/" in victim:
                raise ChainError(f"the middle flop of chain {arguments.cut} lies in a block below {arguments.top}")
            netlist.tie_pin(arguments.netlists[0], arguments.out, victim, "SCD", 0)
            print(f"scan: copy with the scan input of {victim} (flop {len(chain) // 2 + 1} of chain "
                  f"{arguments.cut}) tied low written to {arguments.out}")
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f"scan: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
