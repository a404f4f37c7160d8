#!/usr/bin/env python3
"""Hand-written mutants of revision 1.2's new logic."""

import argparse
import json
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FRAME_CTRL = "dpp_frame_ctrl.sv"
REGS = "dpp_regs.sv"

# name, file, text, mutated text, runs that must catch it
MUTANTS = [
    ("load_request_ignored", FRAME_CTRL,
     "assign single_ready = single_request && !load_request && !load_busy;",
     "assign single_ready = single_request && !load_busy;",
     ["test=calibration"]),
    ("load_busy_ignored", FRAME_CTRL,
     "assign single_ready = single_request && !load_request && !load_busy;",
     "assign single_ready = single_request && !load_request;",
     ["test=calibration"]),
    ("start_without_single", FRAME_CTRL,
     "assign frame_start = marker && !counting && count_or_single && (records_waiting != 4'd8);",
     "assign frame_start = marker && !counting && count_enable && (records_waiting != 4'd8);",
     ["test=registers"]),
    ("start_into_eight_waiting", FRAME_CTRL,
     "assign frame_start = marker && !counting && count_or_single && (records_waiting != 4'd8);",
     "assign frame_start = marker && !counting && (count_enable && (records_waiting != 4'd8) || single_ready);",
     ["test=overrun"]),
    ("advance_without_single", FRAME_CTRL,
     "assign frame_advance = marker && counting && count_or_single && (records_waiting != 4'd7);",
     "assign frame_advance = marker && counting && count_enable && (records_waiting != 4'd7);",
     ["test=registers"]),
    ("merge_for_single", FRAME_CTRL,
     "assign frame_merge = marker && counting && count_enable && (records_waiting == 4'd7);",
     "assign frame_merge = marker && counting && count_or_single && (records_waiting == 4'd7);",
     ["test=overrun"]),
    ("stop_ignores_single", FRAME_CTRL,
     "assign frame_stop = marker && counting && !count_enable && !(single_ready && (records_waiting != 4'd7));",
     "assign frame_stop = marker && counting && !count_enable;",
     ["test=registers"]),
    ("stop_ignores_seven_waiting", FRAME_CTRL,
     "assign frame_stop = marker && counting && !count_enable && !(single_ready && (records_waiting != 4'd7));",
     "assign frame_stop = marker && counting && !count_enable && !single_ready;",
     ["test=overrun"]),
    ("taken_only_at_start", FRAME_CTRL,
     "assign single_taken = single_ready && (frame_start || frame_advance);",
     "assign single_taken = single_ready && frame_start;",
     ["test=registers"]),
    ("taken_during_load", FRAME_CTRL,
     "assign single_taken = single_ready && (frame_start || frame_advance);",
     "assign single_taken = single_request && (frame_start || frame_advance);",
     ["test=calibration"]),
    ("set_from_load_bit", REGS,
     "single_request <= write_ctrl && command_wdata[2];",
     "single_request <= write_ctrl && command_wdata[1];",
     ["test=registers"]),
    ("write_of_zero_clears", REGS,
     "end else if (single_request) begin\n      single_request <= !single_taken;",
     "end else if (single_request && !write_ctrl) begin\n      single_request <= !single_taken;",
     ["test=registers"]),
    ("never_cleared", REGS,
     "single_request <= !single_taken;",
     "single_request <= 1'b1;",
     ["test=registers"]),
    ("reset_kept", REGS,
     "if (!rst_n) begin\n      single_request <= 1'b0;",
     "if (!rst_n) begin\n      single_request <= single_request;",
     ["test=reset_adc"]),
    ("read_back_zero", REGS,
     "register_rdata[2] = single_request;",
     "register_rdata[2] = 1'b0;",
     ["test=registers"]),
    ("old_id", REGS,
     "localparam logic [31:0] ID_VALUE = 32'h5A44_5003;",
     "localparam logic [31:0] ID_VALUE = 32'h5A44_5002;",
     ["test=registers"]),
]

# A change with no effect, which must survive, to show that a survivor fails the check
CONTROL = ("no_change", REGS, "register_rdata[2] = single_request;",
           "register_rdata[2] = single_request;  // unchanged", ["test=registers"])


def main():
    parser = argparse.ArgumentParser(description="Plant each mutant in a copy of the RTL and run its bench runs.")
    parser.add_argument("--design", default="designs/dpp_top_150_eco2.json")
    parser.add_argument("--rtl", default="build/eco2/src/rtl", help="the patched RTL")
    parser.add_argument("--out", default="build/eco2/mutants")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=2, help="mutants built and run at once")
    parser.add_argument("--threads", type=int, default=2, help="build threads of each mutant")
    parser.add_argument("--only", nargs="*", default=[], help="mutants to run, by name")
    parser.add_argument("--control", action="store_true", help="run only the change with no effect")
    arguments = parser.parse_args()

    design = json.loads((ROOT / arguments.design).read_text())
    source = ROOT / arguments.rtl
    out = ROOT / arguments.out
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    chosen = [mutant for mutant in MUTANTS if not arguments.only or mutant[0] in arguments.only]
    if arguments.control:
        chosen = [CONTROL]
    if not chosen:
        sys.exit(f"eco2-mutants: no mutant named {arguments.only}")

    def judge(mutant):
        """Plant one mutant in its own copy and run its runs; return True when a run fails."""
        name, file, text, mutated, runs = mutant
        began = time.monotonic()
        folder = out / name

        # copy the RTL and plant the change, which must match exactly once
        shutil.copytree(source, folder / "rtl")
        target = folder / "rtl" / file
        original = target.read_text()
        if original.count(text) != 1:
            print(f"eco2-mutants: {name:28s} its text occurs {original.count(text)} times in {file}", flush=True)
            return False
        target.write_text(original.replace(text, mutated))

        # point the design at the copy
        copy = dict(design)
        copy["files"] = [str((folder / "rtl" / Path(path).name).relative_to(ROOT)) if path.startswith(arguments.rtl)
                         else path for path in design["files"]]
        (folder / "design.json").write_text(json.dumps(copy, indent=2))

        command = [sys.executable, "tb/run_bench.py", str((folder / "design.json").relative_to(ROOT)),
                   "--out", str((folder / "bench").relative_to(ROOT)), "--threads", str(arguments.threads),
                   "--models", *arguments.models, "--only", *runs]
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        (folder / "bench.log").write_text(done.stdout + done.stderr)
        failed = [line.split()[1] for line in done.stdout.splitlines()
                  if line.startswith("bench: test=") and " FAIL " in line]
        seconds = time.monotonic() - began
        if "bench: built in" not in done.stdout:
            print(f"eco2-mutants: {name:28s} BUILD FAILED, see {folder / 'bench.log'}", flush=True)
            return False
        if failed:
            print(f"eco2-mutants: {name:28s} caught by {', '.join(failed)}  {seconds:5.0f} s", flush=True)
            return True
        print(f"eco2-mutants: {name:28s} SURVIVED {', '.join(runs)}  {seconds:5.0f} s", flush=True)
        return False

    # run a few mutants at once, each build on its share of the threads
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        caught = list(pool.map(judge, chosen))
    survivors = [mutant[0] for mutant, good in zip(chosen, caught) if not good]

    print(f"eco2-mutants: {len(chosen) - len(survivors)} of {len(chosen)} caught")
    sys.exit(1 if survivors else 0)


if __name__ == "__main__":
    main()
