#!/usr/bin/env python3
# ==============================================================================
# channel_report.py : pin channels of the macro band after global and detailed routing
# ==============================================================================
"""Report each pin channel of a routed layout: its cells and their density,
the macro pins that face it, the global route's overflowed edges and the
router's markers in it.

A floorplan is judged by this report before the ECO, fill and sign-off. It
only reports; the route stage itself fails on any marker. Exit 0 once the
report is written, and 2 when an input is missing or cannot be read.
"""

import argparse
import collections
import os
import pathlib
import re
import sys

HALO_X_UM = 1.0
HALO_Y_UM = 2.0
MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x256")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS line")
    scale = float(units.group(1))
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise InputError(f"{path} has no COMPONENTS or NETS section")
    cells = []
    for record in components.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        cells.append((name, master, (x, y, x + width, y + height)))
    macro_names = {name for name, master, box in cells if master.startswith("fakeram")}
    macro_pins = collections.Counter()
    for record in nets.group(1).split(";"):
        head = record.split("+")[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance in macro_names:
                macro_pins[instance] += 1
    return cells, macro_pins


def read_boxes(path, pattern):
    """Boxes and their labels from a congestion or DRC report."""
    boxes = []
    label = ""
    for line in read_text(path).splitlines():
        found = re.search(pattern, line)
        if found:
            label = found.group(1).strip()
        box = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)(?: on Layer (\S+))?", line)
        if box:
            x1, y1, x2, y2 = (float(value) for value in box.groups()[:4])
            boxes.append((label, box.group(5) or "-", ((x1 + x2) / 2, (y1 + y2) / 2)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--congestion", required=True, help="congestion report of the route stage's global route")
    parser.add_argument("--drc", required=True, help="DRC report of the route stage's detailed route")
    parser.add_argument("--report", required=True)
    parser.add_argument("--macros", type=int, default=16, help="macros that the DEF must place")
    parser.add_argument("--max-channel", type=float, default=12.0,
                        help="widest gap in um between two facing macros that is taken as a channel")
    arguments = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise InputError("FLOW_HOME is not set")
        lef = pathlib.Path(flow_home) / "platforms" / "asap7" / "lef"
        sizes = read_sizes([lef / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")]
                           + [lef / f"{master}.lef" for master in MACRO_MASTERS])
        cells, macro_pins = read_def(args_path(arguments.def_file), sizes)
        overflow = read_boxes(arguments.congestion, r"violation type:\s*(.+)$")
        markers = read_boxes(arguments.drc, r"violation type:\s*(.+)$")
    except InputError as error:
        print(f"ERROR: channel report cannot run: {error}")
        return 2

    # Channels from the macro rows: a macro's east edge facing another's west
    # edge within the widest channel, over the height that both share
    macros = sorted((box, name, master) for name, master, box in cells if master.startswith("fakeram"))
    if len(macros) != arguments.macros:
        print(f"ERROR: channel report cannot run: {len(macros)} macros, {arguments.macros} expected")
        return 2
    channels = []
    for west_box, west, _ in macros:
        facing = [(east_box, east) for east_box, east, _ in macros
                  if 1.0 < east_box[0] - west_box[2] < arguments.max_channel
                  and east_box[1] < west_box[3] and west_box[1] < east_box[3]]
        if not facing:
            continue
        east_box, east = min(facing)
        channels.append({"x0": west_box[2], "x1": east_box[0], "y0": max(west_box[1], east_box[1]),
                         "y1": min(west_box[3], east_box[3]), "macros": (west, east)})
    if not channels:
        print("ERROR: channel report cannot run: no two macros face each other")
        return 2

    def where(x, y):
        for index, channel in enumerate(channels):
            if channel["x0"] - 0.5 <= x <= channel["x1"] + 0.5 and channel["y0"] - HALO_Y_UM - 0.5 <= y <= channel["y1"]:
                return index
        return None

    rows = []
    for index, channel in enumerate(channels):
        inside = [(name, master, box) for name, master, box in cells
                  if not master.startswith("fakeram") and channel["x0"] <= (box[0] + box[2]) / 2 <= channel["x1"]
                  and channel["y0"] - HALO_Y_UM <= (box[1] + box[3]) / 2 <= channel["y1"]]
        logic = [cell for cell in inside if not re.match(r"(FILLER|TAPCELL|DECAP)", cell[1])]
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box in logic)
        rows_area = max(channel["x1"] - channel["x0"] - 2 * HALO_X_UM, 0.0) * (channel["y1"] - channel["y0"] + HALO_Y_UM)
        holds = sum(1 for name, _, _ in logic if name.startswith("hold"))
        spares = sum(1 for name, _, _ in logic if name.startswith("spare_"))
        pins = sum(macro_pins[name] for name in channel["macros"])
        gr = [item for item in overflow if where(*item[2]) == index]
        dr = [item for item in markers if where(*item[2]) == index]
        rows.append((index, channel, len(logic), holds, spares, area, rows_area, pins, gr, dr))
    outside_gr = [item for item in overflow if where(*item[2]) is None]
    outside_dr = [item for item in markers if where(*item[2]) is None]

    lines = [f"Pin channels of {arguments.def_file}",
             f"  global route overflow from {arguments.congestion}, router markers from {arguments.drc}",
             "",
             "  ch  x um             y um           width  cells  hold  spare  density  macro pins  GR edges  markers",
             "  --  ---------------  -------------  -----  -----  ----  -----  -------  ----------  --------  -------"]
    for index, channel, logic, holds, spares, area, rows_area, pins, gr, dr in rows:
        density = 100 * area / rows_area if rows_area else 0.0
        lines.append(f"  {index:>2}  {channel['x0']:7.3f}-{channel['x1']:7.3f}  {channel['y0']:6.2f}-{channel['y1']:6.2f}"
                     f"  {channel['x1'] - channel['x0']:5.2f}  {logic:5d}  {holds:4d}  {spares:5d}  {density:6.1f}%"
                     f"  {pins:10d}  {len(gr):8d}  {len(dr):7d}")
    lines.append(f"  outside the channels: {len(outside_gr)} global route edges over capacity, {len(outside_dr)} router markers")
    kinds = collections.Counter(f"{label} on {layer}" for label, layer, _ in markers)
    for kind, count in sorted(kinds.items()):
        lines.append(f"  marker {kind}: {count}")
    lines.append(f"total: {len(overflow)} global route edges over capacity, {len(markers)} router markers")
    pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def args_path(path):
    if not pathlib.Path(path).exists():
        raise InputError(f"{path} does not exist")
    return path


if __name__ == "__main__":
    sys.exit(main())
