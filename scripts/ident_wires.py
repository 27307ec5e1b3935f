#!/usr/bin/env python3
# ==============================================================================
# ident_wires.py : cuts and rip-ups of a metal-only change in a DEF
# ==============================================================================

import argparse
import collections
import re
import sys

CHANGEABLE = {"M2", "M3", "M4", "V1", "V2", "V3"}
VIA_LAYERS = {"VIA12": ("M1", "M2", "V1"), "VIA23": ("M2", "M3", "V2"), "VIA34": ("M3", "M4", "V3"),
              "VIA45": ("M4", "M5", "V4"), "VIA56": ("M5", "M6", "V5"), "VIA67": ("M6", "M7", "V6"),
              "VIA78": ("M7", "M8", "V7"), "VIA89": ("M8", "M9", "V8")}


def fail(message):
    sys.exit(f"ident wires: {message}")


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix):
            return layers
    fail(f"via {name} of no known layer pair")


def read_pins(lef_files):
    pins = collections.defaultdict(dict)
    for path in lef_files:
        macro = pin = layer = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == "LAYER" and pin:
                layer = fields[1]
            elif fields[0] == "RECT" and pin and layer in ("M1", "M2"):
                box = [round(float(value) * 1000) for value in fields[1:5]]
                pins[macro].setdefault(pin, []).append((layer, box))
    return pins


def transform(box, orient, x, y, width, height):
    x1, y1, x2, y2 = box
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    return (x + x1, y + y1, x + x2, y + y2)


def parse_paths(entry):
    """The routing of a net entry as path elements: (layer, points, via, rect)."""
    match = re.search(r"\+ ROUTED (.*?)(?:\s*\+ (?!ROUTED)\w+.*)?;\s*$", entry, re.S)
    if not match:
        return []
    elements = []
    for text in re.split(r"\s+NEW\s+", match.group(1).strip()):
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points, via, rect = [], None, None
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = tokens[index + 1:index + 1 + tokens[index:].index(")") - 1]
                index += len(values) + 2
                if rect is not None and rect == "pending":
                    rect = tuple(int(value) for value in values)
                    continue
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    fail(f"extension values are not handled: {text}")
                last = (x, y)
                points.append(last)
            elif token == "RECT":
                rect = "pending"
                index += 1
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                fail(f"{token} is not handled: {text}")
            else:
                via = token
                index += 1
        elements.append((layer, points, via, rect))
    return elements


def element_text(element):
    layer, points, via, rect = element
    text = f"{layer} " + " ".join(f"( {x} {y} )" for x, y in points)
    if rect is not None:
        text += " RECT ( " + " ".join(str(value) for value in rect) + " )"
    if via:
        text += f" {via}"
    return text


def entry_with(entry, elements):
    head = re.split(r"\s*\+ ROUTED ", entry)[0].rstrip()
    tail = ""
    match = re.search(r"\+ ROUTED .*?((?:\s*\+ (?!ROUTED)\w+[^+;]*)*)\s*;\s*$", entry, re.S)
    if match:
        tail = match.group(1)
    else:
        head, _, rest = entry.rstrip().rstrip(";").partition("+ USE")
        tail = f" + USE{rest}" if rest else ""
        head = head.rstrip()
    if not elements:
        return f"{head}{tail} ;"
    body = "\n      NEW ".join(element_text(element) for element in elements)
    return f"{head}\n      + ROUTED {body}{tail} ;"


