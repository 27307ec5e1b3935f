#!/usr/bin/env python3
# ==============================================================================
# mask_diff_bad.py : mask comparison against edited copies of the revision
# ==============================================================================

import argparse
import os
import pathlib
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[2]
SITE = 0.054
TIME_LIMIT = 1800


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout, layout.top_cell()


def window(layout, top, index, box):
    return db.Region(top.begin_shapes_rec_touching(index, box)).merged()


# ------------------------------------------------------------------------------
# Edited copies
# ------------------------------------------------------------------------------

def add_m1_box(source, target):
    layout, top = read(source)
    index = layout.layer(19, 0)
    width, height = round(0.018 / layout.dbu), round(0.234 / layout.dbu)
    die = top.bbox()

    # The box goes where no M1 lies within 0.1 um, so that it reaches the merged mask
    margin = round(0.1 / layout.dbu)
    step = round(1.0 / layout.dbu)
    for y in range(die.bottom + step, die.top - step, step):
        for x in range(die.left + step, die.right - step, step):
            box = db.Box(x, y, x + width, y + height)
            if window(layout, top, index, box.enlarged(margin, margin)).is_empty():
                top.shapes(index).insert(box)
                layout.write(str(target))
                return f"M1 box {box.to_dtype(layout.dbu)} um"
    sys.exit("mask_diff_bad: no place free of M1 for the added box")


def move_m5_wire(source, target):
    layout, top = read(source)
    index = layout.find_layer(50, 0)
    if index is None:
        sys.exit("mask_diff_bad: no M5 in the revision")
    shift = round(SITE / layout.dbu)
    margin = round(1.0 / layout.dbu)

    # A vertical wire of the top cell's routing, kept only if the move shows in the merged M5
    for shape in list(top.shapes(index).each()):
        box = shape.bbox()
        if box.height() < 10 * box.width() or box.width() * layout.dbu > 0.1:
            continue
        area = box.enlarged(shift + margin, margin)
        before = window(layout, top, index, area)
        shape.transform(db.Trans(shift, 0))
        if not (before ^ window(layout, top, index, area)).is_empty():
            layout.write(str(target))
            return f"M5 wire {box.to_dtype(layout.dbu)} um moved {SITE} um in x"
        shape.transform(db.Trans(-shift, 0))
    sys.exit("mask_diff_bad: no vertical M5 wire of the top cell whose move shows")


def add_unmapped_box(source, target):
    layout, top = read(source)
    box = db.Box(0, 0, round(1.0 / layout.dbu), round(1.0 / layout.dbu))
    top.shapes(layout.layer(200, 0)).insert(box)
    layout.write(str(target))
    return "200/0 box at the origin"


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run(args, revision, report):
    command = [sys.executable, str(ROOT / "scripts" / "mask_diff.py"), "--base", args.base, "--revision",
               str(revision), "--layer-map", args.layer_map, "--threads", str(args.threads), "--report", str(report)]
    for value in args.extra_layer:
        command += ["--extra-layer", value]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return None, [f"mask diff: no verdict within {TIME_LIMIT} s"]
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("mask diff:")]
    return result.returncode, lines


def main():
    flow_home = os.environ.get("FLOW_HOME")
    layer_map = os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyp") if flow_home else None
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default=str(ROOT / "build" / "spare" / "6_final.gds"))
    parser.add_argument("--revision", default=str(ROOT / "build" / "ident" / "6_final.gds"))
    parser.add_argument("--layer-map", default=layer_map, required=layer_map is None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--extra-layer", action="append", default=[], metavar="L/D=NAME")
    args = parser.parse_args()
    for path in (args.base, args.revision, args.layer_map):
        if not os.path.isfile(path):
            sys.exit(f"mask_diff_bad: {path} not found")

    failures = []
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        edits = (("M1 box added", add_m1_box, "base layer M1 differs"),
                 ("M5 wire moved", move_m5_wire, "held layer M5 differs"),
                 ("layer outside the map", add_unmapped_box, "200/0 of the revision is not in the layer map"))
        cases = [("as built", pathlib.Path(args.revision), None)]
        for name, edit, message in edits:
            target = work / f"{edit.__name__}.gds"
            print(f"{name}: {edit(args.revision, target)}")
            cases.append((name, target, message))

        # A bad copy must fail for its own edit alone, so a line that the
        # revision as built also prints is not held against it.
        baseline = []
        for name, revision, message in cases:
            code, lines = run(args, revision, work / "report.txt")
            if message is None:
                baseline = lines
                expected = code == 0
            else:
                added = [line for line in lines if line not in baseline]
                expected = code == 1 and added and all(message in line for line in added)
            print(f"{name}: exit {code}, {'expected' if expected else 'NOT EXPECTED'}")
            for line in lines:
                print(f"  {line}")
            if not expected:
                failures.append(name)

    if failures:
        sys.exit(f"mask_diff_bad: {', '.join(failures)} not as required")
    print("mask diff cases passed: the comparison fails on an added M1 box, a moved M5 wire "
          "and a layer outside the map, and passes as built")


if __name__ == "__main__":
    main()
