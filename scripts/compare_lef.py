#!/usr/bin/env python3
"""LEF drop-in comparison"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def number_text(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "") else text


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def point_text(point):
    return f"({number_text(point[0])}, {number_text(point[1])})"


# Reading

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                     "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
TECHNOLOGY_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "SOURCE", "FIXEDMASK", "PROPERTY"}
PIN_ATTRIBUTES = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "MUSTJOIN", "PROPERTY"}
ANTENNA_PLAIN = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                 "ANTENNADIFFAREA", "ANTENNASIZE", "ANTENNAMETALAREA", "ANTENNAMETALLENGTH"}
ANTENNA_BY_MODEL = {"ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


def words_of(text):
    for line_number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(r'"[^"]*"|\S+', line):
            word = match.group()
            if word.startswith("#"):
                break
            if len(word) > 1 and word.endswith(";") and not word.startswith('"'):
                yield word[:-1], line_number
                yield ";", line_number
            else:
                yield word, line_number


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as stream:
                self.words = list(words_of(stream.read()))
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"{path}: {error}")
        self.position = 0
        self.line = 0

    def fail(self, text):
        raise LefError(f"{self.path}:{self.line}: {text}")

    def peek(self):
        if self.position >= len(self.words):
            return None
        self.line = self.words[self.position][1]
        return self.words[self.position][0]

    def take(self):
        if self.peek() is None:
            self.fail("the file ends inside a statement")
        self.position += 1
        return self.words[self.position - 1][0]

    def statement(self):
        words = []
        self.peek()
        start = self.line
        while True:
            if words and self.peek() == "END":
                self.line = start
                self.fail(f"{words[0]} has no closing ';'")
            word = self.take()
            if word == ";":
                if not words:
                    self.fail("empty statement")
                return words
            words.append(word)

    def number(self, word):
        try:
            value = Decimal(word)
        except InvalidOperation:
            self.fail(f"'{word}' is not a number")
        if not value.is_finite():
            self.fail(f"'{word}' is not a number")
        return value


def plain(words):
    """Statement words with numbers written one way, so that 3046.080 equals 3046.08"""
    result = []
    for word in words:
        try:
            value = Decimal(word)
            result.append(number_text(value) if value.is_finite() else word)
        except InvalidOperation:
            result.append(word)
    return tuple(result)


class Shape:
    def __init__(self, layer, kind, points, mask=None, width=None):
        self.layer = layer
        self.kind = kind
        self.points = points
        self.mask = mask
        self.width = width
        self.key = (layer, kind, mask or "", width if width is not None else Decimal(-1), points)

    def __eq__(self, other):
        return self.key == other.key

    def __lt__(self, other):
        return self.key < other.key

    def __hash__(self):
        return hash(self.key)

    def text(self):
        words = [" ".join(self.layer), self.kind]
        if self.mask is not None:
            words.append(f"MASK {self.mask}")
        if self.width is not None:
            words.append(f"WIDTH {number_text(self.width)}")
        words.append(" ".join(f"{number_text(x)} {number_text(y)}" for x, y in self.points))
        return " ".join(words)


def polygon_points(points):
    """Start at the lowest vertex and run counter-clockwise, so that equal polygons compare equal"""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points = points[::-1]
    start = points.index(min(points))
    return tuple(points[start:] + points[:start])


def read_geometry(reader, context):
    """Statements of a PORT or OBS up to its END, as shapes and the port's class"""
    shapes = []
    port_class = None
    layer = None
    width = None
    while True:
        if reader.peek() == "END":
            reader.take()
            return shapes, port_class
        words = reader.statement()
        keyword = words[0]
        if keyword == "LAYER":
            if len(words) < 2:
                reader.fail(f"LAYER without a name in {context}")
            rule = words[2:]
            if rule and not (rule == ["EXCEPTPGNET"] or (len(rule) == 2 and rule[0] in ("SPACING", "DESIGNRULEWIDTH"))
                             or (len(rule) == 3 and rule[0] == "EXCEPTPGNET" and rule[1] in ("SPACING", "DESIGNRULEWIDTH"))):
                reader.fail(f"LAYER {' '.join(words[1:])} in {context} is not understood")
            layer = plain(words[1:])
            width = None
        elif keyword == "WIDTH":
            if len(words) != 2:
                reader.fail(f"WIDTH in {context} needs one value")
            width = reader.number(words[1])
        elif keyword == "CLASS":
            port_class = plain(words[1:])
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            rest = words[1:]
            mask = None
            if rest[:1] == ["MASK"]:
                if len(rest) < 2:
                    reader.fail(f"{keyword} MASK without a number in {context}")
                mask = rest[1]
                rest = rest[2:]
            if "DO" in rest or "ITERATE" in rest:
                reader.fail(f"{keyword} ITERATE in {context} is not understood")
            if keyword == "VIA":
                if len(rest) != 3:
                    reader.fail(f"VIA in {context} needs a point and a via name")
                point = (reader.number(rest[0]), reader.number(rest[1]))
                shapes.append(Shape(("VIA", rest[2]), keyword, (point,), mask))
                continue
            if layer is None:
                reader.fail(f"{keyword} before any LAYER in {context}")
            values = [reader.number(word) for word in rest]
            if len(values) % 2:
                reader.fail(f"{keyword} in {context} has an odd count of coordinates")
            points = list(zip(values[0::2], values[1::2]))
            if keyword == "RECT":
                if len(points) != 2:
                    reader.fail(f"RECT in {context} needs two points")
                (x0, y0), (x1, y1) = points
                if x0 == x1 or y0 == y1:
                    reader.fail(f"RECT {' '.join(rest)} in {context} has no area")
                shapes.append(Shape(layer, keyword, ((min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))), mask))
            elif keyword == "POLYGON":
                if len(points) < 3:
                    reader.fail(f"POLYGON in {context} needs three points or more")
                shapes.append(Shape(layer, keyword, polygon_points(points), mask))
            else:
                if width is None:
                    reader.fail(f"PATH without a WIDTH in {context}")
                shapes.append(Shape(layer, keyword, min(tuple(points), tuple(points[::-1])), mask, width))
        else:
            reader.fail(f"statement {keyword} in {context} is not understood")


