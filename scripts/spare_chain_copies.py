#!/usr/bin/env python3
"""Spoiled scan chains of a metal-only fix."""

import argparse
import csv
import re
import sys
from pathlib import Path

import netlist

NEW_NET = "spoiled_chain_link"


class CopyError(Exception):
    pass


def read_table(path):
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    if not rows or rows[0][:4] != ["cell", "pin", "was", "net"]:
        raise CopyError(f"{path} does not start with cell,pin,was,net")
    return [row[:4] for row in rows[1:] if row]


def spoiled_moves(rows, spoil, flops):
    """Pin moves of one spoiling, as (cell, pin, net), and the nets it makes."""
    scan_rows = [row for row in rows if row[1] == "SCD"]
    used = [row for row in scan_rows if row[0].startswith("spare_")]
    if len(used) != 1:
        raise CopyError(f"the table moves the scan data of {len(used)} spare flops, not 1")
    flop = used[0][0]
    outputs = [row[3] for row in rows if row[0] == flop and row[1] == "Q"]
    if len(outputs) != 1:
        raise CopyError(f"the table gives {flop}/Q {len(outputs)} nets, not 1")
    following = [row for row in scan_rows if row[3] == outputs[0] and row[0] != flop]
    if len(following) != 1:
        raise CopyError(f"{len(following)} scan inputs in the table take {flop}/Q, not 1")

    # Take the used flop off its chain, both of its links back as they were
    if spoil == "off":
        return [(cell, pin, was) for cell, pin, was, _ in scan_rows], []

    # Put the next flop's scan input back on the flop before the used one, so that the chain forks there
    if spoil == "fork":
        cell, pin, was, _ = following[0]
        return [(cell, pin, was)], []

    # Insert an unused spare flop of the same group after the used one
    group = re.match(r"spare_g\d+_", flop).group(0)
    named = {row[0] for row in rows}
    unused = sorted(name for name in flops if name.startswith(group) and name not in named)
    if not unused:
        raise CopyError(f"no unused spare flop {group}* to put on the chain")
    return [(unused[0], "SCD", outputs[0]), (following[0][0], "SCD", NEW_NET), (unused[0], "Q", NEW_NET)], [NEW_NET]


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def spoil_def(source, target, spoil, rows):
    text = Path(source).read_text()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS\n", text, re.M | re.S)
    if not start or not end or not components:
        raise CopyError(f"{source} has no COMPONENTS or NETS section")
    flops = [name.replace("\\", "") for name in
             re.findall(r"^\s*- (spare_g\d+_dff_\d+) sg13g2_sdf", components.group(1), re.M)]
    moves, new_nets = spoiled_moves(rows, spoil, flops)

    # Split the nets at their entries, name first
    body = text[start.end():end.start()]
    entries = re.split(r"(?m)^(?=    - )", body)
    if entries[0].strip():
        raise CopyError(f"{source}: text before the first net")
    entries = entries[1:]
    if len(entries) != int(start.group(1)):
        raise CopyError(f"{source} says {start.group(1)} nets, {len(entries)} read")
    index = {entry.split(None, 2)[1].replace("\\", ""): number for number, entry in enumerate(entries)}
    for net in new_nets:
        index[net] = len(entries)
        entries.append(f"    - {def_name(net)} + USE SIGNAL ;\n")

    for cell, pin, net in moves:
        connection = f"( {def_name(cell)} {pin} )"
        holders = [number for number, entry in enumerate(entries) if connection in entry]
        if len(holders) > 1:
            raise CopyError(f"{cell}/{pin} is on {len(holders)} nets")
        if holders:
            entries[holders[0]] = entries[holders[0]].replace(connection + " ", "", 1).replace(connection, "", 1)
        if net not in index:
            raise CopyError(f"no net {net} in {source}")
        entry = entries[index[net]]
        head = entry.index(" ", 6) + 1
        entries[index[net]] = entry[:head] + connection + " " + entry[head:]
        print(f"chain-copies: {cell}/{pin} moved to {net}")
    Path(target).write_text(text[:start.start()] + f"NETS {len(entries)} ;\n" + "".join(entries) + text[end.start():])


def spoil_netlist(source, target, spoil, rows, top):
    flops = [instance.name for instance in netlist.read([source])[top].instances
             if re.fullmatch(r"spare_g\d+_dff_\d+", instance.name)]
    moves, new_nets = spoiled_moves(rows, spoil, flops)
    netlist.move_pins(source, target, top, moves, new_nets)
    for cell, pin, net in moves:
        print(f"chain-copies: {cell}/{pin} moved to {net}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a fixed layout's DEF or netlist whose chains break "
                                                 "the mapping table: the used spare flop off its chain ('off'), "
                                                 "its chain forked before it ('fork'), or an unused spare flop "
                                                 "put on the chain after it ('unused').")
    parser.add_argument("--table", required=True, help="the fix's mapping table")
    parser.add_argument("--spoil", required=True, choices=["off", "fork", "unused"])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--top", default="dpp_top", help="module of the netlist's level")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
        if arguments.def_file:
            spoil_def(arguments.def_file, arguments.out, arguments.spoil, rows)
        else:
            spoil_netlist(arguments.netlist, arguments.out, arguments.spoil, rows, arguments.top)
    except (CopyError, netlist.NetlistError, OSError, KeyError) as error:
        print(f"chain-copies: FAIL {error}")
        sys.exit(1)
    print(f"chain-copies: '{arguments.spoil}' copy written to {arguments.out}")


if __name__ == "__main__":
    main()
