#!/usr/bin/env python3
# ==============================================================================
# floorplan_bad.py : floorplan check against a moved pin and outline
# ==============================================================================
"""Write copies of the DEFs with one fault each and require the floorplan
check to fail on exactly that fault."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "cunene_fic"
PORT = "fill_data[0]"
DIE_PATTERN = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)


def die_area(text):
    die = DIE_PATTERN.search(text)
    if not die:
        sys.exit("floorplan_bad: the DEF has no DIEAREA")
    return [int(value) for value in die.groups()]


# Fill_data[0] from the south edge to the west edge
def move_pin(text):
    pattern = re.compile(r"(^    - " + re.escape(PORT) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)",
                         re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"floorplan_bad: no placed pin {PORT} in the DEF")
    west_y = (die_area(text)[1] + die_area(text)[3]) // 4
    return text[:match.start()] + match.group(1) + f"0 {west_y}" + match.group(4) + match.group(5) \
        + match.group(6) + text[match.end():]


# Die two sites wider and two rows taller, as a larger netlist would have
# given at the planned utilization
def grow_outline(text):
    x0, y0, x1, y1 = die_area(text)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    grown = f"DIEAREA ( {x0} {y0} ) ( {x1 + round(0.108 * units)} {y1 + round(0.54 * units)} ) ;"
    return DIE_PATTERN.sub(grown, text, count=1)


# M5 straps at release 1.1's pitch of 5.40 um from 0.300 um, in place of the
# compact grid's pairs at the channel centres: on the compact core the pairs
# at 17.58 and 22.98 um then miss the first channel's rows (18.85 to 22.57
# um), so those rows are crossed by no strap of either net.
STRAP = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M5 120 \+ SHAPE STRIPE \( )(-?\d+)( -?\d+ \) \( )(-?\d+)( -?\d+ \))", re.M)


def release_pitch(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    core_x0 = round(1.08 * units)
    core_x1 = die_area(text)[2] - core_x0
    nets = {}
    net = None
    lines = []
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*- (VDD|VSS) ", line)
        if start:
            net = start.group(1)
        lines.append((net, line))
    columns = {}
    for net, line in lines:
        match = STRAP.match(line)
        if match:
            columns.setdefault(net, set()).add(int(match.group(2)))
    moved = {}
    for net, xs in columns.items():
        first = round((0.300 + (0.0 if xs and min(xs) == min(min(v) for v in columns.values()) else 0.192)) * units)
        for index, x in enumerate(sorted(xs)):
            moved[(net, x)] = core_x0 + first + index * round(5.40 * units)
    out = []
    count = 0
    for net, line in lines:
        match = STRAP.match(line)
        if match:
            new_x = moved[(net, int(match.group(2)))]
            if new_x > core_x1:
                continue
            line = STRAP.sub(lambda m: f"{m.group(1)}{new_x}{m.group(3)}{new_x}{m.group(5)}", line, count=1)
            count += 1
        out.append(line)
    if not count:
        sys.exit("floorplan_bad: the DEF has no M5 straps")
    return "".join(out)


# The VDD strap nearest the west end of u_tag_table.g_bank[1]'s supply bars
# moved onto that end, where the wide-word derivative's band was first
# placed with the widest channels: the strap then joins no bar there.
MACRO = re.compile(r"^\s*- u_tag_table\.g_bank\\\[1\\\]\.u_sram\.u_macro \S+ \+ FIXED \( (-?\d+) (-?\d+) \) N ;", re.M)


def strap_on_bar_end(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    macro = MACRO.search(text)
    if not macro:
        sys.exit("floorplan_bad: no u_tag_table.g_bank[1] macro placed N in the DEF")
    bar_start = int(macro.group(1)) + round(0.048 * units)
    lines = text.splitlines(keepends=True)
    net = None
    best = None
    for index, line in enumerate(lines):
        start = re.match(r"\s*- (VDD|VSS) ", line)
        if start:
            net = start.group(1)
        match = STRAP.match(line)
        if match and net == "VDD":
            distance = abs(int(match.group(2)) - bar_start)
            if best is None or distance < best[0]:
                best = (distance, index)
    if best is None:
        sys.exit("floorplan_bad: the DEF has no VDD straps on M5")
    lines[best[1]] = STRAP.sub(lambda m: f"{m.group(1)}{bar_start}{m.group(3)}{bar_start}{m.group(5)}", lines[best[1]],
                               count=1)
    return "".join(lines)


CASES = {
    "pin_moved": (move_pin, False, f"FAIL: pin {PORT} is on the W edge, not S"),
    "outline_grown": (grow_outline, True, "is not the held outline"),
    "straps_release_pitch": (release_pitch, True, "FAIL: row at (18.846, "),
    "strap_on_bar_end": (strap_on_bar_end, True,
                         "FAIL: 1 VDD straps on M5 cross the end of u_tag_table.g_bank\\[1\\].u_sram.u_macro's supply bars"),
}

# The strap case is one of the compact outline, where channel rows are 3.76
# um long; the release outline's 8.27 um rows are crossed at either pitch.
OUTLINE_CASES = {"release": ["pin_moved", "outline_grown"],
                 "compact": ["pin_moved", "outline_grown", "straps_release_pitch"],
                 "wide": ["pin_moved", "outline_grown", "strap_on_bar_end"]}


def run_case(name, floorplan, placed, out_dir, outline):
    change, both, expected = CASES[name]
    out_dir.mkdir(parents=True, exist_ok=True)
    placed_copy = out_dir / f"floorplan_{name}.placed.def"
    placed_copy.write_text(change(placed.read_text()))
    floorplan_copy = floorplan
    if both:
        floorplan_copy = out_dir / f"floorplan_{name}.floorplan.def"
        floorplan_copy.write_text(change(floorplan.read_text()))

    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--outline", outline,
                             "--floorplan", str(floorplan_copy), "--placed", str(placed_copy)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode == 1 and expected in result.stdout:
        print(f"floorplan_bad: {name}: the check failed as it must")
        return True
    print(f"floorplan_bad: {name}: the check did not fail on '{expected}' (exit {result.returncode})")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", default=BUILD / "2_floorplan.def")
    parser.add_argument("--placed", default=BUILD / "3_place_detail.def")
    parser.add_argument("--out", default=BUILD / "tests")
    parser.add_argument("--case", choices=sorted(CASES), action="append")
    parser.add_argument("--outline", choices=sorted(OUTLINE_CASES), default="release")
    arguments = parser.parse_args()

    results = [run_case(name, pathlib.Path(arguments.floorplan), pathlib.Path(arguments.placed),
                        pathlib.Path(arguments.out), arguments.outline)
               for name in arguments.case or OUTLINE_CASES[arguments.outline]]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