class Pin:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.antenna = defaultdict(list)
        self.ports = []

    def shapes(self):
        return Counter(shape for port_class, shapes in self.ports for shape in shapes)


class Macro:
    def __init__(self, name):
        self.name = name
        self.statements = []
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.pins = {}
        self.obstructions = []


def read_pin(reader, name):
    pin = Pin(name)
    context = f"PIN {name}"
    model = None
    while True:
        keyword = reader.peek()
        if keyword == "END":
            reader.take()
            if reader.take() != name:
                reader.fail(f"{context} ends with another name")
            return pin
        if keyword == "PORT":
            reader.take()
            shapes, port_class = read_geometry(reader, f"{context} PORT")
            pin.ports.append((port_class, tuple(sorted(shapes))))
            continue
        words = reader.statement()
        if keyword == "PROPERTY":
            if len(words) < 3:
                reader.fail(f"PROPERTY in {context} needs a name and a value")
            pin.attributes[f"PROPERTY {words[1]}"] = plain(words[2:])
        elif keyword in PIN_ATTRIBUTES:
            pin.attributes[keyword] = plain(words[1:])
        elif keyword == "ANTENNAMODEL":
            if len(words) != 2:
                reader.fail(f"ANTENNAMODEL in {context} needs one model")
            model = words[1]
        elif keyword in ANTENNA_PLAIN or keyword in ANTENNA_BY_MODEL:
            if len(words) not in (2, 4) or (len(words) == 4 and words[2] != "LAYER"):
                reader.fail(f"{keyword} in {context} is not understood")
            layer = words[3] if len(words) == 4 else None
            figure = (keyword, layer, (model or "OXIDE1") if keyword in ANTENNA_BY_MODEL else None)
            pin.antenna[figure].append(reader.number(words[1]))
        else:
            reader.fail(f"statement {keyword} in {context} is not understood")


