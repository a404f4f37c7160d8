#!/usr/bin/env python3
"""Outer exchange registers held at 0."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import netlist

CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
FLOP = re.compile(r"^\s*ff\s*\(")
MARKER = "tied proof:"
SUCCESS = "SAT proof finished - no model found: SUCCESS!"
FAILURE = "SAT proof finished - model found: FAIL!"
# One row of the model that the solver prints: step, signal, decimal value
MODEL_ROW = re.compile(r"^\s*(\d+)\s+\\?(\S+)\s+(\d+)\s")


class ProofError(Exception):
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
        raise ProofError(f"no flip-flop cells in {liberty}")
    return masters


def registers(module, prefix, masters):
    """Flip-flops whose instance name starts with the prefix, with the net on their Q pin."""
    found = []
    for instance in module.instances:
        if instance.name.startswith(prefix) and instance.master in masters:
            output = instance.net("Q")
            if output is None:
                raise ProofError(f"{instance.name} ({instance.master}) has no net on Q")
            found.append((instance.name, output))
    return sorted(found)


def proof_script(netlist_path, liberty, top, parts):
    lines = [
        f"read_liberty -ignore_miss_func {liberty}",
        f"read_liberty -lib -ignore_redef {liberty}",
        f"read_verilog {netlist_path}",
        f"hierarchy -check -top {top}",
        "flatten",
        "async2sync",
    ]
    # Cells without a model (the clock gates' latches, antenna diodes) are left out, so their
    # outputs are free, which can only make a proof harder
    for name, steps, held, assumed, targets in parts:
        fixed = " ".join(f"-set {port} {value}" for port, value in held)
        fixed += "".join(f" -set-at 1 {net} 0" for _, net in assumed)
        goals = " ".join(f"-prove {net} 0 -show {net}" for _, net in targets)
        skip = f"-prove-skip {steps - 1} " if steps > 1 else ""
        lines.append(f"log {MARKER} {name}")
        lines.append(f"sat -seq {steps} {skip}{fixed} {goals} t:$*")
    return "\n".join(lines) + "\n"


def run_parts(netlist_path, liberty, top, parts, log_path):
    """Run the solver on every part and return each part's verdict and the registers that it shows at 1."""
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as script:
        script.write(proof_script(netlist_path, liberty, top, parts))
    result = subprocess.run(["yosys", "-s", script.name], capture_output=True, text=True)
    Path(script.name).unlink()
    with open(log_path, "a") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line]
        raise ProofError(f"the solver stopped with code {result.returncode}: {' '.join(errors[-1:])}")

    verdicts = {}
    current = None
    for line in result.stdout.splitlines():
        if MARKER in line and "log " not in line:
            current = line.split(MARKER, 1)[1].strip()
            verdicts[current] = [None, set()]
        elif current is None:
            continue
        elif SUCCESS in line:
            verdicts[current][0] = True
        elif FAILURE in line:
            verdicts[current][0] = False
        else:
            match = MODEL_ROW.match(line)
            if match and int(match.group(3)) != 0:
                verdicts[current][1].add((int(match.group(1)), match.group(2)))
    answers = {}
    for name, steps, _, _, targets in parts:
        if name not in verdicts or verdicts[name][0] is None:
            raise ProofError(f"no verdict for {name}")
        proven, shown = verdicts[name]
        failing = [(register, net) for register, net in targets if (steps, net) in shown]
        if not proven and not failing:
            raise ProofError(f"{name} failed, but the model shows no register at 1")
        answers[name] = (proven, failing)
    return answers


def prove(args):
    masters = flop_masters(args.liberty)
    print(f"tied: reading {args.netlist}")
    module = netlist.read([args.netlist]).get(args.top)
    if module is None:
        raise ProofError(f"no module {args.top} in {args.netlist}")
    log_path = Path(args.log)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    log_path.write_text("")

    # Two parts for each group, which together make an induction: with the group's inputs and scan at 0,
    # the group loads 0 in the next cycle while it holds 0, and it reads 0 while the tile's reset is
    # asserted. The registers of a later stage of the window load 0 only because the earlier ones hold it.
    parts = {}
    total = 0
    for group in args.case:
        prefixes, ports = group.split(":")
        label = " ".join(f"{prefix}*" for prefix in prefixes.split(","))
        targets = []
        for prefix in prefixes.split(","):
            found = registers(module, prefix, masters)
            print(f"tied: {len(found)} {prefix}* registers")
            if not found:
                raise ProofError(f"no {prefix}* registers in {args.netlist}")
            targets += found
        total += len(targets)
        print(f"tied: {len(targets)} registers of {label}, with {ports.replace(',', ' ')} at 0")
        held = [(port, 0) for port in ports.split(",")] + [("scan_en", 0), ("scan_mode", 0)]
        parts[f"next state of {label}"] = (2, held, targets, targets)
        parts[f"reset value of {label}"] = (1, [("rst_adc_n", 0), ("scan_mode", 0)], [], targets)

    # Take the registers that the solver shows at 1 out of a failed part and prove the rest again
    failed = {}
    open_parts = dict(parts)
    while open_parts:
        batch = [(name, *part) for name, part in open_parts.items()]
        print(f"tied: solving {', '.join(name for name, *_ in batch)}")
        answers = run_parts(args.netlist, args.liberty, args.top, batch, log_path)
        for name, (proven, failing) in answers.items():
            steps, held, assumed, targets = open_parts.pop(name)
            if proven:
                print(f"tied: {name}: {len(targets)} registers at 0")
                continue
            for register, net in failing:
                print(f"tied: FAIL {name}: {register} ({net}) can be 1")
                failed.setdefault(register, []).append(name)
            # The rest hold 0 only if they do without the failed registers
            rest = [target for target in targets if target not in failing]
            if rest:
                open_parts[name] = (steps, held, rest if assumed else [], rest)

    proven = total - len(failed)
    print(f"tied: {proven} of {total} registers load 0 and reset to 0")
    if failed:
        raise ProofError(f"{len(failed)} registers not proven: {' '.join(sorted(failed))}")
    if total != args.expect:
        raise ProofError(f"{total} registers found, {args.expect} expected")


def rewire(args):
    """Copy the netlist with one register's data pin on another net."""
    module = netlist.read([args.netlist]).get(args.top)
    if module is None:
        raise ProofError(f"no module {args.top} in {args.netlist}")
    names = [instance.name for instance in module.instances if instance.name.split("$")[0] == args.register]
    if len(names) != 1:
        raise ProofError(f"{len(names)} instances of register {args.register} in {args.netlist}")
    netlist.connect_pin(args.netlist, args.out, names[0], args.pin, args.net)
    print(f"tied: copy with {names[0]}/{args.pin} on {args.net} written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="step", required=True)
    check = sub.add_parser("prove")
    check.add_argument("--netlist", required=True)
    check.add_argument("--liberty", required=True)
    check.add_argument("--top", default="dpp_tile")
    check.add_argument("--case", action="append", required=True, help="PREFIX,PREFIX:PORT,PORT")
    check.add_argument("--expect", type=int, required=True)
    check.add_argument("--log", required=True)
    copy = sub.add_parser("rewire")
    copy.add_argument("--netlist", required=True)
    copy.add_argument("--top", default="dpp_tile")
    copy.add_argument("--register", required=True)
    copy.add_argument("--pin", required=True)
    copy.add_argument("--net", required=True)
    copy.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.step == "prove":
            prove(args)
            print("tied: PASS")
        else:
            rewire(args)
    except (ProofError, netlist.NetlistError, OSError) as error:
        print(f"tied: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
