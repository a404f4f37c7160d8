# Tile model with clock gates as load enables

import os
import sys

from pyosys import libyosys as ys

GATE = "\\dpp_clock_gate"


def fail(message):
    print(f"gate_enable: FAIL {message}", flush=True)
    sys.exit(1)


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.join(key(a), key(b))

    def find(self, item):
        root = item
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(item, item) != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net(self, signal):
        bits = signal.to_sigbit_vector()
        if len(bits) != 1:
            fail(f"expected one bit, found {len(bits)}")
        return self.find(key(bits[0]))


def convert(module, clock_port):
    nets = Nets(module)
    clock = nets.find((clock_port, 0))
    cells = list(module.cells_.values())
    gates = [cell for cell in cells if cell.type.str() == GATE]

    # Give every gate its enable, and accept only gates on the tile's own clock
    # The latch passes enable | scan_en while the clock is low, so the flops
    # behind it take the value that this OR has in the cycle before the edge.
    gated = {}
    for index, gate in enumerate(gates):
        name = gate.name.str().lstrip("\\")
        if nets.net(port(gate, "\\clk")) != clock:
            fail(f"{name} is not clocked by {clock_port}")
        enable = module.Or(ys.IdString(f"$gate_enable${index}"), port(gate, "\\enable"), port(gate, "\\scan_en"))
        gated[nets.net(port(gate, "\\gated_clk"))] = {"name": name, "enable": enable, "bits": 0}

    # Clock every gated flop from the tile's clock, loading under its gate's enable
    converted = set()
    for index, cell in enumerate(cells):
        if not cell.is_builtin_ff():
            continue
        if not cell.hasPort(ys.IdString("\\CLK")):
            fail(f"{cell.name.str()} is a {cell.type.str()} without a clock")
        source = nets.net(port(cell, "\\CLK"))
        if source == clock:
            continue
        entry = gated.get(source)
        if entry is None:
            fail(f"{cell.name.str()} is clocked by {source[0]}, neither {clock_port} nor a clock gate")
        if cell.getParam(ys.IdString("\\CLK_POLARITY")).as_int() != 1:
            fail(f"{cell.name.str()} takes the falling edge of {entry['name']}")
        load = module.Mux(ys.IdString(f"$gate_enable$load${index}"), port(cell, "\\Q"), port(cell, "\\D"),
                          entry["enable"])
        cell.setPort(ys.IdString("\\D"), load)
        cell.setPort(ys.IdString("\\CLK"), ys.SigSpec(module.wire(ys.IdString(clock_port))))
        entry["bits"] += cell.getParam(ys.IdString("\\WIDTH")).as_int()
        converted.add(cell.name.str())

    # Refuse any other reader of a gated clock
    for cell in module.cells_.values():
        if cell.type.str() == GATE or cell.name.str() in converted:
            continue
        for name, signal in cell.connections().items():
            if cell.input(name) and any(nets.find(key(bit)) in gated for bit in signal.to_sigbit_vector()):
                fail(f"{cell.name.str()} reads a gated clock on {name.str()}")
    for wire in module.wires_.values():
        if wire.port_output and any(nets.find((wire.name.str(), offset)) in gated for offset in range(wire.width)):
            fail(f"output {wire.name.str()} carries a gated clock")

    for gate in gates:
        module.remove(gate)
    for entry in gated.values():
        if entry["bits"] == 0:
            fail(f"{entry['name']} clocks no flop")
    return sorted((entry["name"], entry["bits"]) for entry in gated.values())


