#!/usr/bin/env python3
"""SPICE netlist of a routed block"""

import argparse
import re
import sys
from pathlib import Path

# Verilog names and statements that the router writes
NAME = r"(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)"
NET = rf"({NAME})\s*(?:\[(\d+)\])?"
MODULE = re.compile(rf"module\s+({NAME})\s*\((.*)\)\s*;")
DECLARATION = re.compile(rf"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?({NAME}(?:\s*,\s*{NAME})*)\s*;")
INSTANCE = re.compile(rf"({NAME})\s*({NAME})\s*\((.*)\)\s*;")
CONNECTION = re.compile(rf"\s*\.({NAME})\s*\(\s*{NET}\s*\)\s*(?:,|$)")

# Cell pins that the netlist leaves out and the block's supplies feed
CELL_SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

LINE_WORDS = 8


class MappingError(Exception):
    pass


def plain(name):
    """Verilog name without its escape."""
    return name[1:].rstrip() if name.startswith("\\") else name


def read_cells(path):
    """Pins of every subcircuit in the kit's CDL, in order."""
    text = re.sub(r"\n\+", " ", Path(path).read_text())
    cells = {}
    for line in text.splitlines():
        words = line.split()
        if words and words[0].lower() == ".subckt":
            cells[words[1]] = words[2:]
    if not cells:
        raise MappingError(f"no subcircuit in {path}")
    return cells


def read_abstract(path):
    """Pin names of the abstract, and its supply pins by use."""
    pins, supplies, current = set(), {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            current = words[1]
            pins.add(current)
        elif current and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
            if words[1] in supplies:
                raise MappingError(f"{path}:{number}: a second {words[1].lower()} pin {current}, "
                                   f"beside {supplies[words[1]]}")
            supplies[words[1]] = current
        elif current and words == ["END", current]:
            current = None
    for use in CELL_SUPPLIES.values():
        if use not in supplies:
            raise MappingError(f"{path}: no pin of use {use}")
    return pins - set(supplies.values()), supplies


def read_outputs(path):
    """Output pins of every cell in the kit's cell abstracts."""
    outputs, macro, pin = {}, None, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) > 1:
            macro, pin = words[1], None
            outputs[macro] = set()
        elif macro and words[:1] == ["PIN"] and len(words) > 1:
            pin = words[1]
        elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
            outputs[macro].add(pin)
    if not outputs:
        raise MappingError(f"no cell in {path}")
    return outputs


def statements(path):
    """Each statement of a netlist with its first line number."""
    pending, start = [], 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if "//" in line or "/*" in line:
            raise MappingError(f"{path}:{number}: comments are not read: {line.strip()}")
        if not pending:
            start = number
        pending.append(line.strip())
        if line.rstrip().endswith(";") or line.strip() == "endmodule":
            yield start, " ".join(pending)
            pending = []
    if pending:
        raise MappingError(f"{path}:{start}: statement without its end: {pending[0]}")


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.ranges = {}
        self.directions = {}
        self.instances = []

    def declare(self, where, kind, name, bounds):
        if name in self.ranges and kind == "wire":
            return
        if name in self.ranges and self.ranges[name] != bounds:
            raise MappingError(f"{where}: {name} declared twice with different ranges")
        self.ranges[name] = bounds
        if kind != "wire":
            self.directions[name] = kind

    def bits(self, name):
        bounds = self.ranges[name]
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def net(self, where, name, index):
        """SPICE spelling of one net, after checking that it is declared."""
        if name not in self.ranges:
            raise MappingError(f"{where}: undeclared net {name}")
        bounds = self.ranges[name]
        if index is None:
            if bounds is not None:
                raise MappingError(f"{where}: the whole bus {name} on a one-bit pin")
            return name
        if bounds is None or not min(bounds) <= int(index) <= max(bounds):
            raise MappingError(f"{where}: {name}[{index}] is outside the declared range")
        return f"{name}[{index}]"


def read_module(path, top):
    """The top module's ports, nets and instances."""
    current, done = None, None
    for number, text in statements(path):
        where = f"{path}:{number}"
        if current is None:
            found = MODULE.fullmatch(text)
            if not found:
                raise MappingError(f"{where}: unparsed line outside a module: {text[:100]}")
            current = Module(plain(found[1]), [plain(port.strip()) for port in found[2].split(",") if port.strip()])
            continue
        if text == "endmodule":
            done, current = current if current.name == top else done, None
            continue
        if current.name != top:
            continue
        found = DECLARATION.fullmatch(text)
        if found:
            bounds = (int(found[2]), int(found[3])) if found[2] else None
            for name in re.findall(NAME, found[4]):
                current.declare(where, found[1], plain(name), bounds)
            continue
        found = INSTANCE.fullmatch(text)
        if not found:
            raise MappingError(f"{where}: unparsed line: {text[:100]}")
        pins, rest = {}, found[3]
        while rest.strip():
            connection = CONNECTION.match(rest)
            if not connection:
                raise MappingError(f"{where}: unparsed connection in {plain(found[2])}: {rest.strip()[:60]}")
            pin = plain(connection[1])
            if pin in pins:
                raise MappingError(f"{where}: pin {pin} of {plain(found[2])} connected twice")
            pins[pin] = current.net(where, plain(connection[2]), connection[3])
            rest = rest[connection.end():]
        current.instances.append((where, plain(found[1]), plain(found[2]), pins))
    if current is not None:
        raise MappingError(f"{path}: {current.name} has no endmodule")
    if done is None:
        raise MappingError(f"{path}: no module {top}")
    return done