def read_macro(reader, name):
    macro = Macro(name)
    context = f"MACRO {name}"
    while True:
        keyword = reader.peek()
        if keyword == "END":
            reader.take()
            if reader.take() != name:
                reader.fail(f"{context} ends with another name")
            return macro
        if keyword == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in macro.pins:
                reader.fail(f"PIN {pin_name} appears twice in {context}")
            macro.pins[pin_name] = read_pin(reader, pin_name)
            continue
        if keyword == "OBS":
            reader.take()
            shapes, _ = read_geometry(reader, f"{context} OBS")
            macro.obstructions.extend(shapes)
            continue
        words = reader.statement()
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                reader.fail(f"SIZE in {context} is not understood")
            macro.size = (reader.number(words[1]), reader.number(words[3]))
        elif keyword == "ORIGIN":
            if len(words) != 3:
                reader.fail(f"ORIGIN in {context} needs one point")
            macro.origin = (reader.number(words[1]), reader.number(words[2]))
        elif keyword in MACRO_STATEMENTS:
            macro.statements.append(plain(words))
        else:
            reader.fail(f"statement {keyword} in {context} is not understood")


class Library:
    def __init__(self, path):
        self.path = path
        self.macros = {}
        self.skipped = Counter()


def read_lef(path):
    reader = Reader(path)
    library = Library(path)
    while True:
        keyword = reader.peek()
        if keyword is None:
            break
        if keyword == "MACRO":
            reader.take()
            name = reader.take()
            if name in library.macros:
                reader.fail(f"MACRO {name} appears twice")
            library.macros[name] = read_macro(reader, name)
        elif keyword == "END":
            reader.take()
            if reader.take() != "LIBRARY":
                reader.fail("END outside any block")
            break
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.take()
            while reader.peek() != "END":
                reader.statement()
            reader.take()
            if reader.take() != keyword:
                reader.fail(f"{keyword} ends with another name")
        elif keyword in TECHNOLOGY_BLOCKS:
            reader.take()
            name = reader.take()
            while not (reader.take() == "END" and reader.peek() == name):
                pass
            reader.take()
            library.skipped[keyword] += 1
        elif keyword in HEADER_STATEMENTS:
            reader.statement()
        else:
            reader.fail(f"statement {keyword} outside any macro is not understood")
    return library


# Areas

def merge_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return tuple((low, high) for low, high in merged)


def rectilinear_pieces(shape):
    """Each shape as (left, right, rectangle or horizontal edges); vias have no outline here"""
    if shape.kind == "RECT":
        (x0, y0), (x1, y1) = shape.points
        return [(x0, x1, (y0, y1), None)]
    if shape.kind == "PATH":
        half = shape.width / 2
        pieces = []
        points = shape.points if len(shape.points) > 1 else shape.points * 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise LefError(f"the diagonal PATH {shape.text()} has no measured area")
            pieces.append((min(x0, x1) - half, max(x0, x1) + half, (min(y0, y1) - half, max(y0, y1) + half), None))
        return pieces
    if shape.kind == "POLYGON":
        points = list(shape.points)
        edges = []
        for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
            if x0 != x1 and y0 != y1:
                raise LefError(f"the POLYGON {shape.text()} is not rectilinear and has no measured area")
            if y0 == y1:
                edges.append((min(x0, x1), max(x0, x1), y0))
        xs = [x for x, _ in points]
        return [(min(xs), max(xs), None, edges)]
    return []


