#!/usr/bin/env python3
"""Timing views against flat timing"""

import argparse
import bisect
import fnmatch
import re
import sys

# Port groups of each level: name, patterns, direction, the mode in which flat timing times them
GROUPS = {
    "dpp_top": [
        ("ADC inputs", ["adc_*"], "input", "func"),
        ("readout ready", ["rdo_ready"], "input", "func"),
        ("readout outputs", ["rdo_data*", "rdo_valid", "rdo_last"], "output", "func"),
        ("APB inputs", ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"], "input", "func"),
        ("APB outputs", ["apb_prdata*", "apb_pready", "apb_pslverr"], "output", "func"),
        ("scan inputs", ["scan_in*"], "input", "shift"),
        ("scan outputs", ["scan_out*"], "output", "shift"),
    ],
    "dpp_tile": [
        ("north inputs", ["smp_*", "cal_*"], "input", "func"),
        ("exchange inputs", ["nw_*", "ne_*"], "input", "func"),
        ("exchange outputs", ["xw_*", "xe_*"], "output", "func"),
        ("count outputs", ["cnt_*"], "output", "func"),
        ("reset", ["rst_adc_n"], "input", "func"),
        ("scan inputs", ["scan_in*"], "input", "shift"),
        ("scan outputs", ["scan_out*"], "output", "shift"),
    ],
}

# Ports that neither the views nor the comparison time, with the reason
UNCOMPARED = {
    "dpp_top": [
        (["clk_adc", "apb_pclk"], "clock pins"),
        (["rst_adc_n", "apb_presetn"], "bounded by a maximum delay without clock latency, so flat timing gives no "
                                       "figure against the clock pin"),
        (["scan_en", "scan_mode"], "held by case analysis in both modes"),
    ],
    "dpp_tile": [
        (["clk_adc"], "clock pins"),
        (["scan_en", "scan_mode"], "held by case analysis in both modes"),
    ],
}


# Liberty reading

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty at character {position}")
            return
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        if match.group(2):
            yield ("string", match.group(2)[1:-1])
        elif match.group(3):
            yield ("mark", match.group(3))
        else:
            yield ("word", match.group(5))


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as channel:
        stream = list(tokens(channel.read()))
    position = 0

    def take():
        nonlocal position
        token = stream[position]
        position += 1
        return token

    def statement(parent):
        name = take()[1]
        kind, mark = take()
        if mark == ":":
            values = []
            while True:
                kind, value = take()
                if value == ";":
                    break
                values.append(value)
            parent.attributes[name] = " ".join(values)
            return
        if mark != "(":
            raise ValueError(f"{path}: unexpected '{mark}' after {name}")
        arguments = []
        while True:
            kind, value = take()
            if kind == "mark" and value == ")":
                break
            if not (kind == "mark" and value == ","):
                arguments.append(value)
        kind, mark = take()
        if mark == ";":
            if name in ("index_1", "index_2", "values"):
                parent.attributes.setdefault(name, []).append(arguments)
            else:
                parent.attributes[name] = arguments
            return
        if mark != "{":
            raise ValueError(f"{path}: unexpected '{mark}' after {name}(...)")
        group = Group(name, arguments)
        while stream[position] != ("mark", "}"):
            statement(group)
        take()
        parent.groups.append(group)

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library")
    return libraries[0]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",")]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0], {}) if group.arguments else {}
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        indexes = [template.get("index_1"), template.get("index_2")]
        for number, key in enumerate(("index_1", "index_2")):
            if key in group.attributes:
                indexes[number] = numbers(group.attributes[key][0])
        rows = [numbers([row]) for argument in group.attributes["values"] for row in argument]
        if group.arguments[0] == "scalar":
            self.variables, indexes = [None, None], [None, None]
        self.indexes = indexes
        self.rows = rows

    def value(self, **point):
        if self.variables[0] is None:
            return self.rows[0][0]
        first = point[self.variables[0]]
        if self.variables[1] is None:
            values = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.indexes[0], values, first)
        second = point[self.variables[1]]
        column = [interpolate(self.indexes[1], row, second) for row in self.rows]
        return interpolate(self.indexes[0], column, first)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class View:
    def __init__(self, path):
        library = parse_liberty(path)
        templates = {}
        for template in library.find("lu_table_template"):
            entry = {key: template.attributes.get(key) for key in ("variable_1", "variable_2")}
            for key in ("index_1", "index_2"):
                if key in template.attributes:
                    entry[key] = numbers(template.attributes[key][0])
            templates[template.arguments[0]] = entry
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: expected one cell")
        self.cell = cells[0].arguments[0]
        self.pins = {}
        pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
        for pin in pins:
            arcs = []
            for timing in pin.find("timing"):
                tables = {group.kind: Table(group, templates) for group in timing.groups}
                arcs.append({
                    "related": timing.attributes.get("related_pin"),
                    "type": timing.attributes.get("timing_type", "combinational"),
                    "early": "sdf_cond" in timing.attributes,
                    "tables": tables,
                })
            self.pins[pin.arguments[0]] = {
                "direction": pin.attributes.get("direction"),
                "capacitance": float(pin.attributes.get("capacitance", 0.0)),
                "arcs": arcs,
            }

    def arcs(self, pin, clock, kinds):
        return [arc for arc in self.pins[pin]["arcs"] if arc["related"] == clock and arc["type"] in kinds]


