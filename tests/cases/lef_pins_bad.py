#!/usr/bin/env python3
# ==============================================================================
# lef_pins_bad.py : pin comparison against a moved pin and a swapped order
# ==============================================================================
"""Write copies of an abstract with one fault each and require the pin
comparison to fail on it, with the unchanged copy passing."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PIN = "fill_data[0]"


# The pin one 0.48 um step east, as a pin table one slot off would give
def move_pin(text):
    block = re.compile(r"(  PIN " + re.escape(PIN) + r"\n.*?RECT\s+)([\d.]+)(\s+[\d.]+\s+)([\d.]+)", re.S)
    match = block.search(text)
    if not match:
        sys.exit(f"lef_pins_bad: no RECT for pin {PIN}")
    x0, x1 = float(match.group(2)), float(match.group(4))
    return text[:match.start()] + f"{match.group(1)}{x0 + 0.48:g}{match.group(3)}{x1 + 0.48:g}" + text[match.end():]


# The first two pin blocks swapped, with their shapes
def swap_order(text):
    blocks = list(re.finditer(r"  PIN (\S+)\n.*?  END \1\n", text, re.S))
    if len(blocks) < 2:
        sys.exit("lef_pins_bad: fewer than two pin blocks")
    first, second = blocks[0], blocks[1]
    return text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0) \
        + text[second.end():]


CASES = {"unchanged": (lambda text: text, 0, "LEF pin comparison passed"),
         "pin_moved": (move_pin, 1, f"FAIL: pin block {PIN} differs"),
         "order_swapped": (swap_order, 1, "FAIL: pin order differs from position 0")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", default=ROOT / "views" / "cunene_fic.lef")
    parser.add_argument("--out", default=ROOT / "build" / "lef_pins_bad")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(arguments.reference).read_text()
    passed = True
    for name, (change, status, expected) in CASES.items():
        copy = out / f"{name}.lef"
        copy.write_text(change(text))
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_lef_pins.py"),
                                 "--reference", str(arguments.reference), "--lef", str(copy)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode == status and expected in result.stdout:
            print(f"lef_pins_bad: {name}: exit {status} as it must")
        else:
            print(f"lef_pins_bad: {name}: exit {result.returncode}, expected {status} with '{expected}'")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