def region(shapes):
    """Union of shapes as vertical slabs (left, right, y intervals), neighbours with equal intervals joined"""
    pieces = sorted((piece for shape in shapes for piece in rectilinear_pieces(shape)), key=lambda piece: piece[0])
    bounds = set()
    for left, right, box, edges in pieces:
        bounds.update((left, right))
        if edges:
            bounds.update(x for x0, x1, _ in edges for x in (x0, x1))
    bounds = sorted(bounds)
    slabs = []
    active = []
    next_piece = 0
    for left, right in zip(bounds, bounds[1:]):
        while next_piece < len(pieces) and pieces[next_piece][0] <= left:
            active.append(pieces[next_piece])
            next_piece += 1
        active = [piece for piece in active if piece[1] > left]
        intervals = []
        for _, _, box, edges in active:
            if box:
                intervals.append(box)
            else:
                ys = sorted(y for x0, x1, y in edges if x0 <= left and right <= x1)
                intervals.extend(zip(ys[0::2], ys[1::2]))
        merged = merge_intervals(intervals)
        if not merged:
            continue
        if slabs and slabs[-1][1] == left and slabs[-1][2] == merged:
            slabs[-1] = (slabs[-1][0], right, merged)
        else:
            slabs.append((left, right, merged))
    return slabs


def region_area(slabs):
    return sum((right - left) * sum(high - low for low, high in intervals) for left, right, intervals in slabs)


def region_rectangles(slabs):
    return [((left, low), (right, high)) for left, right, intervals in slabs for low, high in intervals]


def gaps(slabs, box):
    """Parts of the box that the region leaves open, as rectangles"""
    (box_left, box_low), (box_right, box_high) = box
    bounds = sorted({box_left, box_right} | {x for left, right, _ in slabs for x in (left, right)
                                               if box_left < x < box_right})
    open_slabs = []
    for left, right in zip(bounds, bounds[1:]):
        covered = next((intervals for x0, x1, intervals in slabs if x0 <= left and right <= x1), ())
        holes = []
        low = box_low
        for y0, y1 in covered:
            if y0 > low:
                holes.append((low, min(y0, box_high)))
            low = max(low, y1)
        if low < box_high:
            holes.append((low, box_high))
        holes = tuple((y0, y1) for y0, y1 in holes if y0 < y1)
        if not holes:
            continue
        if open_slabs and open_slabs[-1][1] == left and open_slabs[-1][2] == holes:
            open_slabs[-1] = (open_slabs[-1][0], right, holes)
        else:
            open_slabs.append((left, right, holes))
    return region_rectangles(open_slabs)


def rectangles_text(rectangles):
    return ", ".join(f"{point_text(low)} to {point_text(high)}" for low, high in rectangles) or "none"


# Comparison

OVERLAP = ("OVERLAP",)


def size_box(macro):
    x, y = macro.origin
    width, height = macro.size
    return (-x, -y), (width - x, height - y)


def outline_of(macro):
    """Outline as the abstract gives it: the OVERLAP shapes where there are any, else the SIZE box"""
    overlap = [shape for shape in macro.obstructions if shape.layer == OVERLAP]
    if overlap:
        return region(overlap), counted(len(overlap), "OVERLAP shape")
    low, high = size_box(macro)
    return [(low[0], high[0], ((low[1], high[1]),))], "SIZE alone (no OVERLAP shapes)"


def describe(macro):
    slabs, source = outline_of(macro)
    notch = gaps(slabs, size_box(macro))
    size = f"SIZE {number_text(macro.size[0])} BY {number_text(macro.size[1])}"
    if not notch:
        return f"{size}, outline from {source}, the whole SIZE box"
    return f"{size}, outline from {source}, the SIZE box less {rectangles_text(notch)}"


def compare_macro(candidate, reference, report):
    only_reference = sorted(set(reference.statements) - set(candidate.statements))
    only_candidate = sorted(set(candidate.statements) - set(reference.statements))
    lines = [f"  {' '.join(words)} only in the reference" for words in only_reference]
    lines += [f"  {' '.join(words)} only in the candidate" for words in only_candidate]
    summary = ", ".join(" ".join(words) for words in sorted(set(reference.statements))) or "no statements"
    report("macro", lines, summary)