def check_names(module):
    """Refuse two nets or instances that one SPICE name would join."""
    nets = [(bit, f"the bit {bit} of the bus {name}" if module.ranges[name] else f"the net {name}")
            for name in module.ranges for bit in module.bits(name)]
    instances = [(instance[2], f"the instance {instance[2]}") for instance in module.instances]
    for names in (nets, instances):
        seen = {}
        for name, words in names:
            if name.lower() in seen:
                raise MappingError(f"{seen[name.lower()]} and {words} have one SPICE name")
            seen[name.lower()] = words
            if re.search(r"[\s;=]", name):
                raise MappingError(f"{words} has a character that SPICE can't hold")


def check_ports(module, pins):
    """Hold the netlist's ports to the abstract's signal pins."""
    missing = [port for port in module.ports if port not in module.directions]
    if missing:
        raise MappingError(f"ports without a direction: {', '.join(missing)}")
    bits = [bit for port in module.ports for bit in module.bits(port)]
    extra, absent = sorted(set(bits) - pins), sorted(pins - set(bits))
    if extra or absent:
        raise MappingError(f"ports and abstract differ: only in the netlist {extra[:5]}, only in the abstract {absent[:5]}")
    return bits


def instance_lines(module, cells, supplies, outputs):
    """One X line for each instance, nets in the CDL's pin order. An open output of a spare cell gets a node of
    its own, named after the instance and pin; any other open pin is refused."""
    lines, opened = [], 0
    taken = {bit.lower() for name in module.ranges for bit in module.bits(name)}
    for where, master, name, pins in module.instances:
        if master not in cells:
            raise MappingError(f"{where}: {name} is a {master}, which the CDL doesn't define")
        order = cells[master]
        unknown = sorted(set(pins) - set(order))
        if unknown:
            raise MappingError(f"{where}: {name} connects {', '.join(unknown)}, which {master} lacks in the CDL")
        nets = []
        for pin in order:
            if pin in pins and pin in CELL_SUPPLIES:
                raise MappingError(f"{where}: {name} connects the supply pin {pin} in the netlist")
            if pin in pins:
                nets.append(pins[pin])
            elif pin in CELL_SUPPLIES:
                nets.append(supplies[CELL_SUPPLIES[pin]])
            elif name.startswith("spare_") and pin in outputs.get(master, ()):
                node = f"{name}_{pin}_open"
                if node.lower() in taken:
                    raise MappingError(f"{where}: the node {node} for the open pin {pin} of {name} is a net already")
                taken.add(node.lower())
                nets.append(node)
                opened += 1
            else:
                raise MappingError(f"{where}: {name} leaves the pin {pin} of {master} unconnected")
        lines.append(f"X{name} {' '.join(nets)} {master}")
    return lines, opened


def main():
    parser = argparse.ArgumentParser(description="Write a routed block's SPICE netlist from its Verilog netlist and "
                                                 "the kit's CDL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cdl", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        # Read the kit's pin orders and the block's abstract
        cells = read_cells(arguments.cdl)
        print(f"spice: {len(cells)} cells in {arguments.cdl}")
        pins, supplies = read_abstract(arguments.lef)
        print(f"spice: {len(pins)} signal pins and supplies {supplies['POWER']}, {supplies['GROUND']} in {arguments.lef}")

        # Read the routed netlist
        module = read_module(arguments.netlist, arguments.top)
        nets = sum(len(module.bits(name)) for name in module.ranges)
        print(f"spice: {len(module.instances)} instances and {nets} nets in {arguments.netlist}")
        check_names(module)
        ports = check_ports(module, pins)

        # Map every instance
        lines, opened = instance_lines(module, cells, supplies, read_outputs(arguments.cell_lef))
        print(f"spice: {len(lines)} instances mapped on {len({line.split()[-1] for line in lines})} cells, "
              f"{opened} open outputs of spare cells on nodes of their own")
    except (MappingError, OSError) as error:
        print(f"spice: FAIL {error}")
        sys.exit(1)

    # Write the subcircuit, its ports a few to a line
    words = ports + [supplies["POWER"], supplies["GROUND"]]
    rows = [" ".join(words[at:at + LINE_WORDS]) for at in range(0, len(words), LINE_WORDS)]
    header = [f".subckt {arguments.top} {rows[0]}"] + [f"+ {row}" for row in rows[1:]]
    text = [f"* {arguments.top}, routed", "", *header, *lines, f".ends {arguments.top}", ""]
    partial = Path(arguments.out + ".part")
    partial.write_text("\n".join(text))
    partial.replace(arguments.out)
    print(f"spice: {arguments.out} written, {len(ports)} ports and {len(lines)} instances")


if __name__ == "__main__":
    main()