# Figures from flat timing

def read_figures(paths):
    figures = {}
    for path in paths:
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 10:
                    raise ValueError(f"{path}:{number}: unreadable line")
                level, mode, corner, slew, port, direction, clock, load, late, early = fields
                figures[(level, mode, corner, float(slew), port)] = {
                    "direction": direction, "clock": clock,
                    "load": None if load == "-" else float(load),
                    "max": None if late == "-" else float(late),
                    "min": None if early == "-" else float(early),
                }
    if not figures:
        raise ValueError("no flat timing figures read")
    return figures


# Liberty figure of a port at one input slew, as a timer with the constraints' derates reads it
def view_figure(view, port, direction, clock, slew, load, derates):
    if direction == "input":
        result = {}
        for bound, kinds in (("max", ("setup_rising", "recovery_rising")), ("min", ("hold_rising", "removal_rising"))):
            arcs = view.arcs(port, clock, kinds)
            values = [arc["tables"][table].value(related_pin_transition=slew, constrained_pin_transition=slew)
                      for arc in arcs for table in ("rise_constraint", "fall_constraint") if table in arc["tables"]]
            result[bound] = max(values) if values else None
        return result
    arcs = view.arcs(port, clock, ("rising_edge",))
    total = load + view.pins[port]["capacitance"]
    late = [arc["tables"][table].value(input_net_transition=slew, total_output_net_capacitance=total)
            for arc in arcs if not arc["early"] for table in ("cell_rise", "cell_fall") if table in arc["tables"]]
    early = [arc["tables"][table].value(input_net_transition=slew, total_output_net_capacitance=total)
             for arc in arcs if arc["early"] for table in ("cell_rise", "cell_fall") if table in arc["tables"]]
    return {"max": max(late) * derates[1] if late else None, "min": min(early) * derates[0] if early else None}


def compare(level, corner, view, figures, slews, tolerance, derates):
    failures = []
    rows = []
    grouped = set()
    for name, patterns, direction, mode in GROUPS[level]:
        worst = {}
        count = 0
        for port in sorted(view.pins):
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                continue
            grouped.add(port)
            if view.pins[port]["direction"] != direction:
                failures.append(f"{port} is an {view.pins[port]['direction']} in the view")
                continue
            for slew in slews:
                flat = figures.get((level, mode, corner, slew, port))
                clocks = {arc["related"] for arc in view.pins[port]["arcs"] if arc["related"]}
                if flat is None:
                    if clocks:
                        failures.append(f"{port} has arcs in the view, but flat timing times no path of it in {mode}")
                    continue
                if flat["clock"] not in clocks:
                    failures.append(f"{port} has no arc to {flat['clock']} in the view")
                    continue
                lib = view_figure(view, port, direction, flat["clock"], slew, flat["load"], derates)
                for bound in ("max", "min"):
                    if flat[bound] is None and lib[bound] is None:
                        continue
                    if flat[bound] is None or lib[bound] is None:
                        missing = "flat timing" if flat[bound] is None else "the view"
                        failures.append(f"{port} {label(direction, bound)} missing in {missing}")
                        continue
                    difference = lib[bound] - flat[bound]
                    count += 1
                    if bound not in worst or abs(difference) > abs(worst[bound][0]):
                        worst[bound] = (difference, port, slew, lib[bound], flat[bound])
                    if abs(difference) > tolerance:
                        failures.append(f"{port} {label(direction, bound)} at {slew} ns slew: view {lib[bound]:.3f} ns, "
                                        f"flat {flat[bound]:.3f} ns, off by {difference:+.3f} ns")
        if not count:
            failures.append(f"no figure compared for the {name}")
        for bound in ("max", "min"):
            if bound in worst:
                difference, port, slew, lib, flat = worst[bound]
                rows.append((name, label(direction, bound), mode, difference, port, slew, lib, flat))
    for patterns, reason in UNCOMPARED[level]:
        for port in view.pins:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                grouped.add(port)
    for port in sorted(set(view.pins) - grouped):
        if view.pins[port]["direction"] in ("input", "output"):
            failures.append(f"{port} belongs to no port group")
    return rows, failures