def cut_branch(elements, on_pin):
    """Removes the wiring that reaches a pin and the M2 to M4 wiring that only led to it."""
    def ends(element):
        layer, points, via, rect = element
        if via:
            bottom, top, cut = via_layers(via)
            return [(bottom, *points[-1]), (top, *points[-1])], cut
        if rect is not None or len(points) == 1:
            return [(layer, *points[0])], layer
        return [(layer, *points[0]), (layer, *points[-1])], layer

    def on_segment(node, element):
        layer, points, via, rect = element
        if via or rect is not None or len(points) != 2 or node[0] != layer:
            return False
        (x1, y1), (x2, y2) = points
        return min(x1, x2) <= node[1] <= max(x1, x2) and min(y1, y2) <= node[2] <= max(y1, y2)

    alive = set(range(len(elements)))
    start = None
    for index, element in enumerate(elements):
        nodes, layer = ends(element)
        if element[3] is None and layer in CHANGEABLE and any(on_pin(node) for node in nodes):
            start = index
            break
    if start is None:
        return None
    removed = {start}
    alive.discard(start)
    pending = [node for node in ends(elements[start])[0] if not on_pin(node)]
    while pending:
        node = pending.pop()
        touching = [index for index in alive if node in ends(elements[index])[0] or on_segment(node, elements[index])]
        patches = [index for index in touching if elements[index][3] is not None]
        edges = [index for index in touching if index not in patches]
        if len(edges) != 1:
            continue
        index = edges[0]
        nodes, layer = ends(elements[index])
        if layer not in CHANGEABLE or node not in nodes:
            continue
        for patch in patches:
            alive.discard(patch)
            removed.add(patch)
        alive.discard(index)
        removed.add(index)
        pending.extend(other for other in nodes if other != node)
    # A node where the walk met a held layer keeps only a via pad: it is
    # returned so that a tap can land there and give the pad its wire
    dangling = []
    for index in removed:
        for node in ends(elements[index])[0]:
            if on_pin(node) or node[0] not in ("M2", "M3", "M4"):
                continue
            rest = [other for other in alive if node in ends(elements[other])[0] or on_segment(node, elements[other])]
            if rest and all(elements[other][2] and node[0] == via_layers(elements[other][2])[0] and
                            via_layers(elements[other][2])[2] not in CHANGEABLE for other in rest):
                dangling.append(node)
    return ([elements[index] for index in sorted(alive)], [elements[index] for index in sorted(removed)],
            sorted(set(dangling)))


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) > 1:
            layer = fields[1]
        elif fields[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = round(float(fields[1]) * 1000)
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout with the new connections")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--changes", required=True, help="lines: lost|gained net instance pin")
    parser.add_argument("--out", required=True, help="layout with the cut and ripped-up wiring")
    parser.add_argument("--nets", required=True, help="written: the nets to route, a line each")
    parser.add_argument("--taps", required=True, help="written: tap net, host net, layer and window")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    widths = layer_widths(args.lef[0])
    pins = read_pins(args.lef[1:])
    text = open(args.def_file).read()
    sizes = {}
    for path in args.lef[1:]:
        macro = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
    places = {}
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED|FIRM) "
                                                 r"\( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        places[name] = (master, int(x), int(y), orient)

    def pin_shapes(inst, pin):
        if inst not in places:
            fail(f"no placed instance {inst}")
        master, x, y, orient = places[inst]
        width, height = sizes[master]
        shapes = [(layer, transform(box, orient, x, y, width, height)) for layer, box in pins[master].get(pin, [])]
        if not shapes:
            fail(f"no shape of {master}/{pin}")
        return shapes

    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        fail("no NETS section")
    entries = re.findall(r"^\s*- .*?;\s*$", match.group(2), re.M | re.S)
    by_name = {entry.split()[1]: index for index, entry in enumerate(entries)}

    lost = collections.defaultdict(list)
    gained = collections.defaultdict(list)
    for line in open(args.changes):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or fields[0] not in ("lost", "gained"):
            fail(f"unparsed change: {line.strip()}")
        (lost if fields[0] == "lost" else gained)[fields[1]].append((fields[2], fields[3]))

    report, routed, taps = [], [], []
    for net in sorted(set(lost) | set(gained)):
        if net not in by_name:
            fail(f"no net {net}")
        entry = entries[by_name[net]]
        elements = parse_paths(entry)
        layers = {element[0] if not element[2] else via_layers(element[2])[2] for element in elements}
        if any(element[0] == "M1" and not element[2] for element in elements):
            fail(f"net {net} has wiring on M1")
        held = sorted(layer for layer in layers if layer not in CHANGEABLE and layer != "M1")
        if not held:
            entries[by_name[net]] = entry_with(entry, [])
            routed.append(net)
            report.append(f"route {net}: {len(elements)} elements on {' '.join(sorted(layers)) or 'none'} taken up")
            continue

        # Wiring above M4 stays: the lost pins are cut off at their M2 to M4
        # branch, and each gained pin gets a tap net onto the nearest wire,
        # or onto a via pad that a cut left without its wire
        dangling = []
        for inst, pin in lost[net]:
            shapes = pin_shapes(inst, pin)

            def on_pin(node, shapes=shapes):
                return any(layer == node[0] and x1 <= node[1] <= x2 and y1 <= node[2] <= y2
                           for layer, (x1, y1, x2, y2) in shapes)

            result = cut_branch(elements, on_pin)
            if result is None:
                fail(f"net {net} has no via onto {inst}/{pin}")
            elements, removed, pads = result
            dangling.extend(pads)
            report.append(f"cut {net} at {inst}/{pin}: " + "; ".join(element_text(element) for element in removed))
        entries[by_name[net]] = entry_with(entry, elements)
        if len(dangling) > len(gained[net]):
            fail(f"net {net} keeps {len(dangling)} via pads without wire and gains {len(gained[net])} pins")
        for inst, pin in gained[net]:
            if dangling:
                layer, qx, qy = dangling.pop(0)
                half = widths[layer] // 2
                tap = f"ident_tap_{len(taps)}"
                taps.append((tap, net, inst, pin, layer, qx - 25, qy - half, qx + 25, qy + half))
                routed.append(tap)
                report.append(f"tap {net} for {inst}/{pin} on the {layer} pad at ({qx}, {qy}) left by the cut")
                continue
            x1, y1, x2, y2 = pin_shapes(inst, pin)[0][1]
            px, py = (x1 + x2) // 2, (y1 + y2) // 2
            best = None
            for layer, points, via, rect in elements:
                if via or rect is not None or len(points) != 2 or layer not in ("M2", "M3", "M4"):
                    continue
                (ax, ay), (bx, by) = points
                if ay == by and abs(bx - ax) >= 200:
                    low, high = sorted((ax, bx))
                    qx = min(max(px, low + 80), high - 80)
                    point, horizontal = (qx, ay), True
                elif ax == bx and abs(by - ay) >= 200:
                    low, high = sorted((ay, by))
                    qy = min(max(py, low + 80), high - 80)
                    point, horizontal = (ax, qy), False
                else:
                    continue
                distance = abs(point[0] - px) + abs(point[1] - py)
                if best is None or distance < best[0]:
                    best = (distance, layer, point, horizontal)
            if best is None:
                fail(f"net {net} has no wire on M2 to M4 long enough for a tap")
            distance, layer, (qx, qy), horizontal = best
            half = widths[layer] // 2
            window = (qx - 25, qy - half, qx + 25, qy + half) if horizontal else (qx - half, qy - 25, qx + half, qy + 25)
            tap = f"ident_tap_{len(taps)}"
            taps.append((tap, net, inst, pin, layer) + window)
            routed.append(tap)
            report.append(f"tap {net} for {inst}/{pin} on {layer} at ({qx}, {qy}), {distance / 1000:.2f} um away")

    body = "\n".join(entry.rstrip("\n") for entry in entries) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text[:match.start(2)] + body + text[match.end(2):])
    with open(args.nets, "w") as stream:
        stream.write("".join(f"{net}\n" for net in routed))
    with open(args.taps, "w") as stream:
        stream.write("".join(" ".join(str(value) for value in tap) + "\n" for tap in taps))
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print(f"ident wires: {sum(1 for line in report if line.startswith('route'))} nets routed anew, "
          f"{sum(1 for line in report if line.startswith('cut'))} cuts, {len(taps)} taps")


if __name__ == "__main__":
    main()
