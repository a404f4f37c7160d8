#!/usr/bin/env python3
"""Power by class and unit."""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "pad_power_mw"]
TOLERANCE_MW = 0.001
CLASSES = ["clock buffers", "clock gates", "flops, gated", "flops, free-running", "other logic", "SRAMs",
           "hardened blocks"]
SPARES = ("spare cells",)
PHYSICAL = ("physical cells",)
UNLOADED = ("unloaded outputs",)


class ReportError(Exception):
    pass


class LibertyCell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(re.sub(r"\[\d+\]$", "", pin))

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def buffer(self):
        """True for a cell with one input and one output and no state (buffer, inverter, delay cell)."""
        return not self.sequential and not self.clock_gate and len(self.inputs()) == 1 and len(self.outputs()) == 1


LIBERTY_TOKEN = re.compile(
    r"""(?P<space>\s+|\\\n)
      | (?P<comment>/\*.*?\*/|//[^\n]*)
      | (?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^(){};]*)\)\s*\{
      | (?P<complex>[A-Za-z_][\w.]*)\s*\((?:[^();"]|"[^"]*")*\)\s*;?
      | (?P<simple>[A-Za-z_][\w.]*)[ \t]*:[ \t]*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n))
      | (?P<close>\})""", re.S | re.X)


def read_liberty(path, cells, macro):
    """Add the cells of one Liberty file: pin directions, clock pins, state and clock gating."""
    text = Path(path).read_text()
    stack = []
    cell = None
    pin_names = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ReportError(f"{path}:{line}: unparsed Liberty text '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group("group"):
            kind = match.group("group")
            args = [item.strip().strip('"') for item in match.group("args").split(",")]
            stack.append((kind, args))
            if kind == "cell" and len(stack) == 2:
                cell = LibertyCell(args[0], macro)
                cells[cell.name] = cell
            elif cell and kind in ("pin", "bus") and "test_cell" not in [entry[0] for entry in stack]:
                pin_names = args
            elif cell and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and len(stack) == 3:
                cell.sequential = True
        elif match.group("simple"):
            name = match.group("simple")
            value = match.group("value").strip().strip('"')
            inside = [entry[0] for entry in stack]
            if cell is None or "test_cell" in inside:
                continue
            if name == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif inside[-1:] in (["pin"], ["bus"]) and len(stack) in (3, 4):
                if name == "direction":
                    for pin in pin_names:
                        cell.directions.setdefault(pin, value)
                elif name == "clock" and value == "true":
                    cell.clock_pins.update(pin_names)
                elif name == "clock_gate_clock_pin" and value == "true":
                    cell.clock_pins.update(pin_names)
        elif match.group("close"):
            if not stack:
                raise ReportError(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
    if stack:
        raise ReportError(f"{path}: unterminated group {stack[-1][0]}")


class Layout:
    def __init__(self):
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components, ports and the connections of the signal nets of a DEF file."""
    layout = Layout()
    section = None
    declared = {}
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise ReportError(f"{path}:{number}: unparsed component '{line.strip()}'")
                    name = unescape(words[1])
                    if name in layout.components:
                        raise ReportError(f"{path}:{number}: component {name} twice")
                    layout.components[name] = words[2]
                continue
            if words[0] == "-":
                statement = [line]
            else:
                statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "PINS":
                found = re.match(r"\s*-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", text, re.S)
                if not found:
                    raise ReportError(f"{path}:{number}: pin without a direction '{text.strip()[:80]}'")
                layout.ports[unescape(found.group(1))] = found.group(2).lower()
            elif section == "NETS":
                found = re.match(r"\s*-\s+(\S+)\s*(.*)", text, re.S)
                if not found:
                    raise ReportError(f"{path}:{number}: unparsed net '{text.strip()[:80]}'")
                net = unescape(found.group(1))
                head = re.split(r"\s\+\s|;", found.group(2), maxsplit=1)[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
                    raise ReportError(f"{path}:{number}: unparsed connections of net {net}")
                connections = []
                for instance, pin in pins:
                    if instance == "*":
                        raise ReportError(f"{path}:{number}: net {net} connects a pin of every component")
                    key = ("PIN", unescape(pin)) if instance == "PIN" else (unescape(instance), unescape(pin))
                    connections.append(key)
                    layout.pin_net[key] = net
                layout.nets[net] = connections
    for section, count in (("COMPONENTS", len(layout.components)), ("PINS", len(layout.ports)),
                           ("NETS", len(layout.nets))):
        if section not in declared:
            raise ReportError(f"{path}: no {section} section")
        if declared[section] != count:
            raise ReportError(f"{path}: {section} declares {declared[section]} entries, {count} were read")
    return layout


def read_instances(path):
    """Per-instance power in watts, checked line by line."""
    rows = {}
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise ReportError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != len(header):
                raise ReportError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            try:
                values = [float(fields[position]) for position in index[2:]]
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed number in '{line.strip()[:80]}'") from None
            if not all(math.isfinite(value) for value in values):
                raise ReportError(f"{path}:{number}: a figure that is not finite")
            name = fields[index[0]]
            if name in rows:
                raise ReportError(f"{path}:{number}: instance {name} twice")
            rows[name] = (fields[index[1]], *values)
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def read_config(root, level):
    """The level's sign-off configuration with its includes, as one merged table."""
    path = root / "signoff" / f"{level}.toml"
    if not path.exists():
        raise ReportError(f"no sign-off configuration {path}")
    merged = {"macro": [], "power": {}, "files": {}}
    pending = [path]
    while pending:
        config = tomllib.loads(pending.pop().read_text())
        includes = config.get("include", [])
        pending += [root / item for item in ([includes] if isinstance(includes, str) else includes)]
        merged["macro"] += config.get("macro", [])
        merged["power"].update(config.get("power", {}))
        merged["files"].update(config.get("files", {}))
    return merged


def in_build(path, build):
    """A configuration path under build/, moved to the build folder being read."""
    parts = Path(path).parts
    return Path(build, *parts[1:]) if parts and parts[0] == "build" else Path(path)


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise ReportError(f"{path} gives no figure {name}")
    return float(value)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Level:
    """One signed-off level: its power table, layout and the classes and units of its instances."""

    def __init__(self, name, root, build, liberty):
        self.name = name
        self.folder = Path(build) / "signoff" / name
        if not self.folder.is_dir():
            raise ReportError(f"MISSING: no sign-off run in {self.folder}")
        report_path = self.folder / "report.json"
        table_path = self.folder / "power" / "instances.tsv"
        for path in (report_path, table_path):
            if not path.exists():
                raise ReportError(f"missing {path}")
        self.report = json.loads(report_path.read_text())
        self.figures = {key: figure(self.report, key, report_path) for key in FIGURES}
        self.top = self.report.get("top", "")

        # Check that the layout is the one the run read
        config = read_config(root, name)
        def_name = config["files"].get("def", f"build/flow/{name}/final.def")
        self.def_path = in_build(def_name, build)
        if not self.def_path.exists():
            raise ReportError(f"missing {self.def_path}")
        recorded = self.report.get("inputs", {}).get(def_name)
        if recorded is None:
            raise ReportError(f"{report_path} lists no input {def_name}")
        print(f"power: {name}: checking {self.def_path} against the sign-off run's input", flush=True)
        if sha256(self.def_path) != recorded:
            raise ReportError(f"{self.def_path} is not the layout that {report_path} signed off")

        # Add the macro views that the power run wrote beside its table
        self.cells = dict(liberty)
        for path in sorted((self.folder / "power").glob("*.lib")):
            read_liberty(path, self.cells, macro=True)

        print(f"power: {name}: reading {table_path}", flush=True)
        self.rows = read_instances(table_path)
        print(f"power: {name}: reading {self.def_path}", flush=True)
        self.layout = read_def(self.def_path)
        self.match_instances(table_path)

        # Count hardened blocks at their own run's figure
        self.blocks = {}
        for macro in config["macro"]:
            if "report" not in macro and "lib" not in macro:
                continue
            override = config["power"].get("macro_mw", {}).get(macro["name"])
            block_report = in_build(macro.get("report", f"build/signoff/{macro['name']}/report.json"), build)
            if override is not None:
                self.blocks[macro["name"]] = (float(override), f"[power] macro_mw of {name}")
                continue
            if not block_report.exists():
                raise ReportError(f"missing {block_report}, the run of hardened block {macro['name']}")
            block_figures = json.loads(block_report.read_text())
            self.blocks[macro["name"]] = (figure(block_figures, "power_mw", block_report),
                                          f"{block_report.parent.name}'s sign-off run")

        self.classify()
        self.share_clock()
        self.attribute_units()
        self.check_sums(report_path)

    def match_instances(self, table_path):
        components = self.layout.components
        missing = sorted(set(self.rows) - set(components))
        if missing:
            raise ReportError(f"{table_path}: instance {missing[0]} and {len(missing) - 1} others are missing "
                              f"from {self.def_path}")
        absent = sorted(set(components) - set(self.rows))
        if absent:
            raise ReportError(f"{self.def_path}: component {absent[0]} and {len(absent) - 1} others are missing "
                              f"from {table_path}")
        for name, row in self.rows.items():
            if row[0] != components[name]:
                raise ReportError(f"{name} is {row[0]} in {table_path} and {components[name]} in {self.def_path}")
        unknown = sorted({cell for cell in components.values() if cell not in self.cells})
        if unknown:
            raise ReportError(f"no Liberty view of {', '.join(unknown[:5])}")

    def driver(self, net):
        """The one driving pin of a net, or a port."""
        drivers = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.ports.get(pin) in ("input", "inout"):
                    drivers.append((instance, pin))
            elif self.cells[self.layout.components[instance]].direction(pin) in ("output", "inout"):
                drivers.append((instance, pin))
        if len(drivers) != 1:
            raise ReportError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def classify(self):
        """Trace every register clock pin back to its port through buffers, inverters and clock gates."""
        components = self.layout.components
        self.tree = set()
        self.roots = Counter()
        self.gated = {}
        self.clock_parent = {}
        self.sinks = []
        net_state = {}

        def trace(first):
            chain = []
            net = first
            while net not in net_state:
                instance, pin = self.driver(net)
                if instance == "PIN":
                    net_state[net] = (pin, 0)
                    break
                cell = self.cells[components[instance]]
                if cell.clock_gate and len(cell.clock_pins) == 1:
                    upstream = self.layout.pin_net.get((instance, next(iter(cell.clock_pins))))
                elif cell.buffer():
                    upstream = self.layout.pin_net.get((instance, cell.inputs()[0]))
                else:
                    raise ReportError(f"clock net {first} leads back to {instance} ({cell.name}), which is "
                                      "neither a buffer, an inverter nor a clock gate")
                if upstream is None:
                    raise ReportError(f"the clock input of {instance} is open")
                if net in [step for step, _ in chain]:
                    raise ReportError(f"clock net {net} drives itself")
                self.tree.add(instance)
                self.clock_parent[net] = (instance, upstream)
                chain.append((net, cell.clock_gate))
                net = upstream
            root, gates = net_state[net]
            for step, through_gate in reversed(chain):
                gates += through_gate
                net_state[step] = (root, gates)
            return net_state[first]

        self.flops = []
        for instance, cell_name in components.items():
            cell = self.cells[cell_name]
            if not cell.sequential or cell.clock_gate or cell.macro:
                continue
            pins = sorted(cell.clock_pins)
            if len(pins) != 1:
                raise ReportError(f"flop {instance} ({cell_name}) has {len(pins)} clock pins")
            net = self.layout.pin_net.get((instance, pins[0]))
            if net is None:
                raise ReportError(f"the clock pin of flop {instance} is open")
            root, gates = trace(net)
            self.roots[root] += 1
            self.gated[instance] = gates > 0
            self.flops.append(instance)
            self.sinks.append((instance, net))

        # Follow the traced nets through further buffers to macro inputs, which are clock sinks too
        self.macro_sinks = Counter()
        self.clock_as_data = set()
        seen = set(net_state)
        frontier = list(net_state)
        while frontier:
            net = frontier.pop()
            for instance, pin in self.layout.nets.get(net, []):
                if instance == "PIN":
                    continue
                cell = self.cells[components[instance]]
                if cell.direction(pin) != "input":
                    continue
                if cell.macro:
                    self.macro_sinks[trace(net)[0]] += 1
                    self.sinks.append((instance, net))
                elif cell.buffer() and instance not in self.tree:
                    output = self.layout.pin_net.get((instance, cell.outputs()[0]))
                    if output is not None and output not in seen:
                        seen.add(output)
                        frontier.append(output)
                elif net in net_state and not (pin in cell.clock_pins or cell.buffer() or not cell.outputs()):
                    self.clock_as_data.add(f"{instance}/{pin}")

        self.classes = {}
        for instance, cell_name in components.items():
            cell = self.cells[cell_name]
            if instance in self.tree:
                self.classes[instance] = "clock gates" if cell.clock_gate else "clock buffers"
            elif instance in self.gated:
                self.classes[instance] = "flops, gated" if self.gated[instance] else "flops, free-running"
            elif cell.macro:
                self.classes[instance] = "hardened blocks" if cell_name in self.blocks else "SRAMs"
            else:
                self.classes[instance] = "other logic"
        for name in self.blocks:
            if name not in components.values():
                raise ReportError(f"hardened block {name} has no instance in {self.def_path}")

    def share_clock(self):
        """Share each tree cell's power out equally among the register and macro clock pins behind it."""
        paths = {}

        def path(net):
            steps = []
            while net in self.clock_parent and net not in paths:
                instance, upstream = self.clock_parent[net]
                steps.append((net, instance))
                net = upstream
            tail = paths.get(net, ())
            for step, instance in reversed(steps):
                tail = (instance,) + tail
                paths[step] = tail
            return tail

        behind = Counter()
        sink_paths = [(instance, path(net)) for instance, net in self.sinks]
        for _, cells in sink_paths:
            behind.update(cells)
        orphans = self.tree - set(behind)
        if orphans:
            raise ReportError(f"clock tree cell {sorted(orphans)[0]} drives no register")
        self.clock_share = Counter()
        for instance, cells in sink_paths:
            for cell in cells:
                self.clock_share[instance] += self.rows[cell][4] * 1e3 / behind[cell]

    def named_unit(self, instance):
        """The unit of an instance that carries a hierarchical name, or None."""
        if instance.startswith("spare_"):
            return SPARES
        parts = instance.split(".")[:-1]
        if not parts:
            return None
        unit = []
        for position, part in enumerate(parts):
            unit.append(part)
            if not part.startswith("g_"):
                following = parts[position + 1] if position + 1 < len(parts) else None
                if following and not following.startswith("g_") and tuple(unit + [following]) in self.flop_scopes:
                    unit.append(following)
                break
        return tuple(unit)

    def attribute_units(self):
        """Named instances by their name; others by the common scope of the registers and ports they feed."""
        components = self.layout.components
        self.flop_scopes = set()
        for instance in self.flops:
            parts = instance.split(".")[:-1]
            self.flop_scopes.update(tuple(parts[:length]) for length in range(1, len(parts) + 1))

        self.units = {}
        for instance, cell_name in components.items():
            cell = self.cells[cell_name]
            unit = self.named_unit(instance)
            if unit is None and (cell.sequential or cell.macro):
                unit = () if cell.sequential else (instance,)
            if unit is None and not cell.outputs():
                unit = PHYSICAL
            if unit is not None:
                self.units[instance] = unit

        def common(units):
            units = [unit for unit in units if unit is not None]
            if not units:
                return None
            prefix = list(units[0])
            for unit in units[1:]:
                length = 0
                while length < min(len(prefix), len(unit)) and prefix[length] == unit[length]:
                    length += 1
                prefix = prefix[:length]
            return tuple(prefix)

        def loads(instance):
            cell = self.cells[components[instance]]
            for pin in cell.outputs():
                net = self.layout.pin_net.get((instance, pin))
                for load, load_pin in self.layout.nets.get(net, []) if net else []:
                    if (load, load_pin) == (instance, pin):
                        continue
                    yield load, load_pin

        # Walk the fan-out of every unnamed cell, depth first and without recursion
        for start in components:
            if start in self.units:
                continue
            stack = [(start, iter(list(loads(start))), [])]
            visiting = {start}
            while stack:
                instance, pending, found = stack[-1]
                advanced = False
                for load, _ in pending:
                    if load == "PIN":
                        found.append(())
                    elif load in self.units:
                        found.append(self.units[load])
                    elif load in visiting:
                        raise ReportError(f"combinational loop through {load}")
                    else:
                        visiting.add(load)
                        stack.append((load, iter(list(loads(load))), []))
                        advanced = True
                        break
                if advanced:
                    continue
                stack.pop()
                visiting.discard(instance)
                unit = common(found)
                self.units[instance] = UNLOADED if unit is None else unit
                if stack:
                    stack[-1][2].append(None if unit is None else unit)

    def check_sums(self, report_path):
        """The classes must add up to the sign-off figures."""
        by_class = Counter()
        for instance, row in self.rows.items():
            by_class[self.classes[instance]] += row[4] * 1e3
        for instance, cell_name in self.layout.components.items():
            if cell_name in self.blocks:
                by_class["hardened blocks"] += self.blocks[cell_name][0]
        self.by_class = by_class
        self.total_mw = sum(by_class.values())
        cells_mw = sum(by_class[name] for name in CLASSES if name not in ("SRAMs", "hardened blocks"))
        sign_off_cells = sum(self.figures[name] for name in
                             ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "pad_power_mw"))
        macros_mw = by_class["SRAMs"] + by_class["hardened blocks"]
        checks = [("standard cells", cells_mw, "clock, sequential, combinational and pad power", sign_off_cells),
                  ("SRAMs and hardened blocks", macros_mw, "macro_power_mw", self.figures["macro_power_mw"]),
                  ("total", self.total_mw, "power_mw", self.figures["power_mw"])]
        self.sum_checks = []
        for label, mine, theirs_label, theirs in checks:
            if abs(mine - theirs) > TOLERANCE_MW:
                raise ReportError(f"{self.name}: {label} add up to {mine:.4f} mW, but {report_path} gives "
                                  f"{theirs_label} {theirs:.4f} mW")
            self.sum_checks.append((label, mine, theirs_label, theirs))

    def power_mw(self, instance):
        power = self.rows[instance][4] * 1e3
        cell_name = self.layout.components[instance]
        if cell_name in self.blocks:
            power += self.blocks[cell_name][0]
        return power


def unit_name(level, unit):
    if unit == ():
        return f"{level.top} (own)"
    return ".".join(unit)


def table(headers, rows, aligns=None):
    """Plain text table: first column left, the others right."""
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(headers[index])), *(len(row[index]) for row in cells)) if cells else len(headers[index])
              for index in range(len(headers))]
    lines = ["  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)))
    return lines


def mw(value):
    return f"{value:.3f}"


def class_lines(level):
    counts = Counter(level.classes.values())
    rows = []
    for name in CLASSES:
        if counts[name] == 0:
            continue
        share = 100.0 * level.by_class[name] / level.total_mw if level.total_mw else 0.0
        rows.append([name, counts[name], mw(level.by_class[name]), f"{share:.1f}"])
    rows.append(["total", sum(counts.values()), mw(level.total_mw), "100.0"])
    lines = table(["class", "instances", "mW", "%"], rows)
    figures = level.figures
    lines.append(f"sign-off: power_mw {figures['power_mw']:.3f}, clock {figures['clock_power_mw']:.3f}, sequential "
                 f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
                 f"macro {figures['macro_power_mw']:.3f} mW")
    if level.blocks:
        copies_mw = 0.0
        for name, (power, source) in sorted(level.blocks.items()):
            copies = sum(1 for cell in level.layout.components.values() if cell == name)
            copies_mw += copies * power
            lines.append(f"hardened blocks: {copies} x {name} at {power:.3f} mW each, from {source}, "
                         f"{copies * power:.3f} mW")
        cells = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"))
        lines.append(f"own logic: {figures['power_mw'] - copies_mw:.3f} mW (power_mw less the hardened blocks), "
                     f"standard cells {cells:.3f} mW")
        lines.append(f"    (clock, sequential and combinational) and SRAMs {figures['macro_power_mw'] - copies_mw:.3f} "
                     "mW (macro_power_mw less the hardened blocks)")
    return lines


def sign_off_lines(level):
    rows = [[label, mw(mine), theirs_label, mw(theirs), f"{mine - theirs:+.4f}"]
            for label, mine, theirs_label, theirs in level.sum_checks]
    lines = table(["sum", "mW", "sign-off figure", "mW", "difference"], rows, ["<", ">", "<", ">", ">"])
    split = [["clock", mw(level.figures["clock_power_mw"]),
              mw(level.by_class["clock buffers"] + level.by_class["clock gates"])],
             ["sequential", mw(level.figures["sequential_power_mw"]),
              mw(level.by_class["flops, gated"] + level.by_class["flops, free-running"])],
             ["combinational", mw(level.figures["combinational_power_mw"]), mw(level.by_class["other logic"])]]
    lines.append("")
    lines += table(["sign-off group", "sign-off mW", "traced mW"], split)
    return lines


def clock_lines(level):
    leaves = set()
    for net, (instance, _) in level.clock_parent.items():
        if level.cells[level.layout.components[instance]].clock_gate:
            continue
        for load, pin in level.layout.nets[net]:
            cell = level.cells[level.layout.components[load]] if load != "PIN" else None
            if cell and (cell.macro or (pin in cell.clock_pins and (cell.sequential or cell.clock_gate))):
                leaves.add(instance)
    by_cell = defaultdict(lambda: [0, 0, 0.0])
    for instance in level.tree:
        entry = by_cell[level.layout.components[instance]]
        entry[0] += 1
        entry[1] += instance in leaves
        entry[2] += level.power_mw(instance)

    def size(name):
        found = re.search(r"_(\d+)$", name)
        return (level.cells[name].clock_gate, re.sub(r"_\d+$", "", name), int(found.group(1)) if found else 0)

    rows = [[name, count, leaf, mw(power)]
            for name, (count, leaf, power) in sorted(by_cell.items(), key=lambda item: size(item[0]))]
    buffers = sum(entry[0] for name, entry in by_cell.items() if not level.cells[name].clock_gate)
    gates = sum(entry[0] for name, entry in by_cell.items() if level.cells[name].clock_gate)
    rows.append(["total", buffers + gates, len(leaves), mw(sum(entry[2] for entry in by_cell.values()))])
    lines = table(["clock tree cell", "count", "at a leaf", "mW"], rows)
    sinks = ", ".join(f"{root} {count}" for root, count in sorted(level.roots.items()))
    lines.append(f"{buffers} buffers and inverters, {gates} clock gates; register clock pins by port: {sinks}")
    if level.macro_sinks:
        macro = ", ".join(f"{root} {count}" for root, count in sorted(level.macro_sinks.items()))
        lines.append(f"macro clock pins by port: {macro}")
    return lines


def unit_rows(level, merge_indices):
    totals = defaultdict(lambda: {"cells": 0, "flops": 0, "gated": 0, "flops_mw": 0.0, "clock_mw": 0.0,
                                  "logic_mw": 0.0, "macro_mw": 0.0})
    for instance, unit in level.units.items():
        kind = level.classes[instance]
        if kind.startswith("clock"):
            continue
        name = unit_name(level, unit)
        if merge_indices:
            name = re.sub(r"\[\d+\]", "[*]", name)
            name = re.sub(r"\b(u_[a-z_]*[a-z])\d+\b", r"\1*", name)
        entry = totals[name]
        power = level.power_mw(instance)
        entry["cells"] += 1
        entry["clock_mw"] += level.clock_share.get(instance, 0.0)
        if kind.startswith("flops"):
            entry["flops"] += 1
            entry["gated"] += kind == "flops, gated"
            entry["flops_mw"] += power
        elif kind in ("SRAMs", "hardened blocks"):
            entry["macro_mw"] += power
        else:
            entry["logic_mw"] += power
    return totals


def unit_lines(level, merge_indices=False):
    totals = unit_rows(level, merge_indices)
    order = sorted(totals, key=lambda name: (name.startswith(("spare", "physical", "unloaded")), name))
    rows = []
    for name in order:
        entry = totals[name]
        total = entry["flops_mw"] + entry["clock_mw"] + entry["logic_mw"] + entry["macro_mw"]
        rows.append([name, entry["cells"], entry["flops"], entry["gated"], mw(entry["flops_mw"]),
                     mw(entry["clock_mw"]), mw(entry["logic_mw"]), mw(entry["macro_mw"]), mw(total)])
    keys = ("cells", "flops", "gated", "flops_mw", "clock_mw", "logic_mw", "macro_mw")
    grand = [sum(totals[name][key] for name in totals) for key in keys]
    rows.append(["total", *grand[:3], *(mw(value) for value in grand[3:]), mw(sum(grand[3:]))])
    return table(["unit", "cells", "flops", "gated", "flops mW", "clock mW", "logic mW", "macro mW", "total mW"],
                 rows)


def register_name(instance):
    return re.sub(r"(\[\d+\])+$", "", instance.split(".")[-1].split("$")[0])


def group_lines(level, groups):
    found = defaultdict(list)
    for instance in level.flops:
        found[register_name(instance)].append(instance)
    rows = []
    missing = []
    for set_name, names in groups:
        subtotal = [0, 0, 0.0, 0.0]
        for name in names:
            members = found.get(name, [])
            if not members:
                missing.append(name)
                continue
            gated = sum(level.gated[instance] for instance in members)
            power = sum(level.power_mw(instance) for instance in members)
            clock = sum(level.clock_share.get(instance, 0.0) for instance in members)
            rows.append([name, len(members), gated, mw(power), f"{1e3 * power / len(members):.2f}", mw(clock)])
            subtotal = [subtotal[0] + len(members), subtotal[1] + gated, subtotal[2] + power, subtotal[3] + clock]
        if len(names) > 1 and subtotal[0]:
            rows.append([f"{set_name} (together)", subtotal[0], subtotal[1], mw(subtotal[2]),
                         f"{1e3 * subtotal[2] / subtotal[0]:.2f}", mw(subtotal[3])])
    if missing:
        raise ReportError(f"{level.name}: no flops of register {', '.join(missing)}")
    return table(["register", "flops", "gated", "flops mW", "uW each", "clock share mW"], rows)


def flop_summary(level):
    gated = [instance for instance in level.flops if level.gated[instance]]
    free = [instance for instance in level.flops if not level.gated[instance]]
    parts = []
    for label, members in (("gated", gated), ("free-running", free)):
        power = sum(level.power_mw(instance) for instance in members)
        each = 1e3 * power / len(members) if members else 0.0
        parts.append(f"{len(members)} {label} ({power:.3f} mW, {each:.2f} uW each)")
    return f"flops: {len(level.flops)}, of which " + " and ".join(parts)


def level_sections(level, groups, short):
    lines = [f"== {level.name} ({level.top}): {level.figures['power_mw']:.3f} mW in sign-off", ""]
    lines += class_lines(level)
    lines.append(flop_summary(level))
    lines.append("")
    if not short:
        lines += sign_off_lines(level)
        lines.append("")
    lines += clock_lines(level)
    lines.append("")
    if level.top == "dpp_tile" and groups:
        lines += group_lines(level, groups)
        lines.append("")
    units = unit_lines(level)
    merged = unit_lines(level, merge_indices=True)
    if not short:
        lines += units + [""]
    if short or len(merged) < len(units):
        lines += merged + [""]
    lines += [f"Clock mW shares the power of each of the {len(level.tree)} clock tree cells equally among the clock "
              "pins behind it.", ""]
    if level.clock_as_data:
        lines.append(f"clock nets also reach {len(level.clock_as_data)} data pins, first "
                     f"{sorted(level.clock_as_data)[0]}")
        lines.append("")
    return lines


def write_csv(level, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "class", "unit", "register", "power_mw"])
        for instance in sorted(level.layout.components):
            register = register_name(instance) if instance in level.gated else ""
            writer.writerow([instance, level.layout.components[instance], level.classes[instance],
                             unit_name(level, level.units[instance]), register, f"{level.power_mw(instance):.6g}"])


