#!/usr/bin/env python3
# ==============================================================================
# path_classes.py : worst sign-off slack of the grade's path classes
# ==============================================================================

"""Worst slack of each path class of the 1.333 GHz plan, read from the
endpoint table of a sign-off run (timing/MODE/CORNER/sta.tsv): setup at SS
and hold at FF. Each endpoint's row gives its worst path and that path's
start point, so a class is the endpoints that its pattern names, with the
start points that it allows. Where no endpoint of a class has its worst
path from an allowed start point, the figure is given as "-" (the class's
paths are not the worst at any of its endpoints)."""

import argparse
import fnmatch
import os
import sys

# Name, endpoint patterns, start point patterns (empty: any start point)
CLASSES = [
    ("bitmap read to the branch verdict",
     ["u_branch.alarm_branch*", "u_branch.verdict_*"], ["u_branch.g_bank*"]),
    ("fill_valid to the beat enables",
     ["fill_beat_*"], ["fill_valid"]),
    ("GF(2^64) partial product slices",
     ["*slice_sum*"], []),
    ("key power issue to the lane operands",
     ["*op_a*"], ["u_key_powers.*"]),
    # The fill port registers of G2: the data leg and the enable leg
    ("fill_data to the beat data",
     ["fill_beat_data*"], ["fill_data*"]),
    ("fill_valid to the beat data",
     ["fill_beat_data*"], ["fill_valid"]),
]


def read_slacks(path, side):
    if not os.path.isfile(path):
        sys.exit(f"path_classes: {path} is missing")
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"path_classes: cannot read '{line.strip()}' in {path}")
            if fields[1] == side:
                rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f"path_classes: {path} holds no {side} slack")
    return rows


def matches(name, patterns):
    return not patterns or any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", nargs="+", help="folders of sign-off runs, each labelled LABEL=FOLDER")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    runs = []
    for entry in arguments.signoff:
        label, _, folder = entry.rpartition("=")
        runs.append((label or folder, folder))

    table = []
    for name, ends, starts in CLASSES:
        row = [name]
        for label, folder in runs:
            for corner, side in (("SS", "max"), ("FF", "min")):
                rows = read_slacks(os.path.join(folder, "timing", arguments.mode, corner, "sta.tsv"), side)
                found = [(slack, end, start) for slack, end, start in rows
                         if matches(end.rsplit("/", 1)[0], ends) and matches(start.rsplit("/", 1)[0], starts)]
                row.append(min(found) if found else None)
        table.append(row)

    header = ["Class"] + [f"{label} {what}" for label, _ in runs for what in ("setup SS", "hold FF")]
    print("\t".join(header))
    for row in table:
        print("\t".join([row[0]] + ["-" if item is None else f"{item[0]:+.1f}" for item in row[1:]]))
    print()
    print("Worst endpoint of each class and figure")
    for row in table:
        for (label, _), pair in zip(runs, zip(row[1::2], row[2::2])):
            for what, item in zip(("setup SS", "hold FF"), pair):
                if item is None:
                    print(f"  {row[0]}, {label} {what}: not the worst path at any endpoint of the class")
                else:
                    slack, end, start = item
                    print(f"  {row[0]}, {label} {what}: {slack:+.1f} ps, {start} to {end}")


if __name__ == "__main__":
    main()
