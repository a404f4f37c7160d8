#!/usr/bin/env python3
"""Bench build and runs."""

import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VERDICTS = ("BENCH PASS", "BENCH FAIL")


def verdict(output):
    """Return the bench's last verdict line, or a reason why there is none."""
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    lines = [line for line in lines if not line.startswith(("- ", "FIGURE "))]
    if "BENCH FAIL" in output:
        return "BENCH FAIL"
    if not lines:
        return "no output"
    return lines[-1] if lines[-1] in VERDICTS else f"last line {lines[-1][:60]!r}"


def run(command, log, timeout):
    """Run a command from the project's root into a log; return (exit code, standard output, seconds)."""
    began = time.monotonic()
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output, errors, code = done.stdout, done.stderr, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, errors, code = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n", "", 124
    log.write_text(output + errors)
    return code, output, time.monotonic() - began


def main():
    parser = argparse.ArgumentParser(description="Build a bench from its design description and run every run.")
    parser.add_argument("design", help="designs/NAME.json")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--simulator", default="verilator",
                        help="'verilator', or a command that builds and runs in one step, given files, top and plusargs")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of kit cells and macros")
    parser.add_argument("--only", nargs="*", default=[], help="runs to take, by plusargs text")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    arguments = parser.parse_args()

    design = json.loads((ROOT / arguments.design).read_text())
    bench = design["bench"]
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    files = [*design["files"], *arguments.models, *bench["files"]]
    period = design["clocks"][0]["period_ns"]
    runs = [entry for entry in bench["plusargs"] if not arguments.only or any(name in entry for name in arguments.only)]
    if not runs:
        sys.exit(f"bench: no run matches {arguments.only}")

    # build once for Verilator
    if arguments.simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MODDUP", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
                   "-j", str(arguments.threads), "--top-module", bench["top"], "--Mdir", str(out / "obj"),
                   "-o", "bench", *files]
        print(f"bench: building {bench['top']} in {out.relative_to(ROOT)}", flush=True)
        code, output, seconds = run(command, out / "build.log", 1800)
        if code:
            print((out / "build.log").read_text()[-3000:])
            sys.exit(f"bench: the build failed after {seconds:.0f} s; see {out / 'build.log'}")
        print(f"bench: built in {seconds:.0f} s", flush=True)

    # run each plusargs entry, with the clock period last as signoff adds it
    passed, failed, total = 0, 0, 0.0
    for entry in runs:
        plusargs = [*shlex.split(entry), f"+period_ns={period}"]
        name = ",".join(word.lstrip("+") for word in shlex.split(entry))
        log = out / f"run.{name.replace('=', '-').replace(',', '.')}.log"
        if arguments.simulator == "verilator":
            command = [str(out / "obj" / "bench"), *plusargs]
        else:
            command = [*shlex.split(arguments.simulator), "--top", bench["top"], *files, *plusargs]
        code, output, seconds = run(command, log, arguments.timeout)
        result = verdict(output)
        good = result == "BENCH PASS" and code == 0
        total += seconds
        passed += good
        failed += not good
        print(f"bench: {name:28s} {'pass' if good else 'FAIL'}  {seconds:6.1f} s  {'' if good else result}", flush=True)
        for line in output.splitlines():
            if line.startswith("FIGURE "):
                print(f"bench:   {line}")
        if not good:
            for line in [line for line in output.splitlines() if line.startswith("ERROR")][:5]:
                print(f"bench:   {line}")
    print(f"bench: {bench['top']} took {total:.1f} s in all")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