def start_in_reset(module):
    # Start every flop with an asynchronous reset from its reset value
    values = {}
    count = 0
    free = []
    for cell in module.cells_.values():
        kind = cell.type.str()
        if not cell.is_builtin_ff():
            continue
        if kind in ("$adff", "$adffe"):
            value = cell.getParam(ys.IdString("\\ARST_VALUE")).as_string()[::-1]
        elif kind in ("$aldff", "$aldffe"):
            load = port(cell, "\\AD")
            if not load.is_fully_const():
                fail(f"{cell.name.str()} loads a variable value asynchronously")
            value = load.as_const().as_string()[::-1]
        elif kind in ("$dff", "$dffe"):
            free.append(cell)
            continue
        else:
            fail(f"{cell.name.str()} is a {kind}, which the model does not take")
        for position, bit in enumerate(port(cell, "\\Q").to_sigbit_vector()):
            if bit.wire is None:
                fail(f"{cell.name.str()} drives a constant")
            bits = values.setdefault(bit.wire.name.str(), ["x"] * bit.wire.width)
            bits[bit.offset] = value[position]
            count += 1
    for name, bits in values.items():
        wire = module.wire(ys.IdString(name))
        attributes = wire.attributes
        attributes[ys.IdString("\\init")] = ys.Const.from_string("".join(reversed(bits)))
        wire.attributes = attributes

    # Show the power-up port on every flop without a reset in the first cycle
    # Both copies take the same port, so a register of one name powers up with
    # the same value in each, and the proof can pair the registers.
    free.sort(key=lambda cell: cell.name.str())
    width = sum(cell.getParam(ys.IdString("\\WIDTH")).as_int() for cell in free)
    powerup = module.addWire(ys.IdString("\\powerup"), width)
    powerup.port_input = True
    first = module.addWire(ys.IdString("\\powerup_cycle"), 1)
    first.port_input = True
    module.fixup_ports()
    offset = 0
    names = []
    for index, cell in enumerate(free):
        bits = cell.getParam(ys.IdString("\\WIDTH")).as_int()
        state = module.addWire(ys.IdString(f"$powerup$state${index}"), bits)
        attributes = state.attributes
        attributes[ys.IdString("\\init")] = ys.Const.from_string("0" * bits)
        state.attributes = attributes
        shown = port(cell, "\\Q")
        cell.setPort(ys.IdString("\\Q"), ys.SigSpec(state))
        module.connect(shown, module.Mux(ys.IdString(f"$powerup$show${index}"), ys.SigSpec(state),
                                         ys.SigSpec(powerup, offset, bits), ys.SigSpec(first)))
        names.append(f"{cell.name.str().lstrip(chr(92))} {bits}")
        offset += bits
    return count, names


def cut(module, kinds):
    # Replace each unchanged module by a port that both copies share
    # A channel's valid bit is drawn as its amplitude's OR, which is the
    # channel's own rule, since a peak's amplitude is at least 1.
    cells = sorted((cell for cell in module.cells_.values() if cell.type.str().lstrip("\\") in kinds),
                   key=lambda cell: cell.name.str())
    outputs = []
    for cell in cells:
        for name, signal in sorted(cell.connections().items(), key=lambda item: item[0].str()):
            derived = cell.type.str() == "\\dpp_channel" and name.str() == "\\event_valid"
            if cell.output(name) and not derived:
                outputs.append((cell, name.str().lstrip("\\"), signal))
    width = sum(signal.size() for _, _, signal in outputs)
    shared = module.addWire(ys.IdString("\\cut"), max(width, 1))
    shared.port_input = True
    module.fixup_ports()
    offset = 0
    names = []
    for cell, name, signal in outputs:
        module.connect(signal, ys.SigSpec(shared, offset, signal.size()))
        names.append(f"{cell.name.str().lstrip(chr(92))}.{name} {signal.size()}")
        offset += signal.size()
    for index, cell in enumerate(cells):
        if cell.type.str() == "\\dpp_channel":
            module.connect(port(cell, "\\event_valid"),
                           module.ReduceOr(ys.IdString(f"$cut$valid${index}"), port(cell, "\\event_amp")))
    for cell in cells:
        module.remove(cell)
    return names


