#!/usr/bin/env python3
"""Stuck enables of revision 1.3's clock gates."""

import argparse
import csv
import json
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tb"))

import eco3_gating as gating  # noqa: E402
from run_bench import verdict  # noqa: E402

WRAPPER = "eco/verif3/clock_gate_stuck.sv"

# Runs that an enable held at 0 takes: every tile run, which take under half a second together, and at the top
# the workload, which counts in every bank, the records run, which reads each slot's record in order, and the
# reset_adc run, which repeats the banks' clear after each reset of the clk_adc domain
ZERO_RUNS = {"tile": None, "top": ("workload", "records", "reset_adc")}
CONTROL = 2
LABELS = {0: "stuck at 0", 1: "stuck at 1", CONTROL: "unchanged "}


def run_one(binary, entry, period, gate, level, log):
    """Run one bench run with one gate's enable stuck; return (run name, verdict, output)."""
    plusargs = [*shlex.split(entry), f"+period_ns={period}", f"+stuck_gate={gate}", f"+stuck_level={level}"]
    name = ",".join(word.lstrip("+") for word in shlex.split(entry))
    try:
        done = subprocess.run([str(binary), *plusargs], cwd=ROOT, capture_output=True, text=True, timeout=300)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        output, code = "timed out\n", 124
    log.write_text(output)
    result = verdict(output)
    if code and result == "BENCH PASS":
        result = f"exit code {code}"
    return name, result, output


def build(level, out, models, threads):
    """Build a level's bench with the mutant wrapper and run every run without a mutant; return its design."""
    config = gating.LEVELS[level]
    design = json.loads((ROOT / config["design"]).read_text())
    wrappers = [path for path in design["files"] if Path(path).name == "dpp_clock_gate.sv"]
    if len(wrappers) != 1:
        sys.exit(f"eco3-mutants: FAIL, the {level} design lists {len(wrappers)} clock gate wrappers")
    copy = dict(design)
    copy["files"] = [WRAPPER if path in wrappers else path for path in design["files"]]
    (out / f"{level}.json").write_text(json.dumps(copy, indent=2))
    command = [sys.executable, "tb/run_bench.py", str((out / f"{level}.json").relative_to(ROOT)), "--out",
               str((out / level).relative_to(ROOT)), "--threads", str(threads), "--models", *models,
               *config["monitors"]]
    print(f"eco3-mutants: building the {level} bench with {WRAPPER} and running every run without a mutant",
          flush=True)
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / f"{level}.txt").write_text(done.stdout + done.stderr)
    for line in done.stdout.splitlines():
        if line.startswith("bench: "):
            print(f"eco3-mutants: {line}", flush=True)
    if "bench: built in" not in done.stdout or done.returncode:
        sys.exit(f"eco3-mutants: FAIL, the {level} bench without a mutant did not build or pass")
    return design


