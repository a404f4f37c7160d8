"""Structural netlist reader."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONSTANT = re.compile(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}

    def net(self, pin, bit=0):
        """Return the net on one bit of a pin, least significant bit 0, or None if it is open."""
        bits = self.pins.get(pin)
        if not bits:
            return None
        return bits[len(bits) - 1 - bit]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _constant_bits(token):
    width, base, digits = CONSTANT.fullmatch(token).groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        text = digits
    elif base.lower() == "h":
        text = "".join(character if character in "xz" * 4 else f"{int(character, 16):04b}" for character in digits)
    else:
        text = f"{int(digits, 8 if base.lower() == 'o' else 10):b}"
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"1'b{character}" for character in text]


class Reader:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Read a connection and return its bits, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if CONSTANT.fullmatch(token):
            return _constant_bits(token)
        name = _name(token)
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        module = Module(_name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(_name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bounds = self.range()
                while True:
                    name = _name(self.take())
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if bounds:
                        module.ranges[name] = bounds
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(_name(token), None)
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        step = self.take()
                        depth += {"(": 1, ")": -1}.get(step, 0)
                instance.name = _name(self.take())
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = _name(self.take())
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read(paths):
    """Read structural Verilog files and return their modules by name."""
    modules = {}
    for path in paths:
        reader = Reader(Path(path).read_text(), path)
        while reader.peek() is not None:
            if reader.take() == "module":
                module = reader.module()
                modules[module.name] = module
    return modules


def _escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_$]", name) else name


def tie_pin(source, target, instance_name, pin, value):
    """Copy a netlist with one instance pin tied to a constant."""
    tie_pins(source, target, [instance_name], pin, value)


def tie_pins(source, target, instance_names, pin, value):
    """Copy a netlist with one pin of each of several instances tied to a constant."""
    text = Path(source).read_text()
    for name in instance_names:
        text = _replace_pin(text, source, name, pin, f"1'b{value}")
    Path(target).write_text(text)


def connect_pin(source, target, instance_name, pin, net):
    """Copy a netlist with one instance pin moved to another net."""
    text = _replace_pin(Path(source).read_text(), source, instance_name, pin, _escaped(net))
    Path(target).write_text(text)


def move_pins(source, target, top, moves, new_nets=()):
    """Copy a netlist with instance pins of the top moved to other nets, some of them declared anew.
    A pin that the instance leaves out, such as an open output, is added."""
    text = Path(source).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if header is None:
        raise NetlistError(f"no module {top} in {source}")
    body_start = text.index(";", header.end()) + 1
    text = text[:body_start] + "".join(f"\n wire {_escaped(net)};" for net in new_nets) + text[body_start:]
    for instance_name, pin, net in moves:
        try:
            text = _replace_pin(text, source, instance_name, pin, _escaped(net))
        except NetlistError:
            text = _add_pin(text, source, instance_name, pin, _escaped(net))
    Path(target).write_text(text)


def add_outputs(source, target, top, outputs):
    """Copy a netlist with new output ports of the top, each driven by an existing net."""
    text = Path(source).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if header is None:
        raise NetlistError(f"no module {top} in {source}")
    end = text.index("endmodule", header.end())
    names = [port for port, _ in outputs]
    lines = [f" output {port};" for port in names] + [f" assign {port} = {_escaped(net)};" for port, net in outputs]
    text = (text[:header.end()] + "".join(f"{port},\n    " for port in names) + text[header.end():end]
            + "\n".join(lines) + "\n" + text[end:])
    Path(target).write_text(text)


def _replace_pin(text, source, instance_name, pin, connection):
    escaped = _escaped(instance_name)
    start = text.find(f" {escaped} (")
    if start < 0:
        start = text.find(f" {escaped}(")
    if start < 0:
        raise NetlistError(f"no instance {instance_name} in {source}")
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\((?:[^()]*)\)", lambda match: f".{pin}({connection})", statement)
    if count != 1:
        raise NetlistError(f"{instance_name} has no pin {pin} in {source}")
    return text[:start] + changed + text[end:]


def _add_pin(text, source, instance_name, pin, connection):
    escaped = _escaped(instance_name)
    start = text.find(f" {escaped} (")
    if start < 0:
        raise NetlistError(f"no instance {instance_name} in {source}")
    opening = text.index("(", start)
    return text[:opening + 1] + f".{pin}({connection}),\n    " + text[opening + 1:]
