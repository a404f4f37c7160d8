#!/usr/bin/env python3
"""Clock gate open cycles of revision 1.3."""

import argparse
import csv
import importlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COUNTER = "eco/verif3/gate_open_count.sv"
RESET_COUNTER = "eco/verif3/reset_count.sv"
COLUMNS = ("gate", "level", "group", "pixel", "flops", "enable", "events", "bound")

# Each level's design description, workload run, monitors, revision 1.2's description and the flops behind its
# new gates
LEVELS = {
    "tile": {"design": "designs/dpp_tile_150_lp.json", "run": "random", "monitors": [COUNTER],
             "old": "designs/dpp_tile_150.json", "flops": 984},
    "top": {"design": "designs/dpp_top_150_lp.json", "run": "workload", "monitors": [COUNTER, RESET_COUNTER],
            "old": "designs/dpp_top_150_eco2.json", "flops": 80},
}

# Level, event stream, open cycles per event and gate count that the revision 1.3 design gives each group
DESIGN = {
    "xw_amp": ("tile", "own", 2, 4),
    "xe_amp": ("tile", "own", 2, 4),
    "above_amp": ("tile", "north", 2, 4),
    "below_amp": ("tile", "south", 2, 4),
    "own_amp_aligned": ("tile", "own", 2, 4),
    "history[ABOVE]": ("tile", "north", 2, 8),
    "history[OWN]": ("tile", "own", 2, 8),
    "history[BELOW]": ("tile", "south", 2, 8),
    "row_sum": ("tile", "own", 1, 4),
    "energy": ("tile", "candidate", 1, 4),
    "event_bin": ("top", "counted", 1, 4),
    "clear_address": ("top", "reset", 256, 4),
}

dm = None
gen_cases = None


def load_model(folder):
    """Import the reference model and case generator of a revision's copy."""
    global dm, gen_cases
    sys.path.insert(0, str(ROOT / folder))
    dm = importlib.import_module("dpp_model")
    gen_cases = importlib.import_module("gen_cases")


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
    good = []
    for row in rows:
        gate = row["gate"].strip()
        row["gate"] = gate
        if gate in seen:
            problems.append(f"{gate} is listed twice")
        seen.add(gate)
        group = design_group(row["group"].strip())
        if group is None:
            problems.append(f"{gate}: group {row['group']!r} is not one of the design's")
            continue
        level, stream, bound, _ = DESIGN[group]
        per_group[group] += 1
        try:
            row["flops"] = int(row["flops"])
            row["bound"] = int(row["bound"])
        except ValueError:
            problems.append(f"{gate}: flops or bound is not a number")
            continue

        # name the pixel of a tile gate and the bank of a top gate
        if level == "tile":
            unit = row["pixel"].strip()
        else:
            found = re.match(r"u_bank(\d+)\.", gate)
            unit = found.group(1) if found else ""
        if not unit.isdigit():
            problems.append(f"{gate}: no pixel or bank")
            continue
        row["unit"] = int(unit)

        if row["level"].strip() != level:
            problems.append(f"{gate}: level {row['level']!r}, the design puts {group} in the {level}")
        if row["events"].strip() != stream:
            problems.append(f"{gate}: bounded by {row['events']!r} events, the design bounds {group} by {stream}")
        if row["bound"] > bound:
            problems.append(f"{gate}: bound {row['bound']} per event, looser than the design's {bound}")
        row["level"], row["stream"] = level, stream
        good.append(row)

    # check the counts
    for group, (_, _, _, count) in DESIGN.items():
        if per_group[group] != count:
            problems.append(f"group {group}: {per_group[group]} gates, the design has {count}")
    for level, config in LEVELS.items():
        total = sum(row["flops"] for row in good if row["level"] == level)
        if total != config["flops"]:
            problems.append(f"the table puts {total} flops behind the {level}'s gates, the design "
                            f"{config['flops']}")
    return good, problems


