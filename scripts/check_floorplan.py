#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : floorplan and scan targets of the placed design
# ==============================================================================
"""Hold the floorplan and placed DEFs and the flow settings to the targets.

Exit 0 when every check passes, 1 when one fails, and 2 when an input is
missing or cannot be read.
"""

import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Each outline's held die and core, and its starting utilization with the
# tolerance round it. The release outline is that of releases 1.0 to 1.3; the
# compact derivative's settings replace setup.tcl's from flow/compact.tcl.
OUTLINES = {
    "release": {"utilization": 53.0, "tolerance": 1.0, "die": (264.708, 166.320), "core": (262.548, 164.160),
                "overlay": None},
    "compact": {"utilization": 68.0, "tolerance": 2.0, "die": (237.384, 148.230), "core": (235.224, 146.070),
                "overlay": "compact.tcl"},
    "wide": {"utilization": 53.0, "tolerance": 1.0, "die": (264.708, 166.320), "core": (262.548, 164.160),
             "overlay": "wide.tcl"},
}
UTILIZATION = OUTLINES["release"]["utilization"]
DIE_UM = OUTLINES["release"]["die"]
CORE_UM = OUTLINES["release"]["core"]
UTILIZATION_TOLERANCE = OUTLINES["release"]["tolerance"]
STRAP_LAYER = "M5"
SUPPLY_NETS = ("VDD", "VSS")
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
PIN_TOLERANCE_UM = 0.05
CLOCK_TOLERANCE = 0.02
ABUT_TOLERANCE_UM = 0.001
CHANNEL_MIN_UM = 4.0
SIGNAL_TOP = 7
POWER_WIRE_LAYERS = {"M1", "M2", "M5", "M6", "M8", "M9"}
MESH_LAYERS = {"M8", "M9"}
MAIN_CHAINS = 8
RING_CHAINS = 1
TAG_MASTER = "fakeram_256x128"
BITMAP_MASTER = "fakeram_256x64"
# The wide-word derivative's one master serves both tables, which its
# instance paths tell apart
WIDE_MASTER = "fakeram7_256x256"
WIDE_TABLES = {"u_tag_table": 4, "u_branch": 2}
WIDE_PAIRS = (("u_tag_table", 0, 1), ("u_tag_table", 2, 3), ("u_branch", 0, 1))
BAR_INSET_UM = 0.048
MACRO_STRAPS_MIN = 2
RESET_PORTS = {"rst_n", "ring_rst_n"}


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def read_lef(paths):
    """Masters with size, class and pin directions."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path):
    """Die, rows, components, pins, regular nets and supply wiring."""
    text = read_text(path)
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_wires": [],
              "net_wires": [], "units": None, "die": None}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    design["units"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, count_x * step_x / scale, count_y))

    section = section_text(text, "COMPONENTS", path)
    for record in section.split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        status = None
        location = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                    orient = words[index + 5]
        design["components"][name] = {"master": master, "status": status, "location": location, "orient": orient}

    section = section_text(text, "PINS", path)
    for record in section.split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"layer": None, "location": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][words[1]] = pin

    section = section_text(text, "SPECIALNETS", path)
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( [-\d*]+ [-\d*]+ \) (\(|\S+)", section):
        layer, width, shape, follow = match.groups()
        if follow == "(":
            design["special_wires"].append((layer, shape))

    # Straps by net: each wire of two points as a box, in um
    design["straps"] = []
    net = None
    for line in section.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
        if wire and net is not None:
            layer, width, x1, y1, x2, y2 = wire.groups()
            x1, y1, half = int(x1), int(y1), int(width) / 2
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            design["straps"].append((net, layer, tuple(value / scale for value in box)))

    section = section_text(text, "NETS", path)
    for record in section.split(";"):
        match = re.match(r"\s*- (\S+)", record)
        if not match:
            continue
        name = match.group(1)
        connections = re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0])
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", record):
            design["net_wires"].append((name, layer))
    return design


def section_text(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return match.group(1)


def read_settings(path, overlay=None):
    settings = {}
    for source in [path] + ([overlay] if overlay else []):
        for line in read_text(source).splitlines():
            match = re.match(r"^set (\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    routing = re.search(r"^\s*set_routing_layers -signal \$signal_layers -clock \$clock_layers", read_text(path), re.M)
    settings["routing_command"] = bool(routing)
    return settings


def read_pin_table(path):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("port,"):
            continue
        fields = line.split(",")
        if len(fields) != 4 or fields[1] not in "NSEW" or len(fields[1]) != 1:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        try:
            offset = float(fields[3])
        except ValueError:
            raise InputError(f"{path}:{number}: offset '{fields[3]}' is no number")
        rows.append({"port": fields[0], "edge": fields[1], "layer": fields[2], "offset": offset})
    if not rows:
        raise InputError(f"{path} holds no pins")
    return rows


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.faults = []

    def check(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition

    def info(self, message):
        print(f"  {message}")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise InputError(f"layer '{layer}' is no metal layer")
    return int(match.group(1))


def check_settings(settings, report):
    print("Settings")
    required = ["core_utilization", "core_aspect", "core_width", "core_height", "signal_layers", "clock_layers",
                "macro_halo_x", "macro_halo_y", "macro_tier_gap", "scan_chains_main", "scan_chains_ring"]
    for name in required:
        if name not in settings:
            raise InputError(f"flow setting {name} is missing")
    report.check(abs(float(settings["core_utilization"]) * 100 - UTILIZATION) < 1e-6,
                 f"core_utilization is {settings['core_utilization']}, not {UTILIZATION / 100}")
    report.check(abs(float(settings["core_aspect"]) - ASPECT) < 1e-6,
                 f"core_aspect is {settings['core_aspect']}, not {ASPECT}")
    for name, value in (("core_width", CORE_UM[0]), ("core_height", CORE_UM[1])):
        report.check(abs(float(settings[name]) - value) < 1e-6, f"{name} is {settings[name]}, not the held {value:.3f}")
    for name in ("signal_layers", "clock_layers"):
        match = re.fullmatch(r"M(\d+)-M(\d+)", settings[name])
        if not match:
            raise InputError(f"{name} '{settings[name]}' is no layer range")
        report.check(int(match.group(2)) <= SIGNAL_TOP, f"{name} {settings[name]} reach above M{SIGNAL_TOP}")
        report.check(int(match.group(1)) >= 1, f"{name} {settings[name]} start below M1")
    report.check(settings["routing_command"], "setup does not pass the layer ranges to set_routing_layers")
    report.check(int(settings["scan_chains_main"]) == MAIN_CHAINS, f"scan_chains_main is not {MAIN_CHAINS}")
    report.check(int(settings["scan_chains_ring"]) == RING_CHAINS, f"scan_chains_ring is not {RING_CHAINS}")
    report.info(f"signal {settings['signal_layers']}, clock {settings['clock_layers']}, "
                f"utilization {settings['core_utilization']}, aspect {settings['core_aspect']}")


def core_box(design):
    if not design["rows"]:
        raise InputError("the DEF has no rows")
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"])
    return x0, y0, x1, y1


def instance_box(component, masters):
    master = masters.get(component["master"])
    if master is None:
        raise InputError(f"master {component['master']} is in no LEF")
    if component["location"] is None:
        raise InputError(f"{component['master']} instance is not placed")
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return x, y, x + width, y + height


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def bank_number(name):
    indexes = re.findall(r"\\?\[(\d+)\\?\]", name)
    if indexes:
        return int(indexes[-1])
    match = re.search(r"bank_?(\d+)", name, re.I)
    if match:
        return int(match.group(1))
    raise InputError(f"no bank number in {name}")


def check_outline(floorplan, placed, masters, settings, row_height, report):
    print("Outline and utilization")
    die = placed["die"]
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    report.check(floorplan["die"] == placed["die"], "die of the placed DEF differs from the floorplan's")
    report.check(die[0] == 0 and die[1] == 0 and abs(die_w - DIE_UM[0]) < 1e-6 and abs(die_h - DIE_UM[1]) < 1e-6,
                 f"die {die_w:.3f} x {die_h:.3f} um is not the held outline {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f} um")
    margin = float(settings.get("core_margin", "0"))
    core_w, core_h = die_w - 2 * margin, die_h - 2 * margin
    report.check(abs(core_w - CORE_UM[0]) < 1e-6 and abs(core_h - CORE_UM[1]) < 1e-6,
                 f"core {core_w:.3f} x {core_h:.3f} um is not the held core {CORE_UM[0]:.3f} x {CORE_UM[1]:.3f} um")
    rows = core_box(floorplan)
    report.check(abs(rows[0] - margin) < 1e-6 and abs(rows[1] - margin) < 1e-6,
                 "rows do not start at the core margin")
    report.check(rows[2] <= die[2] - margin + 1e-6 and rows[3] + row_height <= die[3] - margin + 1e-6,
                 "rows reach past the core")
    aspect = core_w / core_h
    report.check(core_w > core_h, "long edges of the core are not north and south")
    report.check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"core aspect {aspect:.4f} is not {ASPECT}:1")
    report.info(f"die {die_w:.3f} x {die_h:.3f} um, core {core_w:.3f} x {core_h:.3f} um, aspect {aspect:.4f}")

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"master {component['master']} is in no LEF")
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            areas["macros"] += area
        elif master["class"].startswith("CORE WELLTAP"):
            areas["taps"] += area
        else:
            areas["cells"] += area
    if areas["taps"] == 0.0:
        for component in placed["components"].values():
            master = masters[component["master"]]
            if master["class"].startswith("CORE WELLTAP"):
                areas["taps"] += master["size"][0] * master["size"][1]
    report.check(areas["taps"] > 0, "no tap cells in the placed DEF")
    utilization = 100 * sum(areas.values()) / (core_w * core_h)
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan {utilization:.2f} % is not within "
                 f"{UTILIZATION_TOLERANCE} of {UTILIZATION} %")
    report.info(f"floorplan cells {areas['cells']:.1f}, taps {areas['taps']:.1f}, macros {areas['macros']:.1f} um2, "
                f"utilization {utilization:.2f} %")

    placed_area = 0.0
    for component in placed["components"].values():
        master = masters[component["master"]]
        placed_area += master["size"][0] * master["size"][1]
    report.info(f"placed utilization {100 * placed_area / (core_w * core_h):.2f} %")
    return die, (margin, margin, margin + core_w, margin + core_h)


def check_macros(placed, masters, settings, core, row_height, report):
    print("Macros")
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    tier_gap = float(settings["macro_tier_gap"])
    banks = {TAG_MASTER: {}, BITMAP_MASTER: {}}
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        if not report.check(component["master"] in banks, f"unexpected macro {name} ({component['master']})"):
            continue
        report.check(component["status"] == "FIXED", f"macro {name} is {component['status']}, not FIXED")
        bank = bank_number(name)
        report.check(bank not in banks[component["master"]], f"two {component['master']} banks numbered {bank}")
        banks[component["master"]][bank] = (name, component, instance_box(component, masters))
    for master, table in banks.items():
        report.check(sorted(table) == list(range(8)), f"{master} banks are {sorted(table)}, not 0 to 7")
    if report.faults:
        return

    # Six pairs from west to east: tag banks 2p and 2p+1, then bitmap columns
    pairs = []
    for pair in range(4):
        pairs.append([(banks[TAG_MASTER][2 * pair], banks[TAG_MASTER][2 * pair + 1])])
    for column in range(2):
        first = 4 * column
        pairs.append([(banks[BITMAP_MASTER][first], banks[BITMAP_MASTER][first + 1]),
                      (banks[BITMAP_MASTER][first + 2], banks[BITMAP_MASTER][first + 3])])

    channels = []
    for index, tiers in enumerate(pairs):
        for tier, (west, east) in enumerate(tiers):
            report.check(west[1]["orient"] == "FN", f"{west[0]} is {west[1]['orient']}, not FN (MY, pins east)")
            report.check(east[1]["orient"] == "N", f"{east[0]} is {east[1]['orient']}, not N (R0, pins west)")
            report.check(abs(west[2][1] - east[2][1]) < 1e-6, f"{west[0]} and {east[0]} are not side by side")
            channels.append(east[2][0] - west[2][2])
        if len(tiers) == 2:
            for column in range(2):
                gap = tiers[1][column][2][1] - tiers[0][column][2][3]
                report.check(abs(gap - tier_gap) < ABUT_TOLERANCE_UM,
                             f"{tiers[1][column][0]} stands {gap:.3f} um above its lower tier, not {tier_gap:.3f} um")
        if index + 1 < len(pairs):
            gap = pairs[index + 1][0][0][2][0] - tiers[0][1][2][2]
            report.check(abs(gap) <= ABUT_TOLERANCE_UM, f"backs of pairs {index} and {index + 1} are {gap:.3f} um apart")
    report.check(min(channels) >= CHANNEL_MIN_UM, f"pin channel of {min(channels):.3f} um is under {CHANNEL_MIN_UM} um")
    report.check(max(channels) - min(channels) < 0.01, "pin channels differ in width")
    report.check(pairs[3][0][1][2][2] <= pairs[4][0][0][2][0] + 1e-6, "tag banks are not west of the bitmap banks")

    boxes = [entry[2] for table in banks.values() for entry in table.values()]
    top = max(box[3] for box in boxes)
    report.check(core[3] - top < row_height, "macro band does not reach the north edge of the core")
    report.check(all(abs(box[3] - top) < 1e-6 for box in boxes if box[3] - box[1] > 60)
                 and min(box[1] for box in boxes) >= core[1], "macros do not form one band at the north edge")
    for index, box in enumerate(boxes):
        for other in boxes[index + 1:]:
            report.check(not overlaps(box, other), "two macros overlap")
    report.info(f"pin channel {min(channels):.3f} um, band {min(box[0] for box in boxes):.3f} to "
                f"{max(box[2] for box in boxes):.3f} um, bottom {min(box[1] for box in boxes):.3f} um")

    # Keep-outs: no row and no cell within the halo of a macro
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3]) for box in boxes]
    for row in placed["rows"]:
        row_box = (row[0], row[1], row[0] + row[2], row[1] + row_height)
        if any(overlaps(row_box, keepout) for keepout in keepouts):
            report.faults.append(f"row at ({row[0]:.3f}, {row[1]:.3f}) lies in a macro keep-out")
            break
    intruders = 0
    for name, component in placed["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        box = instance_box(component, masters)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders += 1
    report.check(intruders == 0, f"{intruders} cells lie in macro keep-outs")
    report.info(f"keep-outs {halo_x} um at the pin edges and {halo_y} um under the band, {intruders} cells inside")


def check_wide_macros(floorplan, placed, masters, settings, core, row_height, report):
    """Six macros of one master in three mirrored pairs along the north edge,
    and every M5 strap over a macro clear of the ends of its supply bars."""
    print("Macros (wide-word derivative)")
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    tables = {path: {} for path in WIDE_TABLES}
    for name, component in placed["components"].items():
        if not masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        if not report.check(component["master"] == WIDE_MASTER, f"unexpected macro {name} ({component['master']})"):
            continue
        report.check(component["status"] == "FIXED", f"macro {name} is {component['status']}, not FIXED")
        path = name.split(".")[0].split("/")[0]
        if not report.check(path in tables, f"macro {name} belongs to no table"):
            continue
        number = bank_number(name)
        report.check(number not in tables[path], f"two {path} macros numbered {number}")
        tables[path][number] = (name, component, instance_box(component, masters))
    for path, count in WIDE_TABLES.items():
        report.check(sorted(tables[path]) == list(range(count)),
                     f"{path} macros are {sorted(tables[path])}, not 0 to {count - 1}")
    if report.faults:
        return

    # Pairs from west to east, pins facing a shared channel, backs abutting
    channels = []
    pairs = [(tables[path][west], tables[path][east]) for path, west, east in WIDE_PAIRS]
    for index, (west, east) in enumerate(pairs):
        report.check(west[1]["orient"] == "FN", f"{west[0]} is {west[1]['orient']}, not FN (MY, pins east)")
        report.check(east[1]["orient"] == "N", f"{east[0]} is {east[1]['orient']}, not N (R0, pins west)")
        report.check(abs(west[2][1] - east[2][1]) < 1e-6, f"{west[0]} and {east[0]} are not side by side")
        channels.append(east[2][0] - west[2][2])
        if index + 1 < len(pairs):
            gap = pairs[index + 1][0][2][0] - east[2][2]
            report.check(abs(gap) <= ABUT_TOLERANCE_UM, f"backs of pairs {index} and {index + 1} are {gap:.3f} um apart")
    report.check(min(channels) >= CHANNEL_MIN_UM, f"pin channel of {min(channels):.3f} um is under {CHANNEL_MIN_UM} um")
    report.check(max(channels) - min(channels) < 0.01, "pin channels differ in width")

    boxes = [pair[side][2] for pair in pairs for side in (0, 1)]
    top = max(box[3] for box in boxes)
    report.check(core[3] - top < row_height, "macro band does not reach the north edge of the core")
    report.check(all(abs(box[1] - boxes[0][1]) < 1e-6 for box in boxes) and boxes[0][1] >= core[1],
                 "macros do not form one band at the north edge")
    report.check(abs(boxes[0][1] / 0.048 - round(boxes[0][1] / 0.048)) < 1e-6,
                 f"band bottom {boxes[0][1]:.3f} um is off the 0.048 um M4 pitch, so the pins miss the M4 tracks")
    report.check(boxes[0][0] >= core[0] - 1e-6 and boxes[-1][2] <= core[2] + 1e-6, "the band leaves the core")
    report.info(f"pin channel {min(channels):.3f} um, band {boxes[0][0]:.3f} to {boxes[-1][2]:.3f} um, "
                f"bottom {boxes[0][1]:.3f} um")

    # Supply: each macro's M4 bars run from BAR_INSET_UM inside either side
    # edge, and an M5 strap joins them only where it lies wholly over them
    for net in SUPPLY_NETS:
        straps = [box for name, layer, box in floorplan["straps"] if name == net and layer == STRAP_LAYER]
        if not straps:
            raise InputError(f"the floorplan DEF has no {STRAP_LAYER} straps on {net}")
        for name, box in ((pair[side][0], pair[side][2]) for pair in pairs for side in (0, 1)):
            bar = (box[0] + BAR_INSET_UM, box[2] - BAR_INSET_UM)
            over = [strap for strap in straps if strap[1] < box[3] and strap[3] > box[1]]
            across = [strap for strap in over if strap[0] < bar[0] < strap[2] or strap[0] < bar[1] < strap[2]]
            joined = [strap for strap in over if strap[0] >= bar[0] - 1e-6 and strap[2] <= bar[1] + 1e-6]
            report.check(not across, f"{len(across)} {net} straps on {STRAP_LAYER} cross the end of {name}'s supply bars")
            report.check(len(joined) >= MACRO_STRAPS_MIN,
                         f"{name} has {len(joined)} {net} straps over its supply bars, fewer than {MACRO_STRAPS_MIN}")

    # Keep-outs: no row and no cell within the halo of a macro
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3]) for box in boxes]
    for row in placed["rows"]:
        row_box = (row[0], row[1], row[0] + row[2], row[1] + row_height)
        if any(overlaps(row_box, keepout) for keepout in keepouts):
            report.faults.append(f"row at ({row[0]:.3f}, {row[1]:.3f}) lies in a macro keep-out")
            break
    intruders = 0
    for name, component in placed["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        if any(overlaps(instance_box(component, masters), keepout) for keepout in keepouts):
            intruders += 1
    report.check(intruders == 0, f"{intruders} cells lie in macro keep-outs")
    report.info(f"keep-outs {halo_x} um at the pin edges and {halo_y} um under the band, {intruders} cells inside")


def check_channel_straps(floorplan, placed, masters, row_height, report):
    """Every row segment between two macros is crossed by a VDD and a VSS strap on M5.

    A strap crosses a row when its whole width lies within the row's length
    and it reaches into the row's height (a strap ends on the outer rail of
    its own net at the core's edges), so that the row's rail of that net
    meets the strap there."""
    print("Channel straps")
    straps = {net: [box for name, layer, box in floorplan["straps"] if name == net and layer == STRAP_LAYER]
              for net in SUPPLY_NETS}
    for net in SUPPLY_NETS:
        if not straps[net]:
            raise InputError(f"the floorplan DEF has no {STRAP_LAYER} straps on {net}")
    macros = []
    for component in placed["components"].values():
        master = masters.get(component["master"])
        if master is not None and master["class"].startswith("BLOCK"):
            macros.append(instance_box(component, masters))
    if not macros:
        raise InputError("the placed DEF has no macros")
    channel_rows = 0
    rows_crossed = 0
    bare = []
    for x, y, width, count in floorplan["rows"]:
        box = (x, y, x + width, y + row_height)
        west = any(abs(macro[2] - box[0]) < 1.5 and macro[1] < box[3] and box[1] < macro[3] for macro in macros)
        east = any(abs(macro[0] - box[2]) < 1.5 and macro[1] < box[3] and box[1] < macro[3] for macro in macros)
        crossed = {net: any(strap[0] >= box[0] - 1e-6 and strap[2] <= box[2] + 1e-6
                            and strap[1] <= box[3] + 1e-6 and strap[3] >= box[1] - 1e-6 for strap in straps[net])
                   for net in SUPPLY_NETS}
        if west and east:
            channel_rows += 1
        if all(crossed.values()):
            rows_crossed += 1
        else:
            missing = " and no ".join(net for net in SUPPLY_NETS if not crossed[net])
            bare.append(f"row at ({x:.3f}, {y:.3f}), {width:.3f} um long, is crossed by no {missing} strap on {STRAP_LAYER}")
    report.check(channel_rows > 0, "no row segment lies between two macros")
    for message in bare[:10]:
        report.faults.append(message)
    if len(bare) > 10:
        report.faults.append(f"{len(bare) - 10} more rows are crossed by no VDD or no VSS strap")
    report.info(f"{len(floorplan['rows'])} row segments, {channel_rows} in pin channels, {rows_crossed} crossed "
                f"by a VDD and a VSS strap on {STRAP_LAYER}")


def check_pins(placed, table, die, report):
    print("Pins")
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    signal_pins = {name for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = {row["port"] for row in table}
    report.check(len(listed) == len(table), "the pin table lists a port twice")
    for name in sorted(signal_pins - listed):
        report.faults.append(f"pin {name} has no row in the pin table")
    for name in sorted(listed - signal_pins):
        report.faults.append(f"pin {name} of the pin table is not in the DEF")

    tolerance = PIN_TOLERANCE_UM
    edges = {}
    for row in table:
        pin = placed["pins"].get(row["port"])
        if pin is None or pin["location"] is None:
            continue
        x, y = pin["location"]
        distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        edge = min(distances, key=distances.get)
        if not report.check(edge == row["edge"], f"pin {row['port']} is on the {edge} edge, not {row['edge']}"):
            continue
        report.check(pin["layer"] == row["layer"], f"pin {row['port']} is on {pin['layer']}, not {row['layer']}")
        along = x - (die[0] + die_w / 2) if edge in "NS" else y - (die[1] + die_h / 2)
        report.check(abs(along - row["offset"]) <= tolerance,
                     f"pin {row['port']} is {along:.3f} um from the middle of its edge, not {row['offset']:.3f}")
        edges.setdefault(edge, []).append((along, row["offset"], row["port"]))
    for edge, pins in edges.items():
        by_place = [port for _, _, port in sorted(pins)]
        by_table = [port for _, _, port in sorted(pins, key=lambda pin: pin[1])]
        if by_place != by_table:
            first = next(index for index, pair in enumerate(zip(by_place, by_table)) if pair[0] != pair[1])
            report.faults.append(f"{edge} edge order differs from the pin table at {by_place[first]}")
    clock = placed["pins"].get("clk")
    if clock and clock["location"]:
        report.check(abs(clock["location"][0] - die_w / 2) <= CLOCK_TOLERANCE * die_w,
                     f"clk at x = {clock['location'][0]:.3f} um is not near the middle ({die_w / 2:.3f} um)")
        report.info(f"clk at x = {clock['location'][0]:.3f} um of {die_w:.3f} um")
    report.info(", ".join(f"{edge} {len(pins)}" for edge, pins in sorted(edges.items())) + " pins")


def check_layers(placed, report):
    print("Layers")
    power_pins = [pin for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    report.check(power_pins and all(pin["layer"] in MESH_LAYERS for pin in power_pins),
                 "supply pins are not on the M8 and M9 mesh")
    for name, pin in placed["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            report.check(layer_number(pin["layer"]) <= SIGNAL_TOP, f"signal pin {name} is on {pin['layer']}")
    wire_layers = {layer for layer, shape in placed["special_wires"] if shape != "DRCFILL"}
    report.check(MESH_LAYERS <= wire_layers, "the grid has no M8 and M9 mesh")
    report.check(wire_layers <= POWER_WIRE_LAYERS, f"supply wires on {sorted(wire_layers - POWER_WIRE_LAYERS)}")
    high = [(net, layer) for net, layer in placed["net_wires"] if layer_number(layer) > SIGNAL_TOP]
    report.check(not high, f"{len(high)} signal wires above M{SIGNAL_TOP}, first on net {high[0][0] if high else ''}")
    report.info(f"supply wires on {', '.join(sorted(wire_layers))}, {len(placed['net_wires'])} signal wires")


def check_chains(placed, masters, report):
    print("Scan chains")
    components = placed["components"]
    loads = {}
    driver = {}
    port_of_net = {}
    net_of = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_of_net.setdefault(net, []).append(pin)
                continue
            net_of[(instance, pin)] = net
            direction = masters[components[instance]["master"]]["pins"].get(pin, "INOUT")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def single_input(instance):
        master = masters[components[instance]["master"]]
        inputs = [pin for pin, direction in master["pins"].items()
                  if direction == "INPUT" and (instance, pin) in net_of]
        return inputs[0] if len(inputs) == 1 else None

    def source(instance, pin, through_gates):
        """Port or instance that drives a pin through buffers, inverters and, for clocks, gates."""
        net = net_of.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None
            for port in port_of_net.get(net, []):
                if placed["pins"][port]["use"] != "POWER":
                    if net not in driver:
                        return ("port", port)
            if net not in driver:
                return None
            cell, _ = driver[net]
            master = components[cell]["master"]
            if through_gates and master.startswith("ICG"):
                net = net_of.get((cell, "CLK"))
                continue
            previous = single_input(cell)
            if previous is None:
                return ("cell", cell)
            net = net_of.get((cell, previous))
        return None

    flops = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    report.check(flops, "no scan flops in the placed DEF")

    # Spare flops have D, SI, SE and CLK on tie cells and QN open, and are on
    # no chain; any other flop named as a spare is a fault
    def tied(instance, pin):
        net = net_of.get((instance, pin))
        return net in driver and components[driver[net][0]]["master"].startswith("TIE")

    spares = [flop for flop in flops if flop.startswith("spare_")]
    loose = [flop for flop in spares
             if not all(tied(flop, pin) for pin in ("D", "SI", "SE", "CLK")) or (flop, "QN") in net_of]
    report.check(not loose, f"{len(loose)} spare flops are not tied with QN open, first {loose[0] if loose else ''}")
    flops = [flop for flop in flops if flop not in spares]
    if spares:
        report.info(f"{len(spares)} spare flops, tied and on no chain")
    other = [name for name, component in components.items()
             if re.match(r"(DFF|DHL|DLL|SDFL|ASYNC)", component["master"])]
    report.check(not other, f"{len(other)} flops without scan, first {other[0] if other else ''}")
    domain = {}
    for flop in flops:
        clock = source(flop, "CLK", True)
        if report.check(clock and clock[0] == "port" and clock[1] in ("clk", "ring_clk"),
                        f"clock of {flop} comes from no clock port"):
            domain[flop] = clock[1]
    first_stages = set()
    for flop in flops:
        start = source(flop, "D", False)
        if start is None:
            continue
        if start[0] == "port" and start[1] in RESET_PORTS:
            first_stages.add(flop)
        elif start[0] == "cell" and start[1] in domain and domain[start[1]] != domain.get(flop):
            first_stages.add(flop)

    def next_flops(net):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in loads.get(current, []):
                if pin == "SI" and instance in domain:
                    found.append(instance)
                elif single_input(instance) == pin:
                    outputs = [out for out, direction in masters[components[instance]["master"]]["pins"].items()
                               if direction == "OUTPUT" and (instance, out) in net_of]
                    pending.extend(net_of[(instance, out)] for out in outputs)
        return found

    in_chain = {}
    chain_count = 0
    for chain in range(MAIN_CHAINS + RING_CHAINS):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = next((net for net, ports in port_of_net.items() if scan_in in ports), None)
        if not report.check(net is not None, f"{scan_in} drives nothing"):
            continue
        order = []
        while True:
            successors = next_flops(net)
            if not successors:
                break
            if not report.check(len(successors) == 1, f"chain {chain} forks after {order[-1] if order else scan_in}"):
                break
            flop = successors[0]
            if not report.check(flop not in in_chain, f"{flop} is in chains {in_chain.get(flop)} and {chain}"):
                break
            in_chain[flop] = chain
            order.append(flop)
            net = net_of.get((flop, "QN"))
        reached = net is not None and any(
            scan_out in port_of_net.get(candidate, []) for candidate in reachable_nets(net, loads, single_input, net_of, masters, components))
        if not report.check(order and reached, f"chain {chain} does not run from {scan_in} to {scan_out}"):
            continue
        chain_count += 1
        clocks = {domain.get(flop) for flop in order}
        wanted = "ring_clk" if chain >= MAIN_CHAINS else "clk"
        report.check(clocks == {wanted}, f"chain {chain} mixes or misses its clock: {sorted(str(c) for c in clocks)}")
        report.check(order[-1] not in first_stages, f"chain {chain} ends on synchronizer first stage {order[-1]}")
        report.info(f"chain {chain}: {len(order):5d} flops on {wanted}, ends on {order[-1]}")
    missing = [flop for flop in flops if flop not in in_chain]
    report.check(not missing, f"{len(missing)} scan flops are in no chain, first {missing[0] if missing else ''}")
    report.check(chain_count == MAIN_CHAINS + RING_CHAINS, f"{chain_count} chains traced, {MAIN_CHAINS + RING_CHAINS} expected")

    unreached = [flop for flop in flops if source(flop, "SE", False) != ("port", "scan_en")]
    report.check(not unreached, f"{len(unreached)} SE pins are not driven from scan_en, first {unreached[0] if unreached else ''}")
    report.info(f"{len(flops)} scan flops, {len(first_stages)} synchronizer first stages")


def reachable_nets(net, loads, single_input, net_of, masters, components):
    nets = [net]
    index = 0
    while index < len(nets):
        for instance, pin in loads.get(nets[index], []):
            if single_input(instance) == pin and not components[instance]["master"].startswith("SDFH"):
                for out, direction in masters[components[instance]["master"]]["pins"].items():
                    if direction == "OUTPUT" and (instance, out) in net_of:
                        nets.append(net_of[(instance, out)])
        index += 1
    return nets


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    build = ROOT / "build" / "cunene_fic"
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", default=build / "2_floorplan.def")
    parser.add_argument("--placed", default=build / "3_place_detail.def")
    parser.add_argument("--pin-table", default=ROOT / "flow" / "pin_table.csv")
    parser.add_argument("--setup", default=ROOT / "flow" / "setup.tcl")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="release",
                        help="the outline held: release 1.0 to 1.3's, the compact derivative's, or release "
                             "1.1's with the wide-word derivative's band, whose settings file replaces setup.tcl's "
                             "settings")
    arguments = parser.parse_args()

    global UTILIZATION, DIE_UM, CORE_UM, UTILIZATION_TOLERANCE
    outline = OUTLINES[arguments.outline]
    UTILIZATION, DIE_UM, CORE_UM = outline["utilization"], outline["die"], outline["core"]
    UTILIZATION_TOLERANCE = outline["tolerance"]
    overlay = ROOT / "flow" / outline["overlay"] if outline["overlay"] else None
    print(f"Outline held: {arguments.outline}")

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise InputError("FLOW_HOME is not set")
        lef_dir = pathlib.Path(flow_home) / "platforms" / "asap7" / "lef"
        # Every flavour's cell LEF, since a layout may hold LVT, SLVT and RVT cells
        masters = read_lef([lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")]
                           + [lef_dir / f"{TAG_MASTER}.lef", lef_dir / f"{BITMAP_MASTER}.lef",
                              lef_dir / f"{WIDE_MASTER}.lef"])
        row_height = masters["TAPCELL_ASAP7_75t_L"]["size"][1]
        settings = read_settings(arguments.setup, overlay)
        table = read_pin_table(arguments.pin_table)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)

        report = Report()
        check_settings(settings, report)
        die, core = check_outline(floorplan, placed, masters, settings, row_height, report)
        if arguments.outline == "wide":
            check_wide_macros(floorplan, placed, masters, settings, core, row_height, report)
        else:
            check_macros(placed, masters, settings, core, row_height, report)
        check_channel_straps(floorplan, placed, masters, row_height, report)
        check_pins(placed, table, die, report)
        check_layers(placed, report)
        check_chains(placed, masters, report)
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR: floorplan check cannot run: {error}")
        return 2

    for fault in report.faults:
        print(f"FAIL: {fault}")
    if report.faults:
        print(f"Floorplan check FAILED: {len(report.faults)} fault(s)")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
