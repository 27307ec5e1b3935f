#!/usr/bin/env python3
# ==============================================================================
# spare_plan.py : places of the spare groups over a routed layout
# ==============================================================================

import argparse
import math
import re
import sys

import numpy as np

from spare_report import MIX, TIES

CONTROL = re.compile(r"^u_(ring_node|ring_cdc|cfg|verdict_tracker)\.")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    sys.exit(f"spare plan: {message}")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    cells = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                break
        name = master = None
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                name, master = match.groups()
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and name:
                if master not in sizes:
                    fail(f"no LEF size for {master}")
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                width, height = sizes[master]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((name.replace("\\", ""), master, x, y, width, height))
                name = None
    if units is None or die is None or not cells:
        fail(f"{path}: no units, die area or components")
    return [value / units for value in die], cells, units


def read_wiring(path, units):
    """Row spans, in um, that regular wiring on M1 and M2 or a via from them covers."""
    spans = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            for layer, x1, y1, x2, y2 in re.findall(r"(M1|M2) \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", line):
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                spans.append((min(x1, x2) - 9, min(y1, y2) - 9, max(x1, x2) + 9, max(y1, y2) + 9))
            for layer, x, y in re.findall(r"(M1|M2) \( (\d+) (\d+) \) VIA(?:12|23)", line):
                x, y = int(x), int(y)
                spans.append((x - 40, y - 20, x + 40, y + 20))
    return [tuple(value / units for value in span) for span in spans]


def read_rows(path, units):
    """Row segments as (x0, x1, y, orient, step), in um."""
    rows = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", line)
            if match:
                x, y, orient, count, step = match.groups()
                x, y, step = int(x) / units, int(y) / units, int(step) / units
                rows.append((x, x + int(count) * step, y, orient, step))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def early_cells(groups, rows, cells, sizes, span):
    """Legal sites for each group's cells, packed row by row round its place.

    Before global placement only the macros and taps stand, so each group
    takes free sites in the rows nearest its place, at most span um of each
    row, and no cell of another group or tap is overlapped."""
    taken = {}
    for name, master, x, y, w, h in cells:
        if master.startswith("TAPCELL"):
            taken.setdefault(round(y, 3), []).append((x, x + w))
    order = [(label, master) for label, (master, count) in MIX.items() for _ in range(count)]
    placed = []
    for index, (gx, gy, kind) in enumerate(groups):
        name = f"g{index:02d}"
        pending = []
        counts = {}
        for label, master in order:
            number = counts.get(label, 0)
            counts[label] = number + 1
            pending.append((f"spare_{name}_{label}_{number}", master))
        pending += [(f"spare_{name}_{label}", master) for label, master in TIES.items()]
        near = sorted(rows, key=lambda row: (abs(row[2] + 0.135 - gy), abs(min(max(gx, row[0]), row[1]) - gx)))
        for x0, x1, y, orient, step in near:
            if not pending:
                break
            if abs(y - gy) > 6.0 or x1 - x0 < 1.0 or gx < x0 - span or gx > x1 + span:
                continue
            start = max(x0, gx - span / 2)
            end = min(x1, start + span)
            start = max(x0, end - span)
            site = x0 + math.ceil((start - x0) / step - 1e-6) * step
            busy = sorted(taken.get(round(y, 3), []))
            while pending and site < end - 1e-6:
                master = pending[0][1]
                width = sizes[master][0]
                if site + width > min(end, x1) + 1e-6:
                    break
                clash = next((b for b in busy if b[0] < site + width - 1e-6 and site < b[1] - 1e-6), None)
                if clash:
                    site = x0 + math.ceil((clash[1] - x0) / step - 1e-6) * step
                    continue
                cell, master = pending.pop(0)
                placed.append((cell, master, site, y, orient))
                busy.append((site, site + width))
                taken.setdefault(round(y, 3), []).append((site, site + width))
                site += width
        if pending:
            fail(f"group {name} at ({gx:.1f}, {gy:.1f}) finds no sites for {len(pending)} cells")
    return placed


