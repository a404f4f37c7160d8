#!/usr/bin/env python3
"""Clock gate open cycles of revision 1.3's tile."""

import argparse
import csv
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dpp_model as dm  # noqa: E402
import gen_cases  # noqa: E402

COUNTER = "eco/verif3/gate_open_count.sv"
OLD_DESIGN = "designs/dpp_tile_150.json"
WORKLOAD = "random"
FLOPS = 984
COLUMNS = ("gate", "group", "pixel", "flops", "enable", "events", "bound")

# Event stream and open cycles per event that the revision 1.3 design gives each group, with its gate count
DESIGN = {
    "xw_amp": ("own", 2, 4),
    "xe_amp": ("own", 2, 4),
    "above_amp": ("north", 2, 4),
    "below_amp": ("south", 2, 4),
    "own_amp_aligned": ("own", 2, 4),
    "history[ABOVE]": ("north", 2, 8),
    "history[OWN]": ("own", 2, 8),
    "history[BELOW]": ("south", 2, 8),
    "row_sum": ("own", 1, 4),
    "energy": ("candidate", 1, 4),
}
STREAMS = ("own", "north", "south", "candidate")


def design_group(group):
    """Return the design's name of a table group, or None."""
    return next((name for name in DESIGN if group == name or group.startswith(name + "[")), None)


def read_table(path):
    """Return the gate table's rows and a list of faults found in it."""
    problems = []
    if not path.exists():
        return [], [f"no gate table {path}"]
    with path.open(newline="") as handle:
        reader = csv.DictReader(line for line in handle if line.strip() and not line.startswith("#"))
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            return [], [f"{path} has no column {', '.join(missing)}"]
        rows = list(reader)

    # check each row against the design
    seen = set()
    per_group = dict.fromkeys(DESIGN, 0)
    for row in rows:
        gate = row["gate"].strip()
        row["gate"] = gate
        if gate in seen:
            problems.append(f"{gate} is listed twice")
        seen.add(gate)
        try:
            row["pixel"] = int(row["pixel"])
            row["flops"] = int(row["flops"])
            row["bound"] = int(row["bound"])
        except ValueError:
            problems.append(f"{gate}: pixel, flops or bound is not a number")
            row["flops"] = 0
            continue
        row["stream"] = row["events"].strip() if row["events"].strip() in STREAMS else None
        if row["stream"] is None:
            problems.append(f"{gate}: unknown event stream {row['events']!r}")
        group = design_group(row["group"].strip())
        if group is None:
            problems.append(f"{gate}: group {row['group']!r} is not one of the design's")
            continue
        per_group[group] += 1
        stream, bound, _ = DESIGN[group]
        if row["stream"] and row["stream"] != stream:
            problems.append(f"{gate}: bounded by {row['stream']} events, the design bounds {group} by {stream}")
        if row["bound"] > bound:
            problems.append(f"{gate}: bound {row['bound']} per event, looser than the design's {bound}")

    # check the counts
    for group, (_, _, count) in DESIGN.items():
        if per_group[group] != count:
            problems.append(f"group {group}: {per_group[group]} gates, the design has {count}")
    total = sum(row["flops"] for row in rows)
    if total != FLOPS:
        problems.append(f"the table puts {total} flops behind its gates, the design {FLOPS}")
    return rows, problems


