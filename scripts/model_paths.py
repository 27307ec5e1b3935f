#!/usr/bin/env python3
# ==============================================================================
# model_paths.py : model session's paths against OpenROAD's, by stage
# ==============================================================================

import argparse
import re
import sys

STAGE = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def fail(message):
    sys.exit(f"model paths: {message}")


def read_report(report):
    """Each port's worst path: its stages, setup time and slack."""
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    paths = {}
    cells = {}
    port = None
    cell = None
    arc = None
    for line in lines:
        if line.startswith("CELL "):
            port = None
            cell = cells.setdefault(line.split()[1], {"slews": {}, "held": set(), "arcs": {}})
            continue
        if cell is not None:
            fields = line.split()
            slews = re.match(r"^(\S+)\s+\^\s+[\d.]+:([\d.]+)\s+v\s+[\d.]+:([\d.]+)\s*$", line)
            arc_name = re.match(r"^(\w+) ([\^v]) -> (\w+) ([\^v])\s*$", line)
            if slews:
                cell["slews"][slews.group(1).split("/")[-1]] = (float(slews.group(2)), float(slews.group(3)))
            elif fields[:1] == ["held"] and len(fields) >= 5 and fields[4] == "constant":
                cell["held"].add(fields[2])
            elif arc_name:
                arc = f"{arc_name.group(1)} {arc_name.group(2)} -> {arc_name.group(3)} {arc_name.group(4)}"
            elif line.startswith("Slew = ") and arc:
                cell["arcs"][arc] = max(cell["arcs"].get(arc, 0.0), float(fields[2]))
            continue
        if line.startswith("PORT "):
            port = line.split()[1]
            paths[port] = {"stages": [], "arrived": False, "setup": None, "slack": None}
            continue
        if port is None:
            continue
        path = paths[port]
        if "No paths found" in line:
            fail(f"{report}: no path from {port}")
        if "data arrival time" in line:
            path["arrived"] = True
            continue
        if "library setup time" in line:
            path["setup"] = -float(line.split()[0])
            continue
        if "slack (" in line:
            path["slack"] = float(line.split()[0])
            continue
        match = STAGE.match(line)
        if match and not path["arrived"]:
            numbers = [float(value) for value in match.group(1).split()]
            if len(numbers) < 3:
                fail(f"{report}: cannot read '{line.strip()}'")
            path["stages"].append({"pin": match.group(3), "cell": match.group(4), "edge": match.group(2),
                                   "slew": numbers[-3], "delay": numbers[-2], "time": numbers[-1]})
    if not paths:
        fail(f"{report}: no port in the report")
    for name, path in paths.items():
        if not path["stages"] or path["setup"] is None or path["slack"] is None:
            fail(f"{report}: the path from {name} is incomplete")
    for name, cell in cells.items():
        if not cell["slews"] or not cell["arcs"]:
            fail(f"{report}: the slews or arcs of {name} are missing")
    return paths, cells


def cell_lines(name, ours, theirs):
    """A cell's slews and arcs in both sessions, and the inputs that a constant holds."""
    lines = [f"    cell {name}: inputs held by a constant in the model session "
             f"{' '.join(sorted(ours['held'])) or 'none'}, in OpenROAD {' '.join(sorted(theirs['held'])) or 'none'}"]
    for pin in sorted(set(ours["slews"]) | set(theirs["slews"])):
        mine, other = ours["slews"].get(pin), theirs["slews"].get(pin)
        if mine is None or other is None:
            fail(f"{name}/{pin} has slews in one session only")
        lines.append(f"      slew at {pin:4s} rise {mine[0]:8.3f} {other[0]:8.3f}   fall {mine[1]:8.3f} {other[1]:8.3f}")
    for arc in sorted(set(ours["arcs"]) | set(theirs["arcs"])):
        lines.append(f"      arc {arc:14s} slew {ours['arcs'].get(arc, float('nan')):8.3f} "
                     f"{theirs['arcs'].get(arc, float('nan')):8.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Set the model session's worst paths beside OpenROAD's.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "MODEL", "FLAT"),
                        help="a corner and its two reports, the model session's first")
    parser.add_argument("--table", required=True)
    parser.add_argument("--slew-step", type=float, default=1.0, help="slew difference in ps that marks a stage")
    arguments = parser.parse_args()

    lines = []
    for corner, model_report, flat_report in arguments.corner:
        (model, model_cells), (flat, flat_cells) = read_report(model_report), read_report(flat_report)
        if set(model) != set(flat) or set(model_cells) != set(flat_cells):
            fail(f"{corner}: the reports name different ports or cells")
        for port in sorted(model):
            ours, theirs = model[port]["stages"], flat[port]["stages"]
            arrival = theirs[-1]["time"] - ours[-1]["time"]
            setup = flat[port]["setup"] - model[port]["setup"]
            lines.append(f"{corner}  {port}: arrival {ours[-1]['time']:.3f} in the model session, "
                         f"{theirs[-1]['time']:.3f} in OpenROAD ({arrival:+.3f} ps), "
                         f"setup {setup:+.3f} ps, endpoint {theirs[-1]['pin']}")
            if [stage["pin"] for stage in ours] != [stage["pin"] for stage in theirs]:
                lines.append("    the two worst paths run through different pins")
                continue
            lines.append(f"    {'pin':44s} {'cell':22s} {'slew':>17s} {'delay':>17s}")
            for mine, other in zip(ours, theirs):
                slew = other["slew"] - mine["slew"]
                delay = other["delay"] - mine["delay"]
                if abs(slew) < arguments.slew_step and abs(delay) < 0.1:
                    continue
                lines.append(f"    {mine['pin']:44s} {mine['cell']:22s} {mine['slew']:8.3f} {other['slew']:8.3f} "
                             f"{mine['delay']:8.3f} {other['delay']:8.3f}")
            same = sum(1 for mine, other in zip(ours, theirs)
                       if abs(other["slew"] - mine["slew"]) < arguments.slew_step
                       and abs(other["delay"] - mine["delay"]) < 0.1)
            lines.append(f"    {same} of {len(ours)} stages within {arguments.slew_step} ps of slew and 0.1 ps of delay")
        for name in sorted(model_cells):
            lines.append(f"{corner}  closer look")
            lines += cell_lines(name, model_cells[name], flat_cells[name])

    header = ["Worst paths of the model session (first figure) and of OpenROAD (second), generated by",
              "scripts/model_paths.py from the reports of make model-paths; slew and delay in ps", ""]
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(header + lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
