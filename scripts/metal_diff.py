#!/usr/bin/env python3
# ==============================================================================
# metal_diff.py : layers and nets that a metal revision changed
# ==============================================================================

import argparse
import collections
import re
import sys

VIAS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6",
        "VIA78": "V7", "VIA89": "V8", "VIA9Pad": "V9"}


def fail(message):
    sys.exit(f"metal diff: {message}")


def via_layer(name):
    for prefix, layer in VIAS.items():
        if name.startswith(prefix):
            return layer
    fail(f"via {name} of no known layer")


def read_nets(path):
    """Each net's pins and its wiring as a set of (layer, shape) items."""
    text = open(path).read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        fail(f"{path}: no NETS section")
    nets = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", match.group(2), re.M | re.S):
        name = entry.split()[1]
        head = entry.split("+")[0]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        shapes = set()
        routing = re.search(r"\+ ROUTED (.*?)(?:\s*\+ USE \w+)?\s*;\s*$", entry, re.S)
        if routing:
            for element in re.split(r"\s+NEW\s+", routing.group(1).strip()):
                tokens = element.replace("(", " ( ").replace(")", " ) ").split()
                layer = tokens[0]
                points, last, via, rect = [], None, None, None
                index = 1
                while index < len(tokens):
                    if tokens[index] == "(":
                        end = tokens.index(")", index)
                        values = tokens[index + 1:end]
                        index = end + 1
                        if rect == "pending":
                            rect = tuple(int(value) for value in values)
                            continue
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        last = (x, y)
                        points.append(last)
                    elif tokens[index] == "RECT":
                        rect = "pending"
                        index += 1
                    elif tokens[index] == "TAPER":
                        layer += " TAPER"
                        index += 1
                    else:
                        via = tokens[index]
                        index += 1
                taper = layer.endswith(" TAPER")
                layer = layer.split()[0]
                if via:
                    shapes.add((via_layer(via), ("via", via, points[-1], taper)))
                elif rect is not None:
                    shapes.add((layer, ("patch", points[0], rect)))
                elif len(points) == 2:
                    a, b = sorted(points)
                    shapes.add((layer, ("wire", a, b, taper)))
                elif len(points) == 1:
                    shapes.add((layer, ("point", points[0])))
                else:
                    fail(f"net {name}: unparsed path element {element}")
        nets[name] = (pins, shapes)
    return nets


def read_pin_shapes(lef_files):
    """M1 rectangles of every cell pin, in nm, and each cell's size."""
    pins, sizes = {}, {}
    for path in lef_files:
        macro = pin = layer = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro, pin = fields[1], None
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "OBS":
                pin = None
            elif fields[0] == "LAYER" and pin:
                layer = fields[1]
            elif fields[0] == "RECT" and pin and layer == "M1":
                pins.setdefault(macro, []).append(tuple(round(float(value) * 1000) for value in fields[1:5]))
    return pins, sizes


def via_pads_on_pins(path, vias, lef_files, pad):
    """The V1 vias whose M1 pad does not lie inside an M1 pin shape of a cell."""
    pins, sizes = read_pin_shapes(lef_files)
    text = open(path).read()
    rows = collections.defaultdict(list)
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED|FIRM) "
                                                 r"\( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in pins:
            rows[int(y)].append((int(x), master, orient))
    outside = []
    for x, y in vias:
        x1, y1, x2, y2 = x - pad[0], y - pad[1], x + pad[0], y + pad[1]
        inside = False
        for row_y in rows:
            if not row_y <= y <= row_y + 270:
                continue
            for cell_x, master, orient in rows[row_y]:
                width, height = sizes[master]
                if not cell_x <= x <= cell_x + width:
                    continue
                for bx1, by1, bx2, by2 in pins[master]:
                    if orient in ("FS", "S"):
                        by1, by2 = height - by2, height - by1
                    if orient in ("FN", "S"):
                        bx1, bx2 = width - bx2, width - bx1
                    if cell_x + bx1 <= x1 and x2 <= cell_x + bx2 and row_y + by1 <= y1 and y2 <= row_y + by2:
                        inside = True
        if not inside:
            outside.append((x, y))
    return outside