def label(direction, bound):
    if direction == "input":
        return "setup" if bound == "max" else "hold"
    return "clock to output, late" if bound == "max" else "clock to output, early"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="compare views with flat timing")
    check.add_argument("--view", nargs=3, action="append", metavar=("LEVEL", "CORNER", "LIB"), required=True)
    check.add_argument("--figures", nargs="+", required=True)
    check.add_argument("--slews", nargs="+", type=float, required=True)
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--derates", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    check.add_argument("--table")

    shift = commands.add_parser("shift", help="write a copy of a view with one pin's clock-to-output arcs moved")
    shift.add_argument("lib")
    shift.add_argument("--pin", required=True)
    shift.add_argument("--by", type=float, required=True)
    shift.add_argument("--out", required=True)

    slacks = commands.add_parser("slacks", help="tabulate the port slack of the chip side, the block and flat timing")
    slacks.add_argument("files", nargs="+")
    slacks.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "shift":
        return shift_arcs(arguments)
    if arguments.command == "slacks":
        return tabulate_slacks(arguments)

    figures = read_figures(arguments.figures)
    table = []
    failed = 0
    for level, corner, path in arguments.view:
        print(f"views: {level} {corner} corner, {path}")
        view = View(path)
        if view.cell != level:
            print(f"views: FAIL {level} {corner}: the view holds cell {view.cell}")
            failed += 1
            continue
        rows, failures = compare(level, corner, view, figures, arguments.slews, arguments.tolerance,
                                 arguments.derates)
        for name, figure, mode, difference, port, slew, lib, flat in rows:
            print(f"views: {level} {corner} {name}, {figure} ({mode}): worst {difference:+.3f} ns at {port}, "
                  f"{slew} ns slew (view {lib:.3f}, flat {flat:.3f})")
            table.append((level, corner, name, figure, mode, difference, port, slew))
        for failure in failures:
            print(f"views: FAIL {level} {corner} {failure}")
        failed += len(failures)
    if arguments.table:
        with open(arguments.table, "w") as channel:
            channel.write("# level corner group figure mode worst_difference_ns port slew_ns\n")
            for level, corner, name, figure, mode, difference, port, slew in table:
                channel.write(f"{level}\t{corner}\t{name}\t{figure}\t{mode}\t{difference:+.4f}\t{port}\t{slew}\n")
    if failed:
        print(f"views: FAIL {failed} differences beyond {arguments.tolerance} ns or missing figures")
        return 1
    print(f"views: every view within {arguments.tolerance} ns of flat timing")
    return 0


# Setup at the slow corner and hold at the slow and fast corners of each port group, in the mode that times it
def tabulate_slacks(arguments):
    designs = ("chip_side", "block", "flat")
    slack = {}
    for path in arguments.files:
        with open(path) as channel:
            for line in channel:
                if line.startswith("#") or not line.strip():
                    continue
                design, mode, corner, group, setup, hold = line.rstrip("\n").split("\t")
                slack[(design, mode, corner, group, "setup")] = None if setup == "-" else float(setup)
                slack[(design, mode, corner, group, "hold")] = None if hold == "-" else float(hold)
    lines = [f"{'group':18} {'mode':6} " + " ".join(f"{design + ' setup':>16} {design + ' hold':>15}" for design in designs)]
    for name, patterns, direction, mode in GROUPS["dpp_top"]:
        cells = []
        for design in designs:
            setup = slack.get((design, mode, "slow", name, "setup"))
            holds = [slack.get((design, mode, corner, name, "hold")) for corner in ("slow", "fast")]
            if setup is None or None in holds:
                print(f"views: FAIL no slack of the {name} for {design} in {mode}")
                return 1
            cells.append(f"{setup:16.3f} {min(holds):15.3f}")
        lines.append(f"{name:18} {mode:6} " + " ".join(cells))
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"chip-side: {line}")
    return 0


def shift_arcs(arguments):
    with open(arguments.lib) as channel:
        text = channel.read()
    start = text.find(f'\n    pin("{arguments.pin}") {{')
    if start < 0:
        raise SystemExit(f"views: no pin {arguments.pin} in {arguments.lib}")
    end = text.find("\n    }\n", start)
    block = text[start:end]
    moved = 0

    def move(match):
        nonlocal moved
        moved += 1
        values = ",".join(f"{float(value) + arguments.by:.5f}" for value in match.group(1).split(","))
        return f'"{values}"'

    def arc(match):
        return re.sub(r'"([-0-9.e,]+)"', move, match.group(0))

    block = re.sub(r"cell_(rise|fall)\([^)]*\) \{.*?\n        \}", arc, block, flags=re.S)
    if not moved:
        raise SystemExit(f"views: no clock-to-output arc of {arguments.pin} in {arguments.lib}")
    with open(arguments.out, "w") as channel:
        channel.write(text[:start] + block + text[end:])
    print(f"views: {arguments.out} written with {moved} rows of {arguments.pin}'s delays moved by {arguments.by:+} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