def parse_groups(items):
    groups = []
    for item in items:
        set_name, _, names = item.partition("=")
        if not names:
            raise ReportError(f"register set '{item}' is not NAME=register,register")
        groups.append((set_name, [name for name in names.split(",") if name]))
    return groups


def main():
    parser = argparse.ArgumentParser(description="Break each signed-off level's power down by class and unit.")
    parser.add_argument("--build", default="build", help="build folder holding signoff/ and flow/")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty of the power corner")
    parser.add_argument("--out", required=True, help="folder for report.txt and one CSV a level")
    parser.add_argument("--groups", nargs="*", default=[], help="register sets of the tile, NAME=reg,reg")
    parser.add_argument("--runs", nargs="*", default=[], help="LEVEL=run name, for the excerpt's header")
    parser.add_argument("--excerpt", help="short report for the run record")
    parser.add_argument("--command", default="make power-report", help="command named in the excerpt's header")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    levels = []
    try:
        groups = parse_groups(arguments.groups)
        runs = dict(item.split("=", 1) for item in arguments.runs)
        liberty = {}
        print(f"power: reading {arguments.liberty}", flush=True)
        read_liberty(arguments.liberty, liberty, macro=False)
    except (ReportError, OSError, ValueError) as error:
        print(f"power: FAIL: {error}")
        return 1

    for name in arguments.levels:
        try:
            level = Level(name, root, arguments.build, liberty)
            write_csv(level, out / f"{name}.csv")
            levels.append(level)
            print(f"power: {name}: {level.total_mw:.3f} mW in {len(level.classes)} instances, classes add up to "
                  f"power_mw {level.figures['power_mw']:.3f} mW", flush=True)
        except (ReportError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
            failures.append((name, str(error)))
            print(f"power: {name}: FAIL: {error}", flush=True)

    sources = ", ".join(f"{level.name} ({runs.get(level.name, 'run not named')})" for level in levels)
    lines = [f"Power by class and unit from {arguments.build}/signoff: {sources or 'no level'}", ""]
    for level in levels:
        lines += level_sections(level, groups, short=False)
    for name, error in failures:
        lines += [f"== {name}: FAILED", error, ""]
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print(f"power: wrote {out / 'report.txt'}")

    if arguments.excerpt and levels and not failures:
        named = "; ".join(f"{level.name} from {runs.get(level.name, 'a run not named')}" for level in levels)
        excerpt = [f"Written by {arguments.command} (scripts/power_report.py) from the sign-off runs: {named}.", ""]
        for level in levels:
            excerpt += level_sections(level, groups, short=True)
        Path(arguments.excerpt).write_text("\n".join(excerpt).rstrip("\n") + "\n")
        print(f"power: wrote {arguments.excerpt}")

    if failures:
        print(f"power: FAIL: {len(failures)} of {len(arguments.levels)} levels: "
              + ", ".join(name for name, _ in failures))
        return 1
    print(f"power: {len(levels)} levels reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