def main():
    parser = argparse.ArgumentParser(description="Hold each new gate's enable at 0 and at 1 and judge the runs.")
    parser.add_argument("--table", default="eco/eco3/gates.csv")
    parser.add_argument("--src", default="build/eco3/src", help="revision 1.3's copy")
    parser.add_argument("--out", default="build/eco3/mutants")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of kit cells")
    parser.add_argument("--macros", nargs="*", default=[], help="simulation models of the top's macros")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("--threads", type=int, default=4, help="build threads")
    arguments = parser.parse_args()

    began = time.monotonic()
    out = ROOT / arguments.out
    shutil.rmtree(out, ignore_errors=True)
    (out / "logs").mkdir(parents=True)
    gating.load_model(Path(arguments.src) / "model")
    rows, problems = gating.read_table(ROOT / arguments.table)
    if problems or not rows:
        for problem in problems:
            print(f"eco3-mutants: {problem}")
        sys.exit("eco3-mutants: FAIL, the gate table can't be used")

    # build each level's bench once and check that it counts every gate of the table
    setups = {}
    for level, config in gating.LEVELS.items():
        models = arguments.models + (arguments.macros if level == "top" else [])
        design = build(level, out, models, arguments.threads)
        prefix = f"{design['bench']['top']}.dut."
        text = (out / level / f"run.test-{config['run']}.log").read_text()
        missing = [row["gate"] for row in rows if row["level"] == level
                   and row["gate"] not in gating.read_open(text, prefix)]
        if missing:
            sys.exit(f"eco3-mutants: FAIL, the {level} bench counts no open cycles of {', '.join(missing)}")
        runs = design["bench"]["plusargs"]
        zero_runs = [entry for entry in runs if ZERO_RUNS[level] is None
                     or shlex.split(entry)[0].removeprefix("+test=") in ZERO_RUNS[level]]
        setups[level] = {"binary": out / level / "obj" / "bench", "runs": zero_runs, "prefix": prefix,
                         "period": design["clocks"][0]["period_ns"],
                         "workload": next(entry for entry in runs if f"+test={config['run']}" in shlex.split(entry)),
                         "events": gating.level_events(level, Path(arguments.src) / "tests" / "cases")}

    # a stuck-at-0 mutant takes its level's chosen runs, a stuck-at-1 mutant the workload, the controls both
    mutants = [(row, value) for row in rows for value in (0, 1)]
    mutants += [(next(row for row in rows if row["level"] == level), CONTROL) for level in gating.LEVELS]
    units = []
    for row, value in mutants:
        setup = setups[row["level"]]
        units += [(row["gate"], value, entry) for entry in
                  (setup["runs"] if value in (0, CONTROL) else [setup["workload"]])]
    level_of = {row["gate"]: row["level"] for row in rows}

    def unit(job):
        gate, value, entry = job
        setup = setups[level_of[gate]]
        name = ",".join(word.lstrip("+") for word in shlex.split(entry)).replace("=", "-")
        log = out / "logs" / f"{gate}.{value}.{name}.log"
        return job, run_one(setup["binary"], entry, setup["period"], setup["prefix"] + gate, value, log)

    print(f"eco3-mutants: {len(mutants)} mutants in {len(units)} runs, {arguments.jobs} at once", flush=True)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        finished = list(pool.map(unit, units))
    results = {}
    for (gate, value, _), outcome in finished:
        results.setdefault((gate, value), []).append(outcome)

    # judge each mutant
    table = []
    survivors = []
    control_faults = []
    for row, value in mutants:
        gate, level = row["gate"], row["level"]
        setup = setups[level]
        workload = gating.LEVELS[level]["run"]
        outcomes = results[(gate, value)]
        planted = all(f"- mutant {setup['prefix']}{gate} level {value}" in output for _, _, output in outcomes)
        failing = [name for name, result, _ in outcomes if result != "BENCH PASS"]
        over = []
        counted = True
        if value in (1, CONTROL):
            output = next(output for name, _, output in outcomes if name == f"test={workload}")
            counts = gating.read_open(output, setup["prefix"])
            resets = gating.read_resets(output, setup["prefix"])
            level_rows = [other for other in rows if other["level"] == level]
            _, faults = gating.judge(level_rows, counts, setup["events"], resets)
            over = [fault for fault in faults if fault.startswith(gate + ": open")]
            counted = all(other["gate"] in counts for other in level_rows) and \
                not [fault for fault in faults if "reset cycles" in fault]
        if not planted:
            state, why = "NOT PLANTED", "no run reported the mutant"
        elif not counted:
            state, why = "NO COUNTS", f"the {workload} run reported no count of some gates"
        elif value == 0:
            state, why = ("caught", "by " + ", ".join(failing)) if failing else ("SURVIVED", "every run passed")
        elif value == 1:
            state = "caught" if over else "SURVIVED"
            why = (over[0].split(": ", 1)[1] if over else "within its bound") + \
                (f"; bench fails {', '.join(failing)}" if failing else "; bench passes")
        else:
            state = "caught" if failing or over else "survived"
            why = f"control, enable unchanged: runs failing {', '.join(failing) or 'none'}, " \
                  f"{'over its bound' if over else 'within its bound'}"
        print(f"eco3-mutants: {LABELS[value]}  {gate:58s} {state:8s} {why}", flush=True)
        table.append({"gate": gate, "level": level, "stuck": value, "result": state, "detail": why})
        if value == CONTROL and state != "survived":
            control_faults.append(gate)
        elif value != CONTROL and state != "caught":
            survivors.append(f"{gate} {LABELS[value]}: {state.lower()}")

    with (out / "mutants.csv").open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["gate", "level", "stuck", "result", "detail"])
        writer.writeheader()
        writer.writerows(table)

    # sum up, with the stuck-at-0 mutants that each workload catches alone
    count = len(rows) * 2
    for level, config in gating.LEVELS.items():
        zeros = [row["gate"] for row in rows if row["level"] == level]
        alone = sum(1 for gate in zeros if any(name == f"test={config['run']}" and result != "BENCH PASS"
                                               for name, result, _ in results[(gate, 0)]))
        print(f"eco3-mutants: {level}: test={config['run']} alone catches {alone} of {len(zeros)} stuck at 0")
    print(f"eco3-mutants: {count - len(survivors)} of {count} caught in {time.monotonic() - began:.0f} s, "
          f"{len(units)} runs")
    for survivor in survivors:
        print(f"eco3-mutants: survivor {survivor}")
    for gate in control_faults:
        print(f"eco3-mutants: FAIL, the control on {gate} with its enable unchanged did not survive cleanly")
    sys.exit(1 if survivors or control_faults else 0)


if __name__ == "__main__":
    main()
