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
CONTROL = 2


def run_one(binary, entry, period, gate, level, log):
    """Run one bench run with one gate's enable stuck; return (run name, verdict, output)."""
    plusargs = [*shlex.split(entry), f"+period_ns={period}"]
    if gate:
        plusargs += [f"+stuck_gate={gate}", f"+stuck_level={level}"]
    name = ",".join(word.lstrip("+") for word in shlex.split(entry))
    try:
        done = subprocess.run([str(binary), *plusargs], cwd=ROOT, capture_output=True, text=True, timeout=120)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        output, code = "timed out\n", 124
    log.write_text(output)
    result = verdict(output)
    if code and result == "BENCH PASS":
        result = f"exit code {code}"
    return name, result, output


def main():
    parser = argparse.ArgumentParser(description="Hold each new gate's enable at 0 and at 1 and judge the runs.")
    parser.add_argument("--design", default="designs/dpp_tile_150_lp.json")
    parser.add_argument("--table", default="eco/eco3/gates.csv")
    parser.add_argument("--out", default="build/eco3/mutants")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("--threads", type=int, default=4, help="build threads")
    arguments = parser.parse_args()

    began = time.monotonic()
    out = ROOT / arguments.out
    shutil.rmtree(out, ignore_errors=True)
    (out / "logs").mkdir(parents=True)
    if not (ROOT / arguments.design).exists():
        sys.exit(f"eco3-mutants: FAIL, no design description {arguments.design}")
    design = json.loads((ROOT / arguments.design).read_text())
    rows, problems = gating.read_table(ROOT / arguments.table)
    if problems or not rows:
        for problem in problems:
            print(f"eco3-mutants: {problem}")
        sys.exit("eco3-mutants: FAIL, the gate table can't be used")
    events = gating.case_events(gating.WORKLOAD)

    # build one bench whose clock gate wrapper takes the mutant from its plusargs
    wrappers = [path for path in design["files"] if Path(path).name == "dpp_clock_gate.sv"]
    if len(wrappers) != 1:
        sys.exit(f"eco3-mutants: FAIL, the design lists {len(wrappers)} clock gate wrappers")
    copy = dict(design)
    copy["files"] = [WRAPPER if path in wrappers else path for path in design["files"]]
    (out / "design.json").write_text(json.dumps(copy, indent=2))
    command = [sys.executable, "tb/run_bench.py", str((out / "design.json").relative_to(ROOT)), "--out",
               str((out / "bench").relative_to(ROOT)), "--threads", str(arguments.threads),
               "--models", *arguments.models, gating.COUNTER]
    print(f"eco3-mutants: building the bench with {WRAPPER} and running every run without a mutant", flush=True)
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "bench.txt").write_text(done.stdout + done.stderr)
    for line in done.stdout.splitlines():
        if line.startswith("bench: "):
            print(f"eco3-mutants: {line}", flush=True)
    if "bench: built in" not in done.stdout or done.returncode:
        sys.exit("eco3-mutants: FAIL, the bench without a mutant did not build or pass")
    log = out / "bench" / f"run.test-{gating.WORKLOAD}.log"
    prefix = f"{design['bench']['top']}.dut."
    missing = [row["gate"] for row in rows if row["gate"] not in gating.read_open(log.read_text(), prefix)]
    if missing:
        sys.exit(f"eco3-mutants: FAIL, the bench without a mutant counts no open cycles of {', '.join(missing)}")
    binary = out / "bench" / "obj" / "bench"
    runs = design["bench"]["plusargs"]
    workload = next(entry for entry in runs if f"+test={gating.WORKLOAD}" in shlex.split(entry))
    period = design["clocks"][0]["period_ns"]

    # a stuck-at-0 mutant runs every run, a stuck-at-1 mutant the workload, the control both
    mutants = [(row["gate"], level) for row in rows for level in (0, 1)] + [(rows[0]["gate"], CONTROL)]
    units = [(gate, level, entry) for gate, level in mutants
             for entry in (runs if level in (0, CONTROL) else [workload])]

    def unit(job):
        gate, level, entry = job
        name = ",".join(word.lstrip("+") for word in shlex.split(entry)).replace("=", "-")
        log = out / "logs" / f"{gate}.{level}.{name}.log"
        return job, run_one(binary, entry, period, prefix + gate, level, log)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        finished = list(pool.map(unit, units))
    results = {}
    for (gate, level, entry), outcome in finished:
        results.setdefault((gate, level), []).append(outcome)

    # judge each mutant
    table = []
    survivors = []
    control_caught = None
    for gate, level in mutants:
        outcomes = results[(gate, level)]
        planted = all(f"- mutant {prefix}{gate} level {level}" in output for _, _, output in outcomes)
        failing = [name for name, result, _ in outcomes if result != "BENCH PASS"]
        over = []
        counted = True
        if level in (1, CONTROL):
            output = next(output for name, _, output in outcomes if name == f"test={gating.WORKLOAD}")
            counts = gating.read_open(output, prefix)
            _, faults = gating.judge(rows, counts, events)
            over = [fault for fault in faults if fault.startswith(gate + ":")]
            counted = all(row["gate"] in counts for row in rows)
        if not planted:
            state, why = "NOT PLANTED", "no run reported the mutant"
        elif not counted:
            state, why = "NO COUNTS", f"the {gating.WORKLOAD} run reported no count of some gates"
        elif level == 0:
            state, why = ("caught", "by " + ", ".join(failing)) if failing else ("SURVIVED", "every run passed")
        elif level == 1:
            state = "caught" if over else "SURVIVED"
            why = (over[0].split(": ", 1)[1] if over else "within its bound") + \
                  (f"; bench fails {', '.join(failing)}" if failing else "; bench passes")
        else:
            control_caught = bool(failing or over)
            state = "caught" if control_caught else "survived"
            why = f"control, enable unchanged: runs failing {', '.join(failing) or 'none'}, " \
                  f"{'over its bound' if over else 'within its bound'}"
        label = {0: "stuck at 0", 1: "stuck at 1", CONTROL: "unchanged "}[level]
        print(f"eco3-mutants: {label}  {gate:58s} {state:8s} {why}", flush=True)
        table.append({"gate": gate, "level": level, "result": state, "detail": why})
        if level == CONTROL and state not in ("caught", "survived"):
            control_caught = True
        elif level != CONTROL and state != "caught":
            survivors.append(f"{gate} {label}: {state.lower()}")

    with (out / "mutants.csv").open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["gate", "level", "result", "detail"])
        writer.writeheader()
        writer.writerows(table)

    # summary
    count = len(mutants) - 1
    by_workload = sum(1 for gate, level in mutants if level == 0
                      and any(name == f"test={gating.WORKLOAD}" and result != "BENCH PASS"
                              for name, result, _ in results[(gate, level)]))
    print(f"eco3-mutants: {count - len(survivors)} of {count} caught in {time.monotonic() - began:.0f} s, "
          f"{len(units)} runs; test={gating.WORKLOAD} alone catches {by_workload} of {count // 2} stuck at 0")
    for survivor in survivors:
        print(f"eco3-mutants: survivor {survivor}")
    if control_caught:
        print("eco3-mutants: FAIL, the control with its enable unchanged did not survive cleanly")
    sys.exit(1 if survivors or control_caught else 0)


if __name__ == "__main__":
    main()