def read_words(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def tile_events(name):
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

    summary = (f"tile_{name}: {length} cycles, {reset_cycles} in reset, own peaks {own}, north {north}, south "
               f"{south}, local maxima {candidate} ({len(counted)} counted)")
    # the gates are open in reset, and also pass the clock edge that ends it
    return {"own": own, "north": north, "south": south, "candidate": candidate, "allowance": reset_cycles + 1,
            "summary": summary}


def top_events(name, cases):
    """Count each bank's events of a top case by building it again with the reference model."""
    folder = ROOT / cases / f"top_{name}"
    header = read_words(folder / "case.hex")
    pixels = header[1]

    # keep the model's result of each segment's first run
    results = {}
    original = gen_cases.TopCase.records_of_segment

    def keep(case, start, end, epochs):
        result = original(case, start, end, epochs)
        results.setdefault(start, result[0])
        return result

    gen_cases.TopCase.records_of_segment = keep
    try:
        _, words, _ = gen_cases.TOP_CASES[name](pixels).build()
    finally:
        gen_cases.TopCase.records_of_segment = original
    if words != read_words(folder / "records.hex"):
        raise ValueError(f"{folder}: the model built again gives other records than records.hex")

    # counted events of each row, records sent and resets released
    counted = [0] * dm.ROWS
    for result in results.values():
        for event in result.group.counts:
            counted[event.pixel // pixels] += 1
    records = sum(1 for word in words if word >> 32 & 1 and not word >> 33 & 1)
    resets = len(results)
    summary = f"top_{name}: {header[2]} cycles, counted events by row {counted}, {records} records, {resets} resets"
    return {"counted": counted, "record": [records] * dm.ROWS, "reset": [resets] * dm.ROWS, "allowance": None,
            "summary": summary}


def read_open(text, prefix):
    """Return {gate path: (open cycles, cycles)} from a run's output."""
    found = {}
    for line in text.splitlines():
        parsed = re.fullmatch(r"- gate (\S+)\.u_open_count open (\d+) of (\d+)", line.strip())
        if parsed and parsed.group(1).startswith(prefix):
            found[parsed.group(1)[len(prefix):]] = (int(parsed.group(2)), int(parsed.group(3)))
    return found


def read_resets(text, prefix):
    """Return {bank instance: cycles in reset} from a run's output."""
    found = {}
    for line in text.splitlines():
        parsed = re.fullmatch(r"- reset (\S+)\.u_reset_count (\d+)", line.strip())
        if parsed and parsed.group(1).startswith(prefix):
            found[parsed.group(1)[len(prefix):]] = int(parsed.group(2))
    return found


def old_gates(design):
    """Return the instance names of the clock gates in a design's files."""
    files = json.loads((ROOT / design).read_text())["files"]
    return {name for path in files
            for name in re.findall(r"\bdpp_clock_gate\s+(\w+)\s*\(", (ROOT / path).read_text())}


def judge(rows, counts, events, resets):
    """Hold each gate's open cycles to its events; return (results, faults)."""
    results = []
    problems = []
    for row in rows:
        gate = row["gate"]
        if gate not in counts:
            problems.append(f"{gate}: no count, the gate was not found in the run")
            continue
        opened, cycles = counts[gate]
        if not cycles:
            problems.append(f"{gate}: counted no clock edge")
            continue

        # Allow the cycles in reset. The tile's cases drive random bits on every input while rst_adc_n is low,
        # nw_valid and ne_valid included, which the neighbour words' gates take directly, and a bank's clear
        # gate stays open while its reset lasts.
        allowance = events["allowance"]
        if allowance is None:
            allowance = resets.get(gate.split(".")[0])
            if allowance is None:
                problems.append(f"{gate}: no count of its bank's reset cycles")
                continue

        happened = events[row["stream"]][row["unit"]]
        limit = row["bound"] * happened + allowance
        results.append({"gate": gate, "level": row["level"], "group": row["group"], "unit": row["unit"],
                        "events": row["stream"], "open_cycles": opened, "cycles": cycles,
                        "fraction": f"{opened / cycles:.4f}", "event_count": happened, "bound": row["bound"],
                        "allowance": allowance, "limit": limit})
        if opened > limit:
            problems.append(f"{gate}: open {opened} cycles, over its bound of {limit}")
    return results, problems


def level_events(level, cases):
    """Count the events of a level's workload run."""
    run = LEVELS[level]["run"]
    return tile_events(run) if level == "tile" else top_events(run, cases)


def bench_run(design, out, models, threads, run, tag="eco3-gating"):
    """Build a bench with the monitors and take one run; return its log and a fault or None."""
    command = [sys.executable, "tb/run_bench.py", str(design), "--out", str(out), "--threads", str(threads),
               "--models", *models, "--only", f"test={run}"]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    out.mkdir(parents=True, exist_ok=True)
    (out / "bench.txt").write_text(done.stdout + done.stderr)
    for line in done.stdout.splitlines():
        if line.startswith("bench: "):
            print(f"{tag}: {line}", flush=True)
    log = out / f"run.test-{run}.log"
    if "bench: built in" not in done.stdout:
        return log, f"the bench did not build, see {out / 'bench.txt'}"
    if not log.exists():
        return log, f"no log of the {run} run"
    if done.returncode:
        return log, f"the {run} run failed, so its counts are not the design's"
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


def others_of_level(level, counts, rows):
    """Return the clock gates of a run outside the level's table rows, and faults among them."""
    own = {row["gate"] for row in rows if row["level"] == level}
    tile = {row["gate"] for row in rows if row["level"] == "tile"}
    known = old_gates(LEVELS[level]["old"])
    others = sorted(set(counts) - own)
    problems = []
    for gate in others:
        if gate.split(".")[-1] in known:
            continue
        if level == "top" and gate.split(".", 1)[-1] in tile:
            continue
        problems.append(f"{gate}: a clock gate in neither the table nor revision 1.2's {level}")
    return others, problems


def main():
    parser = argparse.ArgumentParser(description="Count each new clock gate's open cycles on its level's workload.")
    parser.add_argument("--table", default="eco/eco3/gates.csv")
    parser.add_argument("--src", default="build/eco3/src", help="revision 1.3's copy")
    parser.add_argument("--out", default="build/eco3/gating")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of kit cells")
    parser.add_argument("--macros", nargs="*", default=[], help="simulation models of the top's macros")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stuck-one", help="gate whose enable is held at 1 in a copy of the RTL")
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    load_model(Path(arguments.src) / "model")
    rows, problems = read_table(ROOT / arguments.table)
    print(f"eco3-gating: {len(rows)} gates in {arguments.table}", flush=True)
    levels = list(LEVELS)
    if arguments.stuck_one:
        planted = [row for row in rows if row["gate"] == arguments.stuck_one]
        if not planted:
            sys.exit(f"eco3-gating: FAIL, {arguments.stuck_one} is not in the gate table")
        levels = [planted[0]["level"]]

    results = []
    for level in levels:
        config = LEVELS[level]
        design_path = ROOT / config["design"]
        if not design_path.exists():
            problems.append(f"no design description {config['design']}")
            continue
        design = json.loads(design_path.read_text())
        level_rows = [row for row in rows if row["level"] == level]

        # count the workload's events
        events = level_events(level, Path(arguments.src) / "tests" / "cases")
        print(f"eco3-gating: {events['summary']}", flush=True)

        # plant the stuck enable in a copy
        if arguments.stuck_one:
            design_path = copy_design(design, Path(arguments.src) / "rtl", out / level / "copy")
            plant_stuck_one(out / level / "copy" / "rtl", arguments.stuck_one)

        # run the workload with a counter on every clock gate
        models = arguments.models + (arguments.macros if level == "top" else []) + config["monitors"]
        log, fault = bench_run(design_path.relative_to(ROOT), out / level, models, arguments.threads,
                               config["run"])
        if fault:
            problems.append(fault)
        prefix = f"{design['bench']['top']}.dut."
        text = log.read_text() if log.exists() else ""
        counts = read_open(text, prefix)
        if not counts and not fault:
            problems.append(f"no gate counts in {log}")
        found, faults = judge(level_rows, counts, events, read_resets(text, prefix))
        problems.extend(faults)
        results.extend(found)

        # report every gate
        for result in found:
            state = "OVER" if result["open_cycles"] > result["limit"] else "ok"
            print(f"eco3-gating: {result['gate']:58s} open {result['open_cycles']:5d} of {result['cycles']} "
                  f"({100 * float(result['fraction']):5.2f}%)  {result['events']:9s} {result['event_count']:4d} "
                  f"x {result['bound']} + {result['allowance']} = {result['limit']:5d}  {state}")

        # every other gate must be revision 1.2's, or at the top a tile's new one
        others, faults = others_of_level(level, counts, rows)
        problems.extend(faults)
        print(f"eco3-gating: {len(others)} other clock gates in the {level}'s run, each revision 1.2's"
              + (" or a tile's new one" if level == "top" else ""))
        flops = {row["gate"]: row["flops"] for row in level_rows}
        if found:
            opened = sum(flops[result["gate"]] * result["open_cycles"] for result in found)
            total = sum(flops[result["gate"]] * result["cycles"] for result in found)
            print(f"eco3-gating: the {level}'s {sum(flops.values())} gated flops are clocked in {opened / total:.4f} "
                  f"of the {config['run']} run's cycles")

    if results:
        with (out / "open.csv").open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(results[0]))
            writer.writeheader()
            writer.writerows(results)
        print(f"eco3-gating: open fractions written to {(out / 'open.csv').relative_to(ROOT)}")
    for problem in problems:
        print(f"eco3-gating: {problem}")
    print(f"eco3-gating: {'FAIL' if problems else 'pass'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
