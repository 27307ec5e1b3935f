#!/usr/bin/env python3
# ==============================================================================
# order_lef_pins.py : puts a LEF abstract's pins in pin-table order
# ==============================================================================

import argparse
import re
import sys


def read_table(path):
    ports = []
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#") or line.startswith("port,"):
                continue
            fields = line.strip().split(",")
            if len(fields) != 4:
                sys.exit(f"order_lef_pins: cannot read '{line.strip()}' in {path}")
            ports.append(fields[0])
    if not ports:
        sys.exit(f"order_lef_pins: {path} holds no pins")
    return ports


def split_macro(text):
    first = re.search(r"^\s*PIN\s+\S+\s*$", text, re.M)
    if not first:
        sys.exit("order_lef_pins: the LEF has no PIN")
    pins = []
    position = first.start()
    pattern = re.compile(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$\n?", re.M | re.S)
    while True:
        match = pattern.match(text, position)
        if not match:
            break
        pins.append((match.group(1), match.group(0)))
        position = match.end()
    if re.search(r"^\s*PIN\s", text[position:], re.M):
        sys.exit("order_lef_pins: the PIN sections of the LEF are not in one block")
    return text[:first.start()], pins, text[position:]


def main():
    parser = argparse.ArgumentParser(description="Reorder the PIN sections of a LEF abstract by the pin table.")
    parser.add_argument("lef")
    parser.add_argument("pin_table")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.lef) as stream:
        head, pins, tail = split_macro(stream.read())
    order = read_table(arguments.pin_table)
    by_name = dict(pins)

    supply = [name for name, text in pins if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", text, re.M)]
    signal = [name for name, _ in pins if name not in supply]
    missing = [name for name in order if name not in by_name]
    extra = [name for name in signal if name not in order]
    if missing or extra:
        if missing:
            print(f"order_lef_pins: pins of the table missing from the LEF: {', '.join(missing[:10])}")
        if extra:
            print(f"order_lef_pins: LEF pins with no row in the table: {', '.join(extra[:10])}")
        sys.exit(1)

    with open(arguments.out, "w") as stream:
        stream.write(head)
        for name in order + supply:
            stream.write(by_name[name])
        stream.write(tail)
    print(f"order_lef_pins: {len(order)} signal and {len(supply)} supply pins written to {arguments.out}")


if __name__ == "__main__":
    main()
