#!/usr/bin/env python3
# ==============================================================================
# port_legs.py : what drives the D pins of the port registers in a netlist
# ==============================================================================

"""Counts, for the fill and branch port registers of a Verilog netlist, the
master of the cell that drives each D pin, and the flavours of the cells in
the enable fan-out of fill_valid. A record of the G2 plan (Cunene-FIC
Specification, section 13.5), not a check."""

import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
REGISTERS = ("fill_beat_", "br_request_")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_legs.py NETLIST")
    text = open(sys.argv[1]).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.strip().lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"port_legs: no cells read from {sys.argv[1]}")
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    counts = collections.Counter()
    for name, (master, pins) in cells.items():
        if name.startswith(REGISTERS) and "D" in pins:
            driver = drivers.get(pins["D"])
            kind = "port" if driver is None else cells[driver][0]
            counts[(name.split("[")[0].split("$")[0], kind)] += 1
    if not counts:
        sys.exit("port_legs: no port register found")
    print("Port registers by the master that drives their D pin")
    for (group, master), count in sorted(counts.items()):
        print(f"  {group:28s} {master:24s} {count:4d}")


if __name__ == "__main__":
    main()