def length(shapes, layer=None):
    total = 0
    for shape_layer, shape in shapes:
        if shape[0] == "wire" and (layer is None or shape_layer == layer):
            (x1, y1), (x2, y2) = shape[1], shape[2]
            total += abs(x2 - x1) + abs(y2 - y1)
    return total / 1000.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--revision", required=True, help="DEF of the metal revision")
    parser.add_argument("--allowed", default="V1 M2 V2 M3 V3 M4", help="layers that may change")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the M1 pads of V1 vias")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    allowed = set(args.allowed.split())
    base = read_nets(args.base)
    revision = read_nets(args.revision)
    added = collections.Counter()
    removed = collections.Counter()
    changed = []
    for name in sorted(set(base) | set(revision)):
        old_pins, old_shapes = base.get(name, (frozenset(), set()))
        new_pins, new_shapes = revision.get(name, (frozenset(), set()))
        if old_pins == new_pins and old_shapes == new_shapes:
            continue
        for layer, _ in new_shapes - old_shapes:
            added[layer] += 1
        for layer, _ in old_shapes - new_shapes:
            removed[layer] += 1
        changed.append((name, name not in base, old_pins != new_pins, new_shapes))

    lines = ["Metal Revision against its Base", "", f"base      {args.base}", f"revision  {args.revision}", ""]
    lines.append("Shapes changed by layer.")
    lines.append("")
    lines.append(f"  {'layer':6s} {'added':>7s} {'removed':>8s}  allowed")
    failures = []
    for layer in sorted(set(added) | set(removed), key=lambda value: (value[1:], value[0])):
        permitted = layer in allowed
        lines.append(f"  {layer:6s} {added[layer]:7d} {removed[layer]:8d}  {'yes' if permitted else 'NO'}")
        if not permitted:
            failures.append(f"{added[layer] + removed[layer]} shapes changed on {layer}")
    # A V1 via draws a pad on M1 too. Where each changed via's pad lies inside
    # a cell pin's M1 shape, the M1 mask is the same in both layouts.
    if args.lef:
        gained, lost = [], []
        for name, new, pins_changed, shapes in changed:
            old_shapes = base.get(name, (frozenset(), set()))[1]
            gained += [shape[2] for layer, shape in shapes - old_shapes if layer == "V1"]
            lost += [shape[2] for layer, shape in old_shapes - shapes if layer == "V1"]
        outside = via_pads_on_pins(args.revision, gained, args.lef, (9, 11)) + \
            via_pads_on_pins(args.base, lost, args.lef, (9, 11))
        lines.append("")
        lines.append(f"M1 pads of the {len(gained)} V1 vias added and {len(lost)} removed: "
                     f"{len(gained) + len(lost) - len(outside)} inside a cell pin's M1 shape, {len(outside)} outside")
        if outside:
            failures.append(f"{len(outside)} V1 via pads outside cell pins change the M1 mask, first at {outside[0]}")
    lines.append("")
    lines.append("Routed length of each changed net, in um, in the revision.")
    lines.append("")
    lines.append(f"  {'net':28s} {'kind':14s} {'total':>8s} {'M2':>7s} {'M3':>7s} {'M4':>7s}")
    for name, new, pins_changed, shapes in changed:
        kind = "new" if new else ("pins changed" if pins_changed else "wiring only")
        lines.append(f"  {name:28s} {kind:14s} {length(shapes):8.2f} {length(shapes, 'M2'):7.2f} "
                     f"{length(shapes, 'M3'):7.2f} {length(shapes, 'M4'):7.2f}")
    lines.append("")
    lines.append(f"{len(changed)} nets changed, {sum(1 for item in changed if item[1])} of them new")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("metal diff: " + ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4] + [line for line in lines if line.startswith(("  V", "  M", "FAIL", "metal", "M1 pads",
                                                                             str(len(changed))))]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
