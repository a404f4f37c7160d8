#!/usr/bin/env python3
"""Revision 1.1 bench on revision 1.2."""

import argparse
import json
import re
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OLD_ID = 0x5A445002
NEW_ID = 0x5A445003
SINGLE = 0x4
TARGET_MARKER = 0xFF


def first_marker(case_folder):
    """Cycle of the first adc_frame marker in a top case."""
    for line in (case_folder / "adc.hex").read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        entry = int(line, 16)
        if entry >> 12 & 0xFF == TARGET_MARKER:
            return entry >> 20
    return None


def explained(message, cycle, registers, marker):
    """Name the 1.2 difference that explains a bench error, or None."""
    read = re.fullmatch(r"read 0x(\w+): 0x(\w+), expected 0x(\w+) under mask 0xffffffff", message)
    if not read:
        return None
    address, seen, expected = read.group(1), int(read.group(2), 16), int(read.group(3), 16)
    if address in ("000", "001") and (seen, expected) == (NEW_ID, OLD_ID):
        return "id"

    # The registers run writes 0xFFFFFFFC to CTRL, whose bit 2 is SINGLE in 1.2; it reads back until the first
    # marker takes it
    if registers and address == "004" and seen == expected | SINGLE and not expected & SINGLE and cycle < marker:
        return "single"
    return None


def main():
    parser = argparse.ArgumentParser(description="Judge the 1.1 bench's runs on revision 1.2's RTL.")
    parser.add_argument("folder", help="bench output with summary.txt and the run logs")
    parser.add_argument("--design", default="designs/dpp_top_150.json", help="the 1.1 bench's design description")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    summary = (folder / "summary.txt").read_text() if (folder / "summary.txt").exists() else ""
    bench = json.loads((ROOT / arguments.design).read_text())["bench"]
    cases = {Path(data).name: ROOT / data for data in bench["data"]}
    problems = []
    kinds = {"id": 0, "single": 0}

    for entry in bench["plusargs"]:
        words = shlex.split(entry)
        name = ",".join(word.lstrip("+") for word in words)
        test = next(word.split("=", 1)[1] for word in words if word.startswith("+test="))
        registers = test == "registers"
        found = re.search(r"^bench: " + re.escape(name) + r" +(pass|FAIL)\b", summary, re.M)
        if not found:
            problems.append(f"{name}: no result")
            continue
        if found.group(1) == "pass":
            if registers:
                problems.append(f"{name}: passed, but 1.2 reads ID as 0x{NEW_ID:08X} and CTRL bit 2 as SINGLE")
            else:
                print(f"eco2-old-bench: {name}: pass")
            continue

        # every error of a failed run must be one that 1.2 explains
        log = folder / f"run.{name.replace('=', '-').replace(',', '.')}.log"
        text = log.read_text() if log.exists() else ""
        done = re.search(r"^top bench: \w+ done, \d+ records received, (\d+) errors$", text, re.M)
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        if not done:
            problems.append(f"{name}: did not run to its end")
            continue
        marker = first_marker(cases[f"top_{test}"])
        if registers and marker is None:
            problems.append(f"{name}: no marker in its case")
            continue
        before = len(problems)
        if int(done.group(1)) != len(errors):
            problems.append(f"{name}: {done.group(1)} errors, {len(errors)} printed")
        for line in errors:
            parsed = re.fullmatch(r"ERROR cycle (\d+): (.*)", line.strip())
            kind = parsed and explained(parsed.group(2), int(parsed.group(1)), registers, marker)
            if kind:
                kinds[kind] += 1
            else:
                problems.append(f"{name}: unexpected {line}")
        if len(problems) == before:
            print(f"eco2-old-bench: {name}: {len(errors)} errors, each where 1.2 differs")

    if not kinds["single"]:
        problems.append("test=registers: no CTRL read showed SINGLE after the write of 0xFFFFFFFC")
    for problem in problems:
        print(f"eco2-old-bench: {problem}")
    print(f"eco2-old-bench: failed at {kinds['id']} ID reads and {kinds['single']} CTRL reads with SINGLE set "
          f"before the first marker")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
