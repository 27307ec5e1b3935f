#!/usr/bin/env python3
# ==============================================================================
# spare_report.py : spare-cell count, spread and group mix
# ==============================================================================
"""Report the spare groups of a placed DEF against the spare rules.

Exit 0 when every rule passes, 1 when one is missed, and 2 when an input is
missing or cannot be read.
"""

import argparse
import collections
import math
import os
import pathlib
import re
import sys
import time

import numpy

# ------------------------------------------------------------------------------
# Spare base
# ------------------------------------------------------------------------------

MIX = {
    "inv1": ("INVx1_ASAP7_75t_L", 2),
    "inv2": ("INVx2_ASAP7_75t_L", 2),
    "buf2": ("BUFx2_ASAP7_75t_L", 1),
    "buf4": ("BUFx4_ASAP7_75t_L", 1),
    "nand2": ("NAND2x1_ASAP7_75t_L", 3),
    "nor2": ("NOR2x1_ASAP7_75t_L", 3),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 2),
    "oai22": ("OAI22x1_ASAP7_75t_L", 2),
    "xor2": ("XOR2x1_ASAP7_75t_L", 1),
    "xnor2": ("XNOR2x1_ASAP7_75t_L", 1),
    "sdf": ("SDFHx1_ASAP7_75t_L", 1),
}
TIES = {"tiehi": "TIEHIx1_ASAP7_75t_L", "tielo": "TIELOx1_ASAP7_75t_L"}
SPARE_TYPE = {master: label for label, (master, _) in MIX.items()}
TIE_TYPE = {master: label for label, master in TIES.items()}

SPARE_NAME = re.compile(r"^spare_(g\d\d)_([a-z][a-z0-9]*)_(\d+)$")
TIE_NAME = re.compile(r"^spare_(g\d\d)_(tiehi|tielo)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
MACRO = re.compile(r"^fakeram")
CONTROL_PREFIXES = ("u_ring_node.", "u_ring_cdc.", "u_cfg.", "u_verdict_tracker.")

CELL_LEF = "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"
MACRO_LEFS = ("platforms/asap7/lef/fakeram_256x128.lef", "platforms/asap7/lef/fakeram_256x64.lef",
              "platforms/asap7/lef/fakeram7_256x256.lef")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | ROTATED


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        found = 0
        with handle:
            macro = None
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    try:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                    found += 1
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
        if not found:
            raise InputError(f"LEF {path} holds no MACRO with a SIZE")
    return sizes


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.spares = []
        self.ties = []
        self.logic_names = []
        self.logic_masters = []
        self.logic_centres = []
        self.macros = []
        self.physical = 0
        self.components = 0


def placement(words, start):
    """Status, x, y and orient of a component statement."""
    for index in range(start, len(words)):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    return None
                orient = words[index + 5]
                x, y = int(words[index + 2]), int(words[index + 3])
            except (IndexError, ValueError):
                return None
            if orient not in ORIENTS:
                return None
            return word, x, y, orient
        if word == "UNPLACED":
            return "UNPLACED", None, None, None
    return "", None, None, None


def read_def(path, sizes):
    design = Design()
    declared = None
    section = "head"
    ended = False
    pending = []
    seen = set()

    def component(words, number):
        if len(words) < 4 or words[0] != "-" or words[-1] != ";":
            raise InputError(f"{path}:{number}: cannot read component '{' '.join(words)[:120]}'")
        name, master = words[1], words[2]
        if name in seen:
            raise InputError(f"{path}:{number}: component {name} is given twice")
        seen.add(name)
        design.components += 1
        if master not in sizes:
            raise InputError(f"{path}:{number}: {name} has master {master}, which no LEF holds")
        place = placement(words, 3)
        if place is None:
            raise InputError(f"{path}:{number}: cannot read the placement of {name}")
        status, x, y, orient = place
        if PHYSICAL.match(master):
            design.physical += 1
            return
        if status not in ("PLACED", "FIXED", "COVER"):
            raise InputError(f"{path}:{number}: {name} ({master}) is not placed")
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        scale = design.units
        box = (x / scale, y / scale, x / scale + width, y / scale + height)
        if MACRO.match(master):
            design.macros.append((name, master, box))
        elif name.startswith("spare_"):
            classify_spare(design, name, master, box, path, number)
        else:
            design.logic_names.append(name)
            design.logic_masters.append(master)
            design.logic_centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if section == "components":
                words = line.split()
                if not words:
                    continue
                if words[0] == "END":
                    if pending or words[1:2] != ["COMPONENTS"]:
                        raise InputError(f"{path}:{number}: COMPONENTS section ends inside a statement")
                    section = "tail"
                    continue
                if pending:
                    pending.extend(words)
                elif words[0] == "-":
                    pending = words
                else:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()[:120]}'")
                if pending[-1] == ";":
                    component(pending, number)
                    pending = []
            elif section == "tail":
                if line.startswith("END DESIGN"):
                    ended = True
                    break
            else:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design.die = numbers[:4]
                elif words[0] == "COMPONENTS":
                    if design.units is None:
                        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line before COMPONENTS")
                    try:
                        declared = int(words[1])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                    section = "components"
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                    break

    if declared is None:
        raise InputError(f"{path} has no COMPONENTS section")
    if section == "components":
        raise InputError(f"{path} ends inside the COMPONENTS section (no END COMPONENTS)")
    if not ended:
        raise InputError(f"{path} has no END DESIGN line, so it is truncated")
    if design.components != declared:
        raise InputError(f"{path} declares {declared} components but holds {design.components}")
    if design.die is None or len(design.die) != 4:
        raise InputError(f"{path} has no DIEAREA line")
    if not design.spares:
        raise InputError(f"{path} holds no spare cells (no component named spare_gNN_<type>_<n>)")
    if not design.logic_names:
        raise InputError(f"{path} holds no logic cells")
    return design


