#!/usr/bin/env python3
"""Netlist copy with one output register's reset tied off."""

import argparse
import re
import sys
from pathlib import Path

import netlist

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")


def output_register(module, port):
    """Find the register that drives a port through buffers."""
    drivers = {}
    for instance in module.instances:
        for pin in ("X", "Y", "Q", "Q_N"):
            net = instance.net(pin)
            if net is not None:
                drivers[net] = instance
    for left, right in module.assigns:
        drivers.setdefault(left, right)
    net = port
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            raise netlist.NetlistError(f"nothing drives {net}")
        if isinstance(driver, str):
            net = driver
        elif BUFFER.match(driver.master):
            net = driver.net("A")
        elif "RESET_B" in driver.pins:
            return driver
        else:
            raise netlist.NetlistError(f"{port} comes from {driver.master} {driver.name}, not from a register "
                                       "with a reset")
    raise netlist.NetlistError(f"no register found behind {port}")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the reset of the register behind a port "
                                                 "held inactive.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        module = netlist.read([arguments.netlist])[arguments.top]
        register = output_register(module, arguments.port)
        netlist.tie_pin(arguments.netlist, arguments.out, register.name, "RESET_B", 1)
    except (KeyError, netlist.NetlistError, OSError) as error:
        print(f"xcheck: FAIL {error}")
        sys.exit(1)
    print(f"xcheck: copy with the reset of {register.name}, which drives {arguments.port}, tied inactive, "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
