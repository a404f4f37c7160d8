#!/usr/bin/env python3
"""Revision 1.2 bench on revision 1.3."""

import argparse
import json
import re
import shlex
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OLD_ID = 0x5A445003
NEW_ID = 0x5A445004
OP_WRITE = 1
OP_READ = 2
OP_RESET = 5
OP_WRITE_CUT = 6
OP_READ_CUT = 7
OP_SCAN_MODE = 14
RESET_ADC = 1
FLAG_ERROR = 1
FLAG_EITHER = 2
FLAG_TABLE = 4
FLAG_NUMBER = 32
ID_ADDRESSES = (0x000, 0x001)


def fields(word):
    """Split a host step into (op, argument, flags, data, mask)."""
    return word >> 96 & 0xFF, word >> 80 & 0xFFFF, word >> 64 & 0xFFFF, word >> 32 & 0xFFFFFFFF, word & 0xFFFFFFFF


def actions(case_folder):
    """Host steps of a top case."""
    return [fields(int(line, 16)) for line in (case_folder / "actions.hex").read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def status_late(steps):
    """Indexes of the accesses right after an rst_adc_n with scan_mode high.

    From release 1.5.1 the APB side sees rst_adc_n through its status synchronizer in every mode, so such an
    access may end with PSLVERR, where 1.2 took the status straight from the pin.
    """
    late, scan, pending = set(), 0, False
    for index, (op, address, flags, data, mask) in enumerate(steps):
        if op == OP_SCAN_MODE:
            scan = address & 1
        elif op in (OP_READ, OP_WRITE) and pending:
            late.add(index)
            pending = False
        if (op == OP_RESET and flags & RESET_ADC) or (op in (OP_READ_CUT, OP_WRITE_CUT) and mask >> 8 & 1):
            pending = bool(scan)
    return late


def id_reads(case_folder):
    """Return (reads that must see ID, reads that may end in an error instead, addresses of the accesses that
    may end with PSLVERR behind the status synchronizer) of a top case."""
    certain, either = 0, 0
    steps = actions(case_folder)
    late = status_late(steps)
    for index, (op, address, flags, data, mask) in enumerate(steps):
        if op != OP_READ or address not in ID_ADDRESSES or flags & (FLAG_ERROR | FLAG_TABLE | FLAG_NUMBER):
            continue
        if data & mask != OLD_ID & mask or not (OLD_ID ^ NEW_ID) & mask:
            continue
        if flags & FLAG_EITHER or index in late:
            either += 1
        else:
            certain += 1
    return certain, either, [steps[index][1] for index in sorted(late)]


def explained(message):
    """True where a bench error is an ID read that sees revision 1.3's value."""
    read = re.fullmatch(r"read 0x(\w+): 0x(\w+), expected 0x(\w+) under mask 0xffffffff", message)
    return bool(read) and int(read.group(1), 16) in ID_ADDRESSES and \
        (int(read.group(2), 16), int(read.group(3), 16)) == (NEW_ID, OLD_ID)


def change_read(case_folder, copy_folder, address):
    """Copy a top case with the first plain read of address expecting one more; return the old and new values."""
    shutil.copytree(case_folder, copy_folder)
    lines = (copy_folder / "actions.hex").read_text().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("//") or not line.strip():
            continue
        word = int(line, 16)
        op, argument, flags, data, _ = fields(word)
        if op == OP_READ and argument == address and flags == 0:
            changed = (data + 1) & 0xFFFFFFFF
            lines[index] = f"{word & ~(0xFFFFFFFF << 32) | changed << 32:0{len(line)}x}"
            (copy_folder / "actions.hex").write_text("\n".join(lines) + "\n")
            return data, changed
    raise SystemExit(f"eco3-old-bench: no plain read of 0x{address:03x} in {case_folder}")


def main():
    parser = argparse.ArgumentParser(description="Judge the 1.2 top bench's runs on revision 1.3's RTL.")
    parser.add_argument("folder", help="bench output with summary.txt and the run logs")
    parser.add_argument("--design", default="designs/dpp_top_150_eco2.json",
                        help="the 1.2 bench's design description")
    parser.add_argument("--change-read", metavar="ADDRESS", help="only copy --case to --copy with one read changed")
    parser.add_argument("--case")
    parser.add_argument("--copy")
    arguments = parser.parse_args()

    if arguments.change_read:
        before, after = change_read(Path(arguments.case), Path(arguments.copy), int(arguments.change_read, 16))
        print(f"eco3-old-bench: first read of {arguments.change_read} in {arguments.copy} expects "
              f"0x{after:08x}, not 0x{before:08x}")
        return

    folder = Path(arguments.folder)
    summary = (folder / "summary.txt").read_text() if (folder / "summary.txt").exists() else ""
    bench = json.loads((ROOT / arguments.design).read_text())["bench"]
    cases = {Path(data).name: ROOT / data for data in bench["data"]}
    problems = []
    total = 0

    for entry in bench["plusargs"]:
        words = shlex.split(entry)
        name = ",".join(word.lstrip("+") for word in words)
        test = next(word.split("=", 1)[1] for word in words if word.startswith("+test="))
        certain, either, late = id_reads(cases[f"top_{test}"])
        found = re.search(r"^bench: " + re.escape(name) + r" +(pass|FAIL)\b", summary, re.M)
        if not found:
            problems.append(f"{name}: no result")
            continue
        if found.group(1) == "pass":
            if certain:
                problems.append(f"{name}: passed, but its case reads ID {certain} times")
            else:
                print(f"eco3-old-bench: {name}: pass, " + (f"its {either} ID reads may end in an error" if either
                                                           else "its case reads no ID"))
            continue

        # every error of a failed run must be an ID read, and every ID read must fail
        log = folder / f"run.{name.replace('=', '-').replace(',', '.')}.log"
        text = log.read_text() if log.exists() else ""
        done = re.search(r"^top bench: \w+ done, \d+ records received, (\d+) errors$", text, re.M)
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        if not done:
            problems.append(f"{name}: did not run to its end")
            continue
        before = len(problems)
        if int(done.group(1)) != len(errors):
            problems.append(f"{name}: {done.group(1)} errors, {len(errors)} printed")
        reads = 0
        for line in errors:
            parsed = re.fullmatch(r"ERROR cycle (\d+): (.*)", line.strip())
            refused = re.fullmatch(r"(?:read|write) 0x(\w+) ended with PSLVERR", parsed.group(2).strip()) if parsed else None
            if parsed and explained(parsed.group(2)):
                reads += 1
            elif refused and int(refused.group(1), 16) in late:
                late.remove(int(refused.group(1), 16))
                print(f"eco3-old-bench: {name}: {parsed.group(2).strip()} right after rst_adc_n with scan_mode high, "
                      f"as the status synchronizer allows")
            else:
                problems.append(f"{name}: unexpected {line}")
        if not certain <= reads <= certain + either:
            problems.append(f"{name}: {reads} ID reads failed, its case has {certain} and {either} that may end "
                            f"in an error")
        total += reads
        if len(problems) == before:
            refusals = len(errors) - reads
            print(f"eco3-old-bench: {name}: {len(errors)} errors, {reads} of them ID reads of 0x{NEW_ID:08X}"
                  + (f" and {refusals} a PSLVERR behind the status synchronizer" if refusals else ""))

    if not total:
        problems.append("no ID read failed")
    for problem in problems:
        print(f"eco3-old-bench: {problem}")
    print(f"eco3-old-bench: failed at {total} ID reads and {len(problems)} other faults")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