def classify_spare(design, name, master, box, path, number):
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    tie = TIE_NAME.match(name)
    if tie:
        group, label = tie.groups()
        if TIE_TYPE.get(master) != label:
            raise InputError(f"{path}:{number}: tie cell {name} has master {master}, not {TIES[label]}")
        design.ties.append({"name": name, "group": group, "type": label, "box": box, "centre": centre})
        return
    spare = SPARE_NAME.match(name)
    if not spare:
        raise InputError(f"{path}:{number}: {name} does not follow spare_gNN_<type>_<n>")
    group, label, index = spare.groups()
    kind = SPARE_TYPE.get(master)
    if kind is None:
        raise InputError(f"{path}:{number}: spare {name} has master {master}, which is no spare type")
    if kind != label:
        raise InputError(f"{path}:{number}: spare {name} is labelled {label} but its master {master} is {kind}")
    design.spares.append({"name": name, "group": group, "type": kind, "index": int(index), "box": box,
                          "centre": centre})


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------


def nearest(points, targets):
    """Distance from every point to its nearest target, and that target."""
    points = numpy.asarray(points, dtype=float).reshape(-1, 2)
    targets = numpy.asarray(targets, dtype=float).reshape(-1, 2)
    distance = numpy.empty(len(points))
    which = numpy.empty(len(points), dtype=int)
    block = max(1, 4_000_000 // max(1, len(targets)))
    for start in range(0, len(points), block):
        chunk = points[start:start + block]
        squared = ((chunk[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        which[start:start + block] = squared.argmin(axis=1)
        distance[start:start + block] = numpy.sqrt(squared.min(axis=1))
    return distance, which


def worst_by_type(centres, spares):
    worst = {}
    for label in MIX:
        targets = [spare["centre"] for spare in spares if spare["type"] == label]
        if not targets:
            worst[label] = None
            continue
        distance, _ = nearest(centres, targets)
        index = int(distance.argmax())
        worst[label] = (float(distance[index]), index)
    return worst


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------


def table(rows, align):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for number, row in enumerate(rows):
        cells = [str(cell).rjust(width) if side == "r" else str(cell).ljust(width)
                 for cell, width, side in zip(row, widths, align)]
        lines.append("  " + "  ".join(cells).rstrip())
        if number == 0:
            lines.append("  " + "  ".join("-" * width for width in widths))
    return lines


def heading(title):
    return ["", title, "=" * len(title)]


def build_report(design, arguments):
    lines = []
    scale = design.units
    die = [value / scale for value in design.die]
    spares = design.spares
    logic = numpy.asarray(design.logic_centres)
    control_index = [index for index, name in enumerate(design.logic_names) if name.startswith(CONTROL_PREFIXES)]
    if not control_index:
        raise InputError("the DEF holds no control register (u_ring_node., u_ring_cdc., u_cfg., u_verdict_tracker.)")
    control = logic[control_index]
    named_index = [index for index, name in enumerate(design.logic_names) if "." in name]

    lines.append(f"Spare report of {arguments.def_file}")
    lines.append(f"  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {design.components} components, "
                 f"{len(design.macros)} macros, {design.physical} fillers, taps and decaps")

    # Counts
    by_type = collections.Counter(spare["type"] for spare in spares)
    tie_count = collections.Counter(tie["type"] for tie in design.ties)
    rows = [("type", "master", "per group", "count")]
    for label, (master, per_group) in MIX.items():
        rows.append((label, master, per_group, by_type[label]))
    rows.append(("total", "", sum(count for _, count in MIX.values()), len(spares)))
    for label, master in TIES.items():
        rows.append((label, master, 1, tie_count[label]))
    lines += heading("1 Spare Cells")
    lines.append("The spare cells and tie cells of the DEF are counted by type in the table below.")
    lines += table(rows, "llrr")
    share = len(spares) / len(design.logic_names)
    lines.append("")
    lines.append(f"  logic cells        {len(design.logic_names):>7}")
    lines.append(f"  control registers  {len(control_index):>7}")
    lines.append(f"  spare cells        {len(spares):>7}  ({100 * share:.2f} % of the logic cells)")
    lines.append(f"  tie cells          {len(design.ties):>7}  (not counted as spares)")

    # Groups
    members = collections.defaultdict(list)
    for cell in spares + design.ties:
        members[cell["group"]].append(cell)
    rows = [("group", "x um", "y um", "box x0", "y0", "x1", "y1", "spares", "ties", "region", "control")]
    group_faults = []
    for group in sorted(members):
        cells = members[group]
        centre = numpy.mean([cell["centre"] for cell in cells], axis=0)
        box = [min(cell["box"][0] for cell in cells), min(cell["box"][1] for cell in cells),
               max(cell["box"][2] for cell in cells), max(cell["box"][3] for cell in cells)]
        region = "-"
        if named_index:
            _, which = nearest([centre], logic[named_index])
            region = design.logic_names[named_index[which[0]]].split(".")[0]
        control_distance, _ = nearest([centre], control)
        flag = "yes" if control_distance[0] <= arguments.control_distance else "-"
        spare_count = sum(1 for cell in cells if cell["type"] in MIX)
        rows.append((group, f"{centre[0]:.2f}", f"{centre[1]:.2f}", *(f"{value:.2f}" for value in box),
                     spare_count, len(cells) - spare_count, region, flag))

        have = {f"{cell['type']}_{cell['index']}" for cell in cells if cell["type"] in MIX}
        have |= {cell["type"] for cell in cells if cell["type"] in TIES}
        expected = {f"{label}_{index}" for label, (_, count) in MIX.items() for index in range(count)}
        expected |= set(TIES)
        missing = sorted(expected - have)
        extra = sorted(have - expected)
        tie_names = [cell["type"] for cell in cells if cell["type"] in TIES]
        if len(tie_names) != len(set(tie_names)):
            extra.append("second tie")
        if missing or extra:
            text = group
            if missing:
                text += " lacks " + " ".join(missing)
            if extra:
                text += " has extra " + " ".join(extra)
            group_faults.append(text)
    lines += heading("2 Groups")
    lines.append(f"The {len(members)} spare groups are listed in the table below. The region is the unit of the "
                 f"nearest named register, and control is marked when a control register lies within "
                 f"{arguments.control_distance:g} um of the group centre.")
    lines += table(rows, "lrrrrrrrrll")

    # Distances
    results = {}
    for title, centres, indices, limit in (
            ("3 Distance from the Logic Cells", logic, list(range(len(logic))), arguments.max_distance),
            ("4 Distance from the Control Registers", control, control_index, arguments.control_distance)):
        worst = worst_by_type(centres, spares)
        rows = [("type", "worst um", "limit um", "cell", "x um", "y um")]
        overall = (-1.0, None, None)
        for label in MIX:
            if worst[label] is None:
                rows.append((label, "none", f"{limit:g}", "no spare of this type", "", ""))
                overall = (math.inf, label, None)
                continue
            distance, position = worst[label]
            cell = indices[position]
            x, y = design.logic_centres[cell]
            rows.append((label, f"{distance:.2f}", f"{limit:g}", design.logic_names[cell], f"{x:.2f}", f"{y:.2f}"))
            if distance > overall[0]:
                overall = (distance, label, design.logic_names[cell])
        results[title] = (overall, limit)
        lines += heading(title)
        lines.append("The table below gives, for each type, the largest distance from a cell centre to the centre "
                     "of the nearest spare of that type, and the cell where it occurs.")
        lines += table(rows, "lrrlrr")

    # Rules
    required = max(arguments.min_count, math.ceil(arguments.min_share * len(design.logic_names)))
    rules = []
    rules.append(("count", len(spares) >= required,
                  f"{len(spares)} spares, at least {required} required (max of {arguments.min_count} and "
                  f"{100 * arguments.min_share:g} % of {len(design.logic_names)} logic cells)"))
    for rule, title in (("distance", "3 Distance from the Logic Cells"),
                        ("control", "4 Distance from the Control Registers")):
        (distance, label, cell), limit = results[title]
        if cell is None:
            rules.append((rule, False, f"no spare of type {label}"))
        else:
            rules.append((rule, distance <= limit,
                          f"worst {distance:.2f} um ({label} from {cell}), limit {limit:g} um"))
    if group_faults:
        rules.append(("groups", False, f"{len(group_faults)} of {len(members)} groups off the mix: "
                      + "; ".join(group_faults[:8]) + (" ..." if len(group_faults) > 8 else "")))
    else:
        rules.append(("groups", True, f"all {len(members)} groups hold the full mix and both tie cells"))

    lines += heading("5 Rules")
    lines.append("Each rule is judged in the table below.")
    rule_lines = table([("rule", "result", "figures")] + [(name, "PASS" if passed else "FAIL", text)
                                                          for name, passed, text in rules], "lll")
    lines += rule_lines
    failed = [name for name, passed, _ in rules if not passed]
    verdict = "spare report: PASS" if not failed else f"spare report: FAIL ({', '.join(failed)})"
    lines.append("")
    lines.append(verdict)
    return lines, rule_lines, verdict, not failed


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise InputError("FLOW_HOME is not set and no --lef was given")
    return [pathlib.Path(flow_home) / CELL_LEF] + [pathlib.Path(flow_home) / lef for lef in MACRO_LEFS]


def write_report(path, lines):
    if path:
        pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", help="LEF with cell or macro sizes (default: the platform's)")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--min-count", type=int, default=400)
    parser.add_argument("--min-share", type=float, default=0.01)
    parser.add_argument("--max-distance", type=float, default=30.0)
    parser.add_argument("--control-distance", type=float, default=21.0)
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        sizes = read_lef_sizes(arguments.lef or default_lefs())
        design = read_def(arguments.def_file, sizes)
        lines, rule_lines, verdict, passed = build_report(design, arguments)
    except InputError as error:
        # A report left from an earlier run must not stand for this one
        write_report(arguments.report, [f"Spare report of {arguments.def_file}", "",
                                        f"spare report: ERROR ({error})"])
        print(f"spare_report: error: {error}", file=sys.stderr)
        print(f"spare report: ERROR ({error})")
        return 2

    write_report(arguments.report, lines)
    print("\n".join(rule_lines))
    print(f"{len(design.spares)} spares in {len({spare['group'] for spare in design.spares})} groups, "
          f"{len(design.logic_names)} logic cells, {time.monotonic() - started:.1f} s")
    if arguments.report:
        print(f"report: {arguments.report}")
    print(verdict)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
