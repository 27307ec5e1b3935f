#!/usr/bin/env python3
# ==============================================================================
# compare_lef_pins.py : pin blocks of two block abstracts
# ==============================================================================
"""Compare the size and the PIN blocks of a block's LEF with a reference LEF.

Exit 0 when the size, the pins, their order and every pin block's text
(direction, use, layers and shapes) are the same, 1 when they differ, and 2
when a file cannot be read or holds no pins."""

import argparse
import re
import sys


class InputError(Exception):
    pass


def read_abstract(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    size = None
    pins = []
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and current is None:
            size = " ".join(words)
        elif words[0] == "PIN" and len(words) == 2 and current is None:
            current = (words[1], [])
        elif current is not None and words[:2] == ["END", current[0]]:
            pins.append(current)
            current = None
        elif current is not None:
            current[1].append(" ".join(words))
    if current is not None:
        raise InputError(f"{path}: pin {current[0]} has no END")
    if size is None or not pins:
        raise InputError(f"{path}: no SIZE or no PIN blocks")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="the abstract whose pins are held")
    parser.add_argument("--lef", required=True, help="the abstract that must match it")
    arguments = parser.parse_args()

    try:
        reference_size, reference_pins = read_abstract(arguments.reference)
        size, pins = read_abstract(arguments.lef)
    except InputError as error:
        print(f"ERROR: pin comparison cannot run: {error}")
        return 2

    faults = []
    if size != reference_size:
        faults.append(f"size '{size}' differs from the reference's '{reference_size}'")
    names = [name for name, _ in pins]
    reference_names = [name for name, _ in reference_pins]
    missing = sorted(set(reference_names) - set(names))
    extra = sorted(set(names) - set(reference_names))
    if missing:
        faults.append(f"{len(missing)} pins of the reference are missing, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins are not in the reference, first {extra[0]}")
    if not missing and not extra and names != reference_names:
        first = next(index for index, (a, b) in enumerate(zip(names, reference_names)) if a != b)
        faults.append(f"pin order differs from position {first} ({names[first]} against {reference_names[first]})")
    reference_blocks = dict(reference_pins)
    changed = [name for name, block in pins if name in reference_blocks and block != reference_blocks[name]]
    for name in changed[:10]:
        ours = dict(pins)[name]
        line = next((a for a, b in zip(ours, reference_blocks[name]) if a != b), "(a line more or less)")
        faults.append(f"pin block {name} differs from the reference's, at '{line}'")
    if len(changed) > 10:
        faults.append(f"{len(changed) - 10} more pin blocks differ")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"LEF pin comparison FAILED: {len(faults)} fault(s)")
        return 1
    print(f"LEF pin comparison passed: size and {len(pins)} pin blocks equal the reference's, in its order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