def compare_outline(candidate, reference, report):
    lines = []
    if candidate.size != reference.size:
        lines.append(f"  SIZE {number_text(reference.size[0])} BY {number_text(reference.size[1])} in the reference, "
                     f"{number_text(candidate.size[0])} BY {number_text(candidate.size[1])} in the candidate")
    if candidate.origin != reference.origin:
        lines.append(f"  ORIGIN {point_text(reference.origin)} in the reference, {point_text(candidate.origin)} "
                     "in the candidate")
    reference_slabs, reference_source = outline_of(reference)
    candidate_slabs, candidate_source = outline_of(candidate)
    if candidate_slabs != reference_slabs:
        lines.append(f"  outline of the reference, from {reference_source}: "
                     f"{rectangles_text(region_rectangles(reference_slabs))}")
        lines.append(f"  outline of the candidate, from {candidate_source}: "
                     f"{rectangles_text(region_rectangles(candidate_slabs))}")
        lines.append(f"  open in the reference's SIZE box: {rectangles_text(gaps(reference_slabs, size_box(reference)))}")
        lines.append(f"  open in the candidate's SIZE box: {rectangles_text(gaps(candidate_slabs, size_box(candidate)))}")
    else:
        reference_overlap = Counter(shape for shape in reference.obstructions if shape.layer == OVERLAP)
        candidate_overlap = Counter(shape for shape in candidate.obstructions if shape.layer == OVERLAP)
        if reference_overlap != candidate_overlap:
            print("lef: the OVERLAP shapes differ but cover the same outline")
    report("outline", lines, describe(reference))


def moved_by(shape, other):
    """Offset that takes one shape onto the other, or None where they differ in more than place"""
    if (shape.layer, shape.kind, shape.mask, shape.width) != (other.layer, other.kind, other.mask, other.width):
        return None
    if len(shape.points) != len(other.points):
        return None
    dx = other.points[0][0] - shape.points[0][0]
    dy = other.points[0][1] - shape.points[0][1]
    if any((x + dx, y + dy) != point for (x, y), point in zip(shape.points, other.points)):
        return None
    return dx, dy


def compare_pins(candidate, reference, report):
    reference_names = set(reference.pins)
    candidate_names = set(candidate.pins)
    lines = [f"  pin {name} only in the reference" for name in sorted(reference_names - candidate_names)]
    lines += [f"  pin {name} only in the candidate" for name in sorted(candidate_names - reference_names)]
    report("pin names", lines, f"{len(reference_names)} pins")
    common = sorted(reference_names & candidate_names)

    lines = []
    for name in common:
        ours = candidate.pins[name].attributes
        theirs = reference.pins[name].attributes
        for key in sorted(set(ours) | set(theirs)):
            if ours.get(key) != theirs.get(key):
                before = " ".join(theirs[key]) if key in theirs else "none"
                after = " ".join(ours[key]) if key in ours else "none"
                lines.append(f"  pin {name} {key} {before} in the reference, {after} in the candidate")
    kinds = sorted({key for name in common for key in reference.pins[name].attributes})
    report("pin attributes", lines, f"{', '.join(kinds) or 'none'} of {len(common)} pins")

    lines = []
    differing = 0
    shape_count = 0
    for name in common:
        ours = candidate.pins[name]
        theirs = reference.pins[name]
        shape_count += sum(theirs.shapes().values())
        if Counter(ours.ports) == Counter(theirs.ports):
            continue
        differing += 1
        removed = list((theirs.shapes() - ours.shapes()).elements())
        added = list((ours.shapes() - theirs.shapes()).elements())
        if not removed and not added:
            lines.append(f"  pin {name} has the same shapes in other ports "
                         f"({len(theirs.ports)} in the reference, {len(ours.ports)} in the candidate)")
            continue
        for shape in sorted(removed):
            twin = next((other for other in sorted(added) if moved_by(shape, other)), None)
            if twin is None:
                lines.append(f"  pin {name} {shape.text()} only in the reference")
                continue
            added.remove(twin)
            lines.append(f"  pin {name} {shape.text()} moved by {point_text(moved_by(shape, twin))} in the candidate")
        for shape in sorted(added):
            lines.append(f"  pin {name} {shape.text()} only in the candidate")
    report("pin shapes", lines, f"{shape_count} shapes of {len(common)} pins",
           f"{differing} of {len(common)} pins differ")