def case_events(name):
    """Count each own pixel's events of a tile case, from its files and the reference model."""
    folder = ROOT / "tests" / "cases" / f"tile_{name}"
    header = read_words(folder / "case.hex")
    pixels, tile_row, length = header[1], header[2], header[3]

    # expand the run-length coded stimulus
    lines = []
    for word in read_words(folder / "stim.hex"):
        repeat = word >> gen_cases.F_REPEAT & 0xFFFF
        if repeat == 0:
            break
        lines.extend([word] * repeat)
    if len(lines) != length:
        raise ValueError(f"{folder}: stimulus holds {len(lines)} cycles, case.hex says {length}")

    # take own peaks and counted events from the expected outputs
    own = [0] * pixels
    peaks = []
    counted = set()
    for word in read_words(folder / "expect.hex"):
        kind, cycle, pixel, value = word >> 44 & 0xF, word >> 24 & 0xFFFFF, word >> 20 & 0xF, word & 0xFFFF
        if kind == gen_cases.KIND_PEAK:
            own[pixel] += 1
            peaks.append(dm.PeakEvent(cycle, tile_row * pixels + pixel, value))
        elif kind == gen_cases.KIND_COUNT:
            counted.add((cycle, pixel))

    # take the neighbour rows' peaks from the stimulus, outside reset
    north = [0] * pixels
    south = [0] * pixels
    reset_cycles = 0
    for cycle, line in enumerate(lines):
        if not line >> gen_cases.F_RESET_N & 1:
            reset_cycles += 1
            continue
        for pixel in range(pixels):
            for valid, amp, count, row in ((gen_cases.F_NW_VALID, gen_cases.F_NW_AMP, north, tile_row - 1),
                                           (gen_cases.F_NE_VALID, gen_cases.F_NE_AMP, south, tile_row + 1)):
                if line >> (valid + pixel) & 1:
                    count[pixel] += 1
                    amplitude = line >> (amp + 16 * pixel) & 0xFFFF
                    peaks.append(dm.PeakEvent(cycle - dm.L_PEAK, row * pixels + pixel, amplitude))

    # find the own row's local maxima: with every threshold at 0 the model counts each one
    maxima = [event for event in dm.sum_clusters(peaks, pixels) if event.pixel // pixels == tile_row]
    candidate = [0] * pixels
    for event in maxima:
        candidate[event.pixel % pixels] += 1
    found = {(event.sample, event.pixel % pixels) for event in maxima}
    if not counted <= found:
        raise ValueError(f"{folder}: {len(counted - found)} counted events are no local maximum of the model")

    return {"own": own, "north": north, "south": south, "candidate": candidate, "reset": reset_cycles,
            "cycles": length, "counted": len(counted)}


def read_words(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def read_open(text, prefix):
    """Return {gate path: (open cycles, cycles)} from a run's output."""
    found = {}
    for line in text.splitlines():
        parsed = re.fullmatch(r"- gate (\S+)\.u_open_count open (\d+) of (\d+)", line.strip())
        if parsed and parsed.group(1).startswith(prefix):
            found[parsed.group(1)[len(prefix):]] = (int(parsed.group(2)), int(parsed.group(3)))
    return found


def old_gates():
    """Return the instance names of revision 1.2's clock gates in the tile."""
    files = json.loads((ROOT / OLD_DESIGN).read_text())["files"]
    return {name for path in files
            for name in re.findall(r"\bdpp_clock_gate\s+(\w+)\s*\(", (ROOT / path).read_text())}


def judge(rows, counts, events):
    """Hold each gate's open cycles to its events; return (results, faults)."""
    results = []
    problems = []

    # Allow the reset cycles, in which the case drives random bits on every input, nw_valid and ne_valid
    # included, and the neighbour words' gates take those ports directly
    allowance = events["reset"]
    for row in rows:
        gate = row["gate"]
        if gate not in counts:
            problems.append(f"{gate}: no count, the gate was not found in the run")
            continue
        opened, cycles = counts[gate]
        if not cycles:
            problems.append(f"{gate}: counted no clock edge")
            continue
        happened = events[row["stream"]][row["pixel"]]
        limit = row["bound"] * happened + allowance
        over = opened > limit
        results.append({"gate": gate, "group": row["group"], "pixel": row["pixel"], "events": row["stream"],
                        "open_cycles": opened, "cycles": cycles, "fraction": f"{opened / cycles:.4f}",
                        "event_count": happened, "bound": row["bound"], "limit": limit})
        if over:
            problems.append(f"{gate}: open {opened} cycles, over its bound of {limit}")
    return results, problems


def bench_run(design, out, models, threads):
    """Build the bench with the counter and run the workload; return its log and a fault or None."""
    command = [sys.executable, "tb/run_bench.py", str(design), "--out", str(out), "--threads", str(threads),
               "--models", *models, COUNTER, "--only", f"test={WORKLOAD}"]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "bench.txt").write_text(done.stdout + done.stderr)
    for line in done.stdout.splitlines():
        if line.startswith("bench: "):
            print(f"eco3-gating: {line}", flush=True)
    log = out / f"run.test-{WORKLOAD}.log"
    if "bench: built in" not in done.stdout:
        return log, f"the bench did not build, see {out / 'bench.txt'}"
    if not log.exists():
        return log, f"no log of the {WORKLOAD} run"
    if done.returncode:
        return log, f"the {WORKLOAD} run failed, so its counts are not the design's"
    return log, None


def copy_design(design, source, folder):
    """Copy the RTL under source into folder; return a design description that reads the copy."""
    shutil.copytree(ROOT / source, folder / "rtl")
    copy = dict(design)
    copy["files"] = [str((folder / "rtl" / Path(path).relative_to(source)).relative_to(ROOT))
                     if path.startswith(str(source) + "/") else path for path in design["files"]]
    (folder / "design.json").write_text(json.dumps(copy, indent=2))
    return folder / "design.json"


def plant_stuck_one(folder, gate):
    """Hold one gate's enable at 1 in the copied RTL; return the file changed."""
    *scopes, instance = gate.split(".")
    files = [path for path in sorted(folder.rglob("*.sv"))
             if re.search(r"\bdpp_clock_gate\s+" + re.escape(instance) + r"\s*\(", path.read_text())]
    if len(files) != 1:
        raise ValueError(f"{instance} is instantiated in {len(files)} files")
    text = files[0].read_text()
    start = re.search(r"\bdpp_clock_gate\s+" + re.escape(instance) + r"\s*\(", text).end()

    # name the loop variables of the generate blocks around the instance in its own file
    conditions = []
    for scope in reversed(scopes):
        parsed = re.fullmatch(r"(\w+)\[(\d+)\]", scope)
        label = parsed.group(1) if parsed else scope
        loops = re.finditer(r"for\s*\(\s*(?:genvar\s+)?(\w+)\s*=(?:(?!\bfor\b).)*?begin\s*:\s*" + re.escape(label)
                            + r"\b", text[:start], re.S)
        loop = ([None] + list(loops))[-1]
        if not loop:
            if re.search(r"begin\s*:\s*" + re.escape(label) + r"\b", text[:start]):
                continue
            break
        if parsed:
            conditions.append(f"{loop.group(1)} == {parsed.group(2)}")

    # replace the enable connection
    port = re.compile(r"\.enable\s*\(").search(text, start)
    if not port:
        raise ValueError(f"{instance} has no enable connection")
    depth, end = 1, port.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        end += 1
    expression = text[port.end():end - 1].strip()
    planted = f"({' && '.join(conditions)}) ? 1'b1 : ({expression})" if conditions else "1'b1"
    files[0].write_text(text[:port.end()] + planted + text[end - 1:])
    print(f"eco3-gating: enable of {gate} in {files[0].name}: ({expression}) -> {planted}", flush=True)
    return files[0]


def main():
    parser = argparse.ArgumentParser(description="Count each new clock gate's open cycles on the tile's workload.")
    parser.add_argument("--design", default="designs/dpp_tile_150_lp.json")
    parser.add_argument("--table", default="eco/eco3/gates.csv")
    parser.add_argument("--rtl", default="build/eco3/src/rtl", help="revision 1.3's RTL")
    parser.add_argument("--out", default="build/eco3/gating")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stuck-one", help="gate whose enable is held at 1 in a copy of the RTL")
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    design_path = ROOT / arguments.design
    if not design_path.exists():
        sys.exit(f"eco3-gating: FAIL, no design description {arguments.design}")
    design = json.loads(design_path.read_text())

    # read the gate table and the workload's events
    rows, problems = read_table(ROOT / arguments.table)
    print(f"eco3-gating: {len(rows)} gates in {arguments.table}", flush=True)
    events = case_events(WORKLOAD)
    print(f"eco3-gating: tile_{WORKLOAD}: {events['cycles']} cycles, {events['reset']} in reset, own peaks "
          f"{events['own']}, north {events['north']}, south {events['south']}, local maxima {events['candidate']} "
          f"({events['counted']} counted)", flush=True)

    # plant the stuck enable in a copy
    if arguments.stuck_one:
        if arguments.stuck_one not in [row["gate"] for row in rows]:
            sys.exit(f"eco3-gating: FAIL, {arguments.stuck_one} is not in the gate table")
        design_path = copy_design(design, Path(arguments.rtl), out / "copy")
        plant_stuck_one(out / "copy" / "rtl", arguments.stuck_one)

    # run the workload with a counter on every clock gate
    log, fault = bench_run(design_path.relative_to(ROOT), out / "bench", arguments.models, arguments.threads)
    if fault:
        problems.append(fault)
    prefix = f"{design['bench']['top']}.dut."
    counts = read_open(log.read_text(), prefix) if log.exists() else {}
    if not counts and not fault:
        problems.append(f"no gate counts in {log}")
    results, faults = judge([row for row in rows if row.get("stream") and isinstance(row["bound"], int)],
                            counts, events)
    problems.extend(faults)

    # report every gate
    for result in results:
        state = "OVER" if result["open_cycles"] > result["limit"] else "ok"
        print(f"eco3-gating: {result['gate']:52s} open {result['open_cycles']:5d} of {result['cycles']} "
              f"({100 * float(result['fraction']):5.2f}%)  {result['events']:9s} {result['event_count']:4d} "
              f"x {result['bound']} + {events['reset']} = {result['limit']:5d}  {state}")
    # every other gate must be one of revision 1.2's
    others = sorted(set(counts) - {row["gate"] for row in rows})
    known = old_gates()
    print(f"eco3-gating: {len(others)} other clock gates in the run, revision 1.2's: "
          f"{', '.join(sorted({gate.split('.')[-1] for gate in others} & known)) or 'none'}")
    problems.extend(f"{gate}: a clock gate in neither the table nor revision 1.2's tile" for gate in others
                    if gate.split(".")[-1] not in known)
    if results:
        with (out / "open.csv").open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(results[0]))
            writer.writeheader()
            writer.writerows(results)
        flops = {row["gate"]: row["flops"] for row in rows}
        opened = sum(flops[result["gate"]] * result["open_cycles"] for result in results)
        total = sum(flops[result["gate"]] * result["cycles"] for result in results)
        print(f"eco3-gating: {sum(flops[result['gate']] for result in results)} flops clocked in "
              f"{opened / total:.4f} of their cycles, fractions written to {(out / 'open.csv').relative_to(ROOT)}")

    for problem in problems:
        print(f"eco3-gating: {problem}")
    print(f"eco3-gating: {'FAIL' if problems else 'pass'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
