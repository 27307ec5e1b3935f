#!/usr/bin/env python3
# ==============================================================================
# spare_report_bad.py : spare report against missing and malformed spares
# ==============================================================================
"""Insert spare groups into a copy of a placed DEF, write faulty copies of it
and require the spare report to pass on the good copy and to fail on each
fault for its own reason."""

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "spare_report.py"
RELEASE_DEF = "/var/cache/cunene_fic/rel11/eco/6_final.def"
LEFS = ("platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "platforms/asap7/lef/fakeram_256x128.lef",
        "platforms/asap7/lef/fakeram_256x64.lef")

GROUP_CELLS = [("inv1", "INVx1_ASAP7_75t_L", 2), ("inv2", "INVx2_ASAP7_75t_L", 2), ("buf2", "BUFx2_ASAP7_75t_L", 1),
               ("buf4", "BUFx4_ASAP7_75t_L", 1), ("nand2", "NAND2x1_ASAP7_75t_L", 3),
               ("nor2", "NOR2x1_ASAP7_75t_L", 3), ("aoi22", "AOI22x1_ASAP7_75t_L", 2),
               ("oai22", "OAI22x1_ASAP7_75t_L", 2), ("xor2", "XOR2x1_ASAP7_75t_L", 1),
               ("xnor2", "XNOR2x1_ASAP7_75t_L", 1), ("sdf", "SDFHx1_ASAP7_75t_L", 1)]
TIE_CELLS = [("tiehi", "TIEHIx1_ASAP7_75t_L"), ("tielo", "TIELOx1_ASAP7_75t_L")]
CONTROL_PREFIXES = ("u_ring_node.", "u_ring_cdc.", "u_cfg.", "u_verdict_tracker.")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Keep group centres this far inside a macro outline's edge, and plan control
# groups this much inside the control distance, because the 21 cells of a
# group spread about 1.5 um around its centre.
MACRO_CLEARANCE_UM = 3.0
CONTROL_MARGIN_UM = 2.5


# ------------------------------------------------------------------------------
# Source layout
# ------------------------------------------------------------------------------