def expose(module, kinds):
    # Show each changed module's inputs as an output and take its outputs from a shared port
    # The module is proven apart, so this proof needs only the values that
    # reach it and gives both copies the same values back.
    cells = sorted((cell for cell in module.cells_.values() if cell.type.str().lstrip("\\") in kinds),
                   key=lambda cell: cell.name.str())
    inputs = []
    outputs = []
    for cell in cells:
        for name, signal in sorted(cell.connections().items(), key=lambda item: item[0].str()):
            label = name.str().lstrip("\\")
            if cell.output(name):
                outputs.append((cell, label, signal))
            elif label not in ("clk", "rst_n", "scan_en"):
                inputs.append((cell, label, signal))
    shown = module.addWire(ys.IdString("\\exposed"), max(sum(signal.size() for _, _, signal in inputs), 1))
    shown.port_output = True
    returned = module.addWire(ys.IdString("\\returned"), max(sum(signal.size() for _, _, signal in outputs), 1))
    returned.port_input = True
    module.fixup_ports()
    names = []
    offset = 0
    for cell, label, signal in inputs:
        module.connect(ys.SigSpec(shown, offset, signal.size()), signal)
        names.append(f"{cell.name.str().lstrip(chr(92))}.{label} {signal.size()}")
        offset += signal.size()
    if not inputs:
        module.connect(ys.SigSpec(shown), ys.SigSpec(ys.State.S0, 1))
    offset = 0
    for cell, label, signal in outputs:
        module.connect(signal, ys.SigSpec(returned, offset, signal.size()))
        names.append(f"{cell.name.str().lstrip(chr(92))}.{label} {signal.size()} returned")
        offset += signal.size()
    for cell in cells:
        module.remove(cell)
    return names


sources = os.environ["GATE_SOURCES"].split()
wrapper = os.environ["GATE_WRAPPER"]
name = os.environ["GATE_NAME"]
cut_kinds = os.environ.get("GATE_CUT", "").split()
exposed_kinds = os.environ.get("GATE_EXPOSE", "").split()
wrapper_top = os.environ.get("GATE_TOP", "tile_masked")
clock = os.environ.get("GATE_CLOCK", "clk_adc")
defines = " ".join(f"-D {define}" for define in os.environ.get("GATE_DEFINES", "").split())
output = os.environ["GATE_OUTPUT"]

# Elaborate the wrapped tile with the clock gate wrapper as a black box
# The tile's own assertions are dropped: they state what its environment must
# keep, and the proof gives both copies the same free inputs.
design = ys.Design()
print(f"gate_enable: read {name} from {os.path.dirname(sources[-1])}", flush=True)
blackboxes = " ".join(f"--blackboxed-module {kind}" for kind in ["dpp_clock_gate"] + cut_kinds + exposed_kinds)
ys.run_pass(f"read_slang --ignore-assertions --no-implicit-memories {defines} {blackboxes} "
            f"{' '.join(sources)} {wrapper} --top {wrapper_top}", design)
ys.run_pass(f"hierarchy -check -top {wrapper_top}", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("opt_clean", design)

# Cut the modules that both revisions share
top = design.module(ys.IdString(f"\\{wrapper_top}"))
shared = cut(top, cut_kinds)
print(f"gate_enable: {name}: {len(shared)} outputs of {' '.join(cut_kinds) or 'no module'} cut", flush=True)
with open(output + ".cut", "w") as stream:
    stream.write("".join(f"{line}\n" for line in shared))

# Leave the modules that are proven apart to their own proofs
exposed = expose(top, exposed_kinds)
print(f"gate_enable: {name}: {len(exposed)} ports of {' '.join(exposed_kinds) or 'no module'} exposed", flush=True)
with open(output + ".exposed", "w") as stream:
    stream.write("".join(f"{line}\n" for line in exposed))

# Replace every clock gate by a load enable
gates = convert(top, f"\\{clock}")
print(f"gate_enable: {name}: {len(gates)} clock gates, {sum(bits for _, bits in gates)} gated flops", flush=True)
with open(output + ".gates", "w") as stream:
    for gate, bits in gates:
        stream.write(f"{gate} {bits}\n")

count, names = start_in_reset(top)
print(f"gate_enable: {name}: {count} flops start from their reset value, {len(names)} registers from the power-up port",
      flush=True)
with open(output + ".powerup", "w") as stream:
    stream.write("".join(f"{line}\n" for line in names))

# Keep the wrapper alone under the revision's name
ys.run_pass(f"hierarchy -top {wrapper_top} -purge_lib", design)
ys.run_pass("opt_clean", design)
others = [module.name.str() for module in design.modules_.values() if module.name.str() != f"\\{wrapper_top}"]
if others:
    fail(f"modules left after flattening: {' '.join(others)}")
ys.run_pass(f"rename {wrapper_top} {name}", design)
ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {output}", design)
print(f"gate_enable: wrote {output}", flush=True)