def obstruction_summary(candidate, reference):
    shapes = {"reference": defaultdict(list), "candidate": defaultdict(list)}
    for side, macro in (("reference", reference), ("candidate", candidate)):
        for shape in macro.obstructions:
            if shape.layer != OVERLAP:
                shapes[side][shape.layer].append(shape)
    layers = sorted(set(shapes["reference"]) | set(shapes["candidate"]))
    if all(Counter(shapes["reference"][layer]) == Counter(shapes["candidate"][layer]) for layer in layers):
        total = sum(len(layer_shapes) for layer_shapes in shapes["reference"].values())
        print(f"lef: INFO obstructions equal, {counted(total, 'shape')} on {counted(len(layers), 'layer')}")
        return
    print("lef: INFO obstructions differ")
    print(f"  {'layer':<22} {'reference':>9} {'area um2':>14}   {'candidate':>9} {'area um2':>14}")
    for layer in layers:
        figures = []
        for side in ("reference", "candidate"):
            layer_shapes = shapes[side][layer]
            try:
                area = f"{region_area(region(layer_shapes)):.2f}"
            except LefError as error:
                area = "unmeasured"
                print(f"lef: {error}")
            figures.append((len(layer_shapes), area))
        same = Counter(shapes["reference"][layer]) == Counter(shapes["candidate"][layer])
        print(f"  {' '.join(layer):<22} {figures[0][0]:>9} {figures[0][1]:>14}   {figures[1][0]:>9} "
              f"{figures[1][1]:>14}   {'equal' if same else 'differs'}")


def antenna_summary(candidate, reference):
    common = sorted(set(reference.pins) & set(candidate.pins))
    pins_by_figure = Counter()
    examples = []
    differing = 0
    for name in common:
        ours = candidate.pins[name].antenna
        theirs = reference.pins[name].antenna
        figures = [figure for figure in sorted(set(ours) | set(theirs), key=str) if ours.get(figure) != theirs.get(figure)]
        if not figures:
            continue
        differing += 1
        for figure in figures:
            pins_by_figure[figure[0]] += 1
            before = " ".join(number_text(value) for value in theirs.get(figure, [])) or "none"
            after = " ".join(number_text(value) for value in ours.get(figure, [])) or "none"
            where = " ".join(word for word in figure[1:] if word)
            examples.append(f"  pin {name} {figure[0]} {where}: {before} in the reference, {after} in the candidate")
    if not differing:
        print(f"lef: INFO antenna figures equal on {len(common)} pins")
        return
    print(f"lef: INFO antenna figures differ on {differing} of {len(common)} pins")
    for keyword, count in sorted(pins_by_figure.items()):
        print(f"  {keyword:<28} {counted(count, 'pin')}")
    for line in examples[:5]:
        print(line)
    if len(examples) > 5:
        print(f"  and {len(examples) - 5} more figures")


def compare(candidate, reference):
    failed = []

    def report(item, lines, summary, failure=None):
        if lines:
            failed.append(item)
            print(f"lef: FAIL {item}: {failure or counted(len(lines), 'difference')}")
            for line in lines:
                print(line)
        else:
            print(f"lef: PASS {item}: {summary}")

    compare_macro(candidate, reference, report)
    compare_outline(candidate, reference, report)
    compare_pins(candidate, reference, report)
    obstruction_summary(candidate, reference)
    antenna_summary(candidate, reference)
    return failed


def pick_macro(library, name):
    if name is None:
        if len(library.macros) != 1:
            raise LefError(f"{library.path} holds {len(library.macros)} macros; name one with --macro")
        name = next(iter(library.macros))
    if name not in library.macros:
        raise LefError(f"{library.path} holds no macro {name}")
    macro = library.macros[name]
    if macro.size is None:
        raise LefError(f"MACRO {name} in {library.path} has no SIZE")
    return macro


