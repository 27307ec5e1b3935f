#!/usr/bin/env python3
# ==============================================================================
# strip_ports.py : netlist copy without given output ports or cells
# ==============================================================================

import argparse
import re
import sys


def strip_ports(text, names):
    header = re.search(r"\bmodule\s+\\?\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("strip_ports: no module header found")
    ports = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"strip_ports: no port {', '.join(missing)} in the module header")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port's nets stay as wires, so its drivers are still read
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{name};", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {name}")
    return text


def strip_cells(text, cells):
    for cell in cells:
        instance = re.compile(rf"^\s*{re.escape(cell)}\s+\\?\S+\s*\([^;]*\)\s*;[ \t]*\n", re.M)
        text, count = instance.subn("", text)
        print(f"strip_ports: {count} instances of {cell} left out")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist without some output ports or cells.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", default=[], help="an output port that becomes a wire")
    parser.add_argument("--cell", action="append", default=[], help="a library cell whose instances are left out")
    arguments = parser.parse_args()
    with open(arguments.netlist) as file:
        text = file.read()
    text = strip_cells(strip_ports(text, arguments.port), arguments.cell)
    with open(arguments.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
