#!/usr/bin/env python3
# ==============================================================================
# floorplan_pin_moved.py : floorplan check against a pin on the wrong edge
# ==============================================================================
"""Move fill_data[0] from the south edge to the west edge of the placed DEF
and require the floorplan check to fail on exactly that pin."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "cunene_fic"
PORT = "fill_data[0]"


def move_pin(text):
    pattern = re.compile(r"(^    - " + re.escape(PORT) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)",
                         re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"floorplan_pin_moved: no placed pin {PORT} in the DEF")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    west_y = (int(die.group(2)) + int(die.group(4))) // 4
    return text[:match.start()] + match.group(1) + f"0 {west_y}" + match.group(4) + match.group(5) \
        + match.group(6) + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", default=BUILD / "2_floorplan.def")
    parser.add_argument("--placed", default=BUILD / "3_place_detail.def")
    parser.add_argument("--out", default=BUILD / "tests" / "floorplan_pin_moved.def")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(move_pin(pathlib.Path(arguments.placed).read_text()))

    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
                             "--floorplan", str(arguments.floorplan), "--placed", str(out)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    expected = f"FAIL: pin {PORT} is on the W edge, not S"
    if result.returncode == 1 and expected in result.stdout:
        print(f"floorplan_pin_moved: the check failed on {PORT} as it must")
        return 0
    print(f"floorplan_pin_moved: the check did not fail on {PORT} (exit {result.returncode})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