def load(path, macro_name):
    print(f"lef: reading {path}")
    library = read_lef(path)
    macro = pick_macro(library, macro_name)
    shape_count = sum(sum(pin.shapes().values()) for pin in macro.pins.values())
    layers = {shape.layer for shape in macro.obstructions}
    print(f"lef: {macro.name}: {counted(len(macro.pins), 'pin')} with {counted(shape_count, 'shape')}, "
          f"{counted(len(macro.obstructions), 'obstruction shape')} on {counted(len(layers), 'layer')}")
    for keyword, count in sorted(library.skipped.items()):
        print(f"lef: {count} {keyword} definitions outside the macro skipped")
    return macro


def run_compare(arguments):
    try:
        candidate = load(arguments.candidate, arguments.macro)
        print(f"lef: {describe(candidate)}")
        references = [(path, load(path, candidate.name)) for path in arguments.references]
    except LefError as error:
        print(f"lef: FAIL cannot read {error}")
        return 2

    failures = 0
    for path, reference in references:
        print(f"lef: {arguments.candidate} against {path}")
        failed = compare(candidate, reference)
        if failed:
            failures += 1
            print(f"lef: FAIL {candidate.name} differs from {path} in {', '.join(failed)}")
        else:
            print(f"lef: {candidate.name} drops in for {path}: macro, outline and pins equal")
    return 1 if failures else 0


# Copy with one pin moved

SHAPE_LINE = re.compile(r"^(\s*(?:RECT|POLYGON|PATH|VIA)\s+(?:MASK\s+\S+\s+)?)([-0-9.eE+\s]+?)(\s+[^-0-9.\s;]\S*)?(\s*;\s*)$")


def micron(text):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise argparse.ArgumentTypeError(f"'{text}' is not a number")


def move_pin(arguments):
    try:
        pick_macro(read_lef(arguments.lef), arguments.macro).pins[arguments.pin]
    except LefError as error:
        print(f"lef: FAIL cannot read {error}")
        return 2
    except KeyError:
        print(f"lef: FAIL {arguments.lef} holds no pin {arguments.pin}")
        return 2

    offset = (arguments.dx, arguments.dy)
    with open(arguments.lef) as stream:
        lines = stream.readlines()
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif words[:2] == ["END", arguments.pin]:
            inside = False
        elif inside:
            match = SHAPE_LINE.match(line)
            if match:
                values = [Decimal(word) + offset[position % 2] for position, word in enumerate(match.group(2).split())]
                coordinates = " ".join(number_text(value) for value in values)
                lines[index] = match.group(1) + coordinates + (match.group(3) or "") + match.group(4)
                moved += 1
            elif words[:1] and words[0] in ("RECT", "POLYGON", "PATH", "VIA"):
                print(f"lef: FAIL the shape '{line.strip()}' of pin {arguments.pin} is not on one line")
                return 2
    if not moved:
        print(f"lef: FAIL pin {arguments.pin} has no shapes to move")
        return 2
    with open(arguments.out, "w") as stream:
        stream.writelines(lines)
    print(f"lef: {arguments.out} written with {counted(moved, 'shape')} of pin {arguments.pin} moved by {point_text(offset)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="compare a macro with the same macro in one or more reference LEFs")
    check.add_argument("candidate")
    check.add_argument("references", nargs="+")
    check.add_argument("--macro")

    move = commands.add_parser("move-pin", help="write a copy of a LEF with one pin's shapes moved")
    move.add_argument("lef")
    move.add_argument("--pin", required=True)
    move.add_argument("--dx", type=micron, default=Decimal(0))
    move.add_argument("--dy", type=micron, default=Decimal(0))
    move.add_argument("--macro")
    move.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "move-pin":
        return move_pin(arguments)
    return run_compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