def read_sizes():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("spare_report_bad: FLOW_HOME is not set")
    sizes = {}
    for lef in LEFS:
        macro = None
        for line in (pathlib.Path(flow_home) / lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    """The source DEF split around its COMPONENTS section."""

    def __init__(self, path, sizes):
        self.source = path
        self.sizes = sizes
        text = pathlib.Path(path).read_text()
        match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not match:
            sys.exit(f"spare_report_bad: {path} has no COMPONENTS section")
        self.head = text[:match.start()]
        self.body = match.group(2)
        self.tail = text[match.end(2):]
        self.count = int(match.group(1))
        self.units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.head, re.M).group(1))
        self.rows = [(int(y), orient) for y, orient in
                     re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) (\w+) DO", self.head, re.M)]
        row = re.search(r"^ROW \S+ \S+ (-?\d+) -?\d+ \w+ DO (\d+) BY \d+ STEP (\d+)", self.head, re.M)
        self.site_origin, self.sites, self.site_step = (int(value) for value in row.groups())
        if not self.rows:
            sys.exit(f"spare_report_bad: {path} has no ROW lines")

        self.logic = []
        self.control = []
        self.macros = []
        for line in self.body.splitlines():
            words = line.split()
            if len(words) < 4 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            if PHYSICAL.match(master) or "(" not in words:
                continue
            index = words.index("(")
            x, y = int(words[index + 1]) / self.units, int(words[index + 2]) / self.units
            width, height = sizes.get(master, (0.0, 0.0))
            if words[index + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            if master.startswith("fakeram"):
                self.macros.append((x, y, x + width, y + height))
                continue
            centre = (x + width / 2, y + height / 2)
            self.logic.append((name, master, words[index + 1], words[index + 2], words[index + 4]))
            if name.startswith(CONTROL_PREFIXES):
                self.control.append(centre)
            if len(self.logic) == 1:
                self.box = [centre[0], centre[1], centre[0], centre[1]]
            self.box = [min(self.box[0], centre[0]), min(self.box[1], centre[1]),
                        max(self.box[2], centre[0]), max(self.box[3], centre[1])]

    def write(self, path, body, count):
        path.write_text(f"{self.head}COMPONENTS {count} ;\n{body}{self.tail}")


# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------


def free_point(layout, x, y):
    """Nearest point to (x, y) that is clear of every macro outline."""
    boxes = [(x0 - MACRO_CLEARANCE_UM, y0 - MACRO_CLEARANCE_UM, x1 + MACRO_CLEARANCE_UM, y1 + MACRO_CLEARANCE_UM)
             for x0, y0, x1, y1 in layout.macros]

    def clear(px, py):
        return all(not (x0 < px < x1 and y0 < py < y1) for x0, y0, x1, y1 in boxes)

    if clear(x, y):
        return x, y
    for radius in range(1, 60):
        candidates = [(x + dx, y + dy) for dx in range(-radius, radius + 1) for dy in (-radius, radius)]
        candidates += [(x + dx, y + dy) for dx in (-radius, radius) for dy in range(-radius + 1, radius)]
        candidates = [point for point in candidates if clear(*point)
                      and layout.box[0] <= point[0] <= layout.box[2] and layout.box[1] <= point[1] <= layout.box[3]]
        if candidates:
            return min(candidates, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
    sys.exit(f"spare_report_bad: no free place near ({x:.1f}, {y:.1f})")


def plan_groups(layout, columns, rows, control_distance):
    """Centres of a columns x rows grid over the logic, then greedy extra
    groups until every control register is near a group."""
    x0, y0, x1, y1 = layout.box
    groups = []
    for row in range(rows):
        for column in range(columns):
            x = x0 + (column + 0.5) * (x1 - x0) / columns
            y = y0 + (row + 0.5) * (y1 - y0) / rows
            groups.append({"kind": "grid", "column": column, "row": row, "centre": free_point(layout, x, y)})

    radius = control_distance - CONTROL_MARGIN_UM

    def near(point, centre):
        return (point[0] - centre[0]) ** 2 + (point[1] - centre[1]) ** 2 <= radius ** 2

    open_registers = [point for point in layout.control
                      if not any(near(point, group["centre"]) for group in groups)]
    while open_registers:
        best = max(open_registers, key=lambda point: sum(near(other, point) for other in open_registers))
        centre = free_point(layout, *best)
        groups.append({"kind": "control", "column": None, "row": None, "centre": centre})
        remaining = [point for point in open_registers if not near(point, centre)]
        if len(remaining) == len(open_registers):
            sys.exit(f"spare_report_bad: no group can reach the control register at ({best[0]:.1f}, {best[1]:.1f})")
        open_registers = remaining
    if len(groups) > 100:
        sys.exit(f"spare_report_bad: {len(groups)} groups do not fit the two-digit group names")
    for number, group in enumerate(groups):
        group["name"] = f"g{number:02d}"
    return groups


def group_lines(layout, group):
    """Component lines of one group, packed into three rows at its centre."""
    cells = [(f"spare_{group['name']}_{label}_{index}", master)
             for label, master, count in GROUP_CELLS for index in range(count)]
    cells += [(f"spare_{group['name']}_{label}", master) for label, master in TIE_CELLS]
    x, y = (round(value * layout.units) for value in group["centre"])
    middle = min(range(1, len(layout.rows) - 1), key=lambda index: abs(layout.rows[index][0] - y))
    packed = [[], [], []]
    widths = [0, 0, 0]
    for name, master in sorted(cells, key=lambda cell: -layout.sizes[cell[1]][0]):
        slot = widths.index(min(widths))
        packed[slot].append((name, master))
        widths[slot] += round(layout.sizes[master][0] * layout.units)
    lines = {}
    for slot, members in enumerate(packed):
        row_y, orient = layout.rows[middle - 1 + slot]
        site = max(0, min(layout.sites - 1, round((x - widths[slot] / 2 - layout.site_origin) / layout.site_step)))
        place = layout.site_origin + site * layout.site_step
        for name, master in members:
            lines[name] = f"    - {name} {master} + SOURCE USER + PLACED ( {place} {row_y} ) {orient} ;\n"
            place += round(layout.sizes[master][0] * layout.units)
    return lines


# ------------------------------------------------------------------------------
# Faulty copies
# ------------------------------------------------------------------------------


def assemble(layout, groups, keep=lambda name: True, edit=None, extra=""):
    lines = {}
    for group in groups:
        lines.update(group_lines(layout, group))
    if edit:
        lines = edit(lines)
    spare_text = "".join(line for name, line in lines.items() if keep(name))
    count = layout.count + sum(1 for name in lines if keep(name)) + extra.count("\n")
    return layout.body + spare_text + extra, count


def grown_logic(layout, spares):
    """Copies of the logic cells, at their own places, until 1 % of the logic
    exceeds the spares."""
    needed = 100 * spares + 1 - len(layout.logic)
    copies = []
    for number in range(max(0, needed)):
        name, master, x, y, orient = layout.logic[number % len(layout.logic)]
        copies.append(f"    - copy_{number}_{re.sub(r'[^A-Za-z0-9_]', '_', name)} {master} + PLACED "
                      f"( {x} {y} ) {orient} ;\n")
    return "".join(copies)


def with_master(name, master):
    def edit(lines):
        lines[name] = re.sub(r"^(    - \S+ )\S+", lambda match: match.group(1) + master, lines[name])
        return lines
    return edit


def unplaced(name):
    def edit(lines):
        lines[name] = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \) \w+", "+ UNPLACED", lines[name])
        return lines
    return edit


def renamed(name, new_name):
    def edit(lines):
        lines[new_name] = lines.pop(name).replace(f" {name} ", f" {new_name} ", 1)
        return lines
    return edit


def build_cases(layout, groups, out_dir, good_path):
    grid = [group for group in groups if group["kind"] == "grid"]
    east = max(group["column"] for group in grid)
    east_groups = {group["name"] for group in grid if group["column"] == east}
    control_groups = {group["name"] for group in groups if group["kind"] == "control"}
    victim = grid[len(grid) // 2]["name"]
    spare_total = 19 * len(groups)
    few = max(1, math.ceil(400 / 19) - 1)
    logic_name, logic_master = layout.logic[len(layout.logic) // 2][:2]

    def group_of(name):
        return name.split("_")[1]

    # Change, exit code, what the output must hold and extra options
    cases = {
        "good": (None, 0, ["spare report: PASS"]),
        "no_spares": ("source", 2, ["holds no spare cells"]),
        "region_cleared": (dict(keep=lambda name: group_of(name) not in east_groups), 1,
                           [rule("distance", "FAIL"), rule("groups", "PASS")]),
        "too_few_groups": (dict(keep=lambda name: int(group_of(name)[1:]) < few), 1,
                           [rule("count", "FAIL"), f"{19 * few} spares, at least"]),
        "logic_grown": (dict(extra=grown_logic(layout, spare_total)), 1,
                        [rule("count", "FAIL"), rule("distance", "PASS"), rule("control", "PASS"),
                         rule("groups", "PASS")]),
        "type_missing": (dict(keep=lambda name: name != f"spare_{victim}_xor2_0"), 1,
                         [rule("groups", "FAIL"), f"{victim} lacks xor2_0", rule("count", "PASS")]),
        "control_sparse": (dict(keep=lambda name: group_of(name) not in control_groups), 1,
                           [rule("control", "FAIL"), rule("distance", "PASS"), rule("groups", "PASS")]),
        "label_mismatch": (dict(edit=with_master(f"spare_{victim}_nand2_1", "NOR2x1_ASAP7_75t_L")), 2,
                           [f"spare_{victim}_nand2_1 is labelled nand2 but its master NOR2x1_ASAP7_75t_L is nor2"]),
        "unplaced_spare": (dict(edit=unplaced(f"spare_{victim}_sdf_0")), 2,
                           [f"spare_{victim}_sdf_0 (SDFHx1_ASAP7_75t_L) is not placed"]),
        "unknown_master": ("unknown_master", 2, [f"{logic_name} has master NAND9x1_ASAP7_75t_L, which no LEF holds"]),
        "name_malformed": (dict(edit=renamed(f"spare_{victim}_buf2_0", f"spare_{victim[:2]}_buf2_0")), 2,
                           [f"spare_{victim[:2]}_buf2_0 does not follow spare_gNN_<type>_<n>"]),
        "count_mismatch": ("count_mismatch", 2, [f"declares {layout.count + 19 * len(groups) + 2 * len(groups) + 1} "
                                                 f"components but holds"]),
        "truncated": ("truncated", 2, ["ends inside the COMPONENTS section"]),
        "truncated_nets": ("truncated_nets", 2, ["has no END DESIGN line"]),
        "no_components": ("no_components", 2, ["has no COMPONENTS section"]),
        "missing_file": ("missing_file", 2, ["cannot read DEF"]),
        "missing_lef": (None, 2, ["cannot read LEF"], ["--lef", str(out_dir / "missing.lef")]),
    }

    def make(name):
        change = cases[name][0]
        path = out_dir / f"spare_{name}.def"
        if change is None:
            return good_path
        if change == "source":
            return pathlib.Path(layout.source)
        if change == "missing_file":
            path.unlink(missing_ok=True)
            return path
        if isinstance(change, dict):
            body, count = assemble(layout, groups, **change)
            layout.write(path, body, count)
            return path
        body, count = assemble(layout, groups)
        if change == "unknown_master":
            body = body.replace(f"    - {logic_name} {logic_master} ", f"    - {logic_name} NAND9x1_ASAP7_75t_L ", 1)
            layout.write(path, body, count)
        elif change == "count_mismatch":
            layout.write(path, body, count + 1)
        elif change == "truncated_nets":
            text = f"{layout.head}COMPONENTS {count} ;\n{body}{layout.tail}"
            path.write_text(text[:len(text) - len(layout.tail) // 2])
        elif change == "truncated":
            text = f"{layout.head}COMPONENTS {count} ;\n{body}"
            path.write_text(text[:len(layout.head) + len(body) // 2])
        elif change == "no_components":
            path.write_text(layout.head + layout.tail.split("\n", 1)[1])
        return path

    return cases, make


def rule(name, result):
    return re.compile(rf"^\s*{name}\s+{result}\s", re.M)


def found(pattern, text):
    if isinstance(pattern, str):
        return pattern in text
    return bool(pattern.search(text))


def run_case(name, cases, make, out_dir):
    code, required = cases[name][1:3]
    options = list(cases[name][3]) if len(cases[name]) > 3 else []
    path = make(name)
    report = out_dir / f"spare_{name}.rpt"
    started = time.monotonic()
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--report", str(report)] + options,
                            capture_output=True, text=True)
    elapsed = time.monotonic() - started
    output = result.stdout + result.stderr
    print(result.stdout, end="")
    missing = [pattern if isinstance(pattern, str) else pattern.pattern for pattern in required
               if not found(pattern, output)]
    if result.returncode == code and not missing:
        verb = "passed" if code == 0 else "failed"
        print(f"spare_report_bad: {name}: the report {verb} as it must (exit {code}, {elapsed:.1f} s)")
        return True
    print(f"spare_report_bad: {name}: exit {result.returncode}, expected {code}, output lacks {missing}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF", nargs="?", default=RELEASE_DEF,
                        help="placed DEF without spares (default: the release 1.1 layout)")
    parser.add_argument("--out", default="/tmp/spare_report_bad", help="scratch folder for the copies")
    parser.add_argument("--pitch", type=float, default=40.0, help="largest grid pitch of the spare groups in um")
    parser.add_argument("--control-distance", type=float, default=21.0)
    parser.add_argument("--case", action="append", help="run only this case (repeatable)")
    arguments = parser.parse_args()

    out_dir = pathlib.Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    layout = Layout(arguments.def_file, read_sizes())
    columns = math.ceil((layout.box[2] - layout.box[0]) / arguments.pitch)
    rows = math.ceil((layout.box[3] - layout.box[1]) / arguments.pitch)
    groups = plan_groups(layout, columns, rows, arguments.control_distance)
    extra = sum(1 for group in groups if group["kind"] == "control")
    print(f"spare_report_bad: {columns} x {rows} grid groups and {extra} control groups, "
          f"{len(groups)} in all ({19 * len(groups)} spares)")

    good_path = out_dir / "spare_good.def"
    body, count = assemble(layout, groups)
    layout.write(good_path, body, count)

    cases, make = build_cases(layout, groups, out_dir, good_path)
    names = arguments.case or list(cases)
    unknown = [name for name in names if name not in cases]
    if unknown:
        sys.exit(f"spare_report_bad: no case {', '.join(unknown)} (cases: {', '.join(cases)})")
    results = [run_case(name, cases, make, out_dir) for name in names]
    print(f"spare_report_bad: {sum(results)} of {len(results)} cases as required")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