def nearest(points, centres):
    """Distance from each point to its nearest centre."""
    best = np.full(len(points), np.inf)
    for centre in centres:
        best = np.minimum(best, np.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--pitch", type=float, default=42.0)
    parser.add_argument("--reach", type=float, default=27.0)
    parser.add_argument("--control-reach", type=float, default=18.0)
    parser.add_argument("--free-area", type=float, default=16.0)
    parser.add_argument("--min-run", type=float, default=0.7)
    parser.add_argument("--early", action="store_true",
                        help="plan on a trial global placement, before the real one: free sites are the rows' "
                             "sites less the taps, and each group's cells get legal sites")
    parser.add_argument("--span", type=float, default=3.0, help="row length of one group, in um (--early)")
    parser.add_argument("--outside-macros", action="store_true",
                        help="count each logic cell that a trial placement leaves inside a macro at the nearest "
                             "place outside the macros (--early)")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, units = read_def(args.def_file, sizes)
    macros = [(x, y, x + w, y + h) for name, master, x, y, w, h in cells if master.startswith("fakeram")]
    logic = [cell for cell in cells if not cell[1].startswith("fakeram") and not PHYSICAL.match(cell[1])]
    points = np.array([(x + w / 2, y + h / 2) for name, master, x, y, w, h in logic])

    # A trial placement is not legal, and where macros stand back to back it
    # leaves cells deep inside them. Each such cell counts at the nearest
    # place outside every macro, below it or beside it, as legalization
    # would put it.
    if args.outside_macros:
        def outside(x, y):
            return not any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in macros)

        for index, (x, y) in enumerate(points):
            for x0, y0, x1, y1 in macros:
                if x0 < x < x1 and y0 < y < y1:
                    candidates = [(x, y0 - 1.0), (x0 - 1.0, y), (x1 + 1.0, y)]
                    candidates = [place for place in candidates if outside(*place)]
                    if not candidates:
                        fail(f"no place outside the macros for the cell at ({x:.1f}, {y:.1f})")
                    points[index] = min(candidates, key=lambda place: math.dist(place, (x, y)))
                    break

    # Free row length in bins of 2.5 um: runs of abutting fillers at least
    # as wide as the widest logic spare, since a gap of a few sites takes none
    bin_size = 2.5
    free = np.zeros((int(die[2] / bin_size) + 1, int(die[3] / bin_size) + 1))
    rows = {}
    if args.early:
        # Every site of a row is free but the taps', and the free length is
        # counted in each bin that the row crosses.
        row_segments = read_rows(args.def_file, units)
        for x0, x1, y, orient, step in row_segments:
            taps = sorted(x for name, master, x, cy, w, h in cells if master.startswith("TAPCELL") and abs(cy - y) < 1e-3)
            edges = [x0] + [value for x in taps if x0 <= x < x1 for value in (x, x + 0.108)] + [x1]
            for start, end in zip(edges[::2], edges[1::2]):
                position = start
                while position < end - 1e-6:
                    stop = min(end, (int(position / bin_size) + 1) * bin_size)
                    free[int(position / bin_size), int(y / bin_size)] += stop - position
                    position = stop
    for name, master, x, y, w, h in cells:
        if master.startswith("FILLER"):
            rows.setdefault(round(y, 3), []).append((x, x + w))
    for y, spans in rows.items():
        spans.sort()
        runs = []
        for start, end in spans:
            if runs and abs(start - runs[-1][1]) < 1e-3:
                runs[-1][1] = end
            else:
                runs.append([start, end])
        for start, end in runs:
            if end - start >= args.min_run:
                free[int((start + end) / 2 / bin_size), int(y / bin_size)] += end - start

    # A group stands where a 5 um square round it holds free sites for two
    # groups, at the nearest such place within 15 um of its planned place
    def settle(x, y):
        best = None
        for dy in np.arange(-15.0, 15.01, bin_size):
            for dx in np.arange(-15.0, 15.01, bin_size):
                cx, cy = x + dx, y + dy
                i, j = int(cx / bin_size), int(cy / bin_size)
                if i < 1 or j < 1 or i >= free.shape[0] - 1 or j >= free.shape[1] - 1:
                    continue
                if free[i - 1:i + 1, j - 1:j + 1].sum() < args.free_area:
                    continue
                distance = math.hypot(dx, dy)
                if best is None or distance < best[0]:
                    best = (distance, (i) * bin_size, (j) * bin_size)
        return None if best is None else best[1:]
    control = np.array([(x + w / 2, y + h / 2) for name, master, x, y, w, h in logic if CONTROL.match(name)])
    if args.outside_macros:
        control = points[[bool(CONTROL.match(cell[0])) for cell in logic]]

    def in_macro(x, y, margin=1.0):
        return any(x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin for x0, y0, x1, y1 in macros)

    # Channels between macros, as x spans within each macro band
    def channel_centre(x, y):
        band = [box for box in macros if box[1] <= y <= box[3]]
        edges = sorted(band)
        gaps = []
        for left, right in zip(edges, edges[1:]):
            if right[0] - left[2] >= 5.0:
                gaps.append((left[2] + right[0]) / 2)
        if not gaps:
            return None
        return min(gaps, key=lambda centre: abs(centre - x))

    groups = []

    # Control clusters: registers within 15 um of one another, eight or more
    clusters = []
    remaining = list(range(len(control)))
    while remaining:
        seed = remaining.pop(0)
        members = [seed]
        index = 0
        while index < len(members):
            here = control[members[index]]
            close = [other for other in remaining if math.dist(here, control[other]) < 15.0]
            for other in close:
                remaining.remove(other)
            members.extend(close)
            index += 1
        if len(members) >= 8:
            clusters.append(control[members])
    boxes = [(c[:, 0].min(), c[:, 1].min(), c[:, 0].max(), c[:, 1].max()) for c in clusters]

    # Base grid at the pitch, points in a macro moved into the nearest channel
    dense = args.pitch / math.sqrt(2)
    for j in range(int(die[3] // args.pitch) + 1):
        for i in range(int(die[2] // args.pitch) + 1):
            x = args.pitch / 2 + i * args.pitch
            y = args.pitch / 2 + j * args.pitch
            if x > die[2] or y > die[3]:
                continue
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                continue
            if in_macro(x, y):
                x = channel_centre(x, y)
                if x is None:
                    continue
            if np.min(np.hypot(points[:, 0] - x, points[:, 1] - y)) > args.reach:
                continue
            if any(math.dist((x, y), group[:2]) < args.pitch / 2 for group in groups):
                continue
            place = settle(x, y)
            if place is None:
                continue
            groups.append((*place, "grid"))

    # Control clusters at twice the density
    for x0, y0, x1, y1 in boxes:
        columns = max(1, math.ceil((x1 - x0) / dense))
        rows = max(1, math.ceil((y1 - y0) / dense))
        for j in range(rows):
            for i in range(columns):
                x = x0 + (x1 - x0) * (i + 0.5) / columns
                y = y0 + (y1 - y0) * (j + 0.5) / rows
                place = settle(x, y)
                if place is not None:
                    groups.append((*place, "control"))

    # Cells still out of reach each get a group at the middle of their spread
    for _ in range(100):
        centres = [(x, y) for x, y, kind in groups]
        far = nearest(points, centres) > args.reach
        far_control = nearest(control, centres) > args.control_reach
        if not far.any() and not far_control.any():
            break
        if far_control.any():
            target, reach, kind = control[far_control], args.control_reach, "control"
        else:
            target, reach, kind = points[far], args.reach, "reach"
        worst = target[0]
        nearby = target[np.hypot(target[:, 0] - worst[0], target[:, 1] - worst[1]) < reach]
        x, y = nearby.mean(axis=0)
        place = settle(float(x), float(y)) or settle(float(worst[0]), float(worst[1]))
        if place is None:
            fail(f"no free place for a group near ({worst[0]:.1f}, {worst[1]:.1f})")
        groups.append((*place, kind))
    else:
        fail("cells stay out of reach after 100 added groups")

    if args.early:
        ordered = sorted(groups, key=lambda g: (round(g[1] / 10), g[0]))
        placed = early_cells(ordered, row_segments, cells, sizes, args.span)
        with open(args.plan, "w") as stream:
            stream.write(f"# spare groups before global placement: pitch {args.pitch} um, control pitch {dense:.1f} um\n")
            stream.write("# group name x_um y_um kind; cell name master x_dbu y_dbu orient\n")
            for index, (x, y, kind) in enumerate(ordered):
                stream.write(f"group g{index:02d} {x:.3f} {y:.3f} {kind}\n")
            for cell, master, x, y, orient in placed:
                stream.write(f"cell {cell} {master} {round(x * units)} {round(y * units)} {orient}\n")
        kinds = {kind: sum(1 for g in groups if g[2] == kind) for kind in ("grid", "control", "reach")}
        print(f"spare plan: {len(groups)} groups ({kinds['grid']} on the grid, {kinds['control']} over control "
              f"logic, {kinds['reach']} for cells out of reach), {len(logic)} logic cells, {len(placed)} cells on sites")
        return

    # Free sites under held wiring on M1 or M2 round each group are blocked,
    # because a spare there would find its pins shut in
    reach = 16.0
    near = {}
    for name, master, x, y, w, h in cells:
        if master.startswith("FILLER") and any(abs(x - gx) < reach and abs(y - gy) < reach for gx, gy, _ in groups):
            near.setdefault(round(y, 3), []).append((x, x + w))
    covered = {}
    row_height = 0.27
    for x1, y1, x2, y2 in read_wiring(args.def_file, units):
        for index in range(int((y1 - 1.08) // row_height) - 1, int((y2 - 1.08) // row_height) + 2):
            row = round(1.08 + index * row_height, 3)
            if row in near and y1 < row + row_height and y2 > row:
                covered.setdefault(row, set()).add((x1, x2))
    blocks = []
    for row, spans in near.items():
        for start, end in spans:
            for x1, x2 in covered.get(row, []):
                if x1 < end and x2 > start:
                    blocks.append((start, row, end, row + 0.27))
                    break

    with open(args.plan, "w") as stream:
        stream.write(f"# spare groups: pitch {args.pitch} um, control pitch {dense:.1f} um\n")
        for index, (x, y, kind) in enumerate(sorted(groups, key=lambda g: (round(g[1] / 10), g[0]))):
            stream.write(f"group g{index:02d} {x:.3f} {y:.3f} {kind}\n")
        for box in blocks:
            stream.write("block " + " ".join(str(round(value * units)) for value in box) + "\n")
    kinds = {kind: sum(1 for g in groups if g[2] == kind) for kind in ("grid", "control", "reach")}
    print(f"spare plan: {len(groups)} groups ({kinds['grid']} on the grid, {kinds['control']} over control "
          f"logic, {kinds['reach']} for cells out of reach), {len(logic)} logic cells, "
          f"{len(blocks)} filler sites under held wiring blocked")


if __name__ == "__main__":
    main()
