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
            elif token == "MASK":
                fail(f"masks are not handled: {text}")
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


def cut_branch(elements, access, layer_of_pin):
    """Removes the via onto a pin and the M2 to M4 wiring that only led to it."""
    # Nodes are (layer, x, y); each element is an edge or a patch at a node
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
        layer, points, via, rect = element
        if via and via.startswith("VIA12") and access(points[-1]):
            start = index
            break
    if start is None:
        return None
    removed = {start}
    alive.discard(start)
    node = ("M2", *elements[start][1][-1])
    while True:
        touching = [index for index in alive if node in ends(elements[index])[0] or on_segment(node, elements[index])]
        patches = [index for index in touching if elements[index][3] is not None]
        edges = [index for index in touching if index not in patches]
        if len(edges) != 1:
            break
        index = edges[0]
        nodes, layer = ends(elements[index])
        if layer not in CHANGEABLE or on_segment(node, elements[index]) and node not in nodes:
            break
        for patch in patches:
            alive.discard(patch)
            removed.add(patch)
        alive.discard(index)
        removed.add(index)
        others = [other for other in nodes if other != node]
        if not others:
            break
        node = others[0]
    return [elements[index] for index in sorted(alive)], [elements[index] for index in sorted(removed)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cuts", required=True, help="lines: net instance pin, a pin that leaves the net")
    parser.add_argument("--reroute", required=True, help="lines: net, a changed net that is routed anew")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    pins = read_pins(args.lef)
    text = open(args.def_file).read()
    sizes = {}
    for path in args.lef:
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

    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        fail("no NETS section")
    entries = re.findall(r"^\s*- .*?;\s*$", match.group(2), re.M | re.S)
    by_name = {entry.split()[1]: index for index, entry in enumerate(entries)}

    report = []
    reroute = [line.split()[0] for line in open(args.reroute) if line.strip() and not line.startswith("#")]
    for net in reroute:
        if net not in by_name:
            continue
        entry = entries[by_name[net]]
        layers = {element[0] if not element[2] else via_layers(element[2])[2] for element in parse_paths(entry)}
        held = sorted(layer for layer in layers if layer not in CHANGEABLE and layer != "M1")
        if held or "M1" in layers and any(element[0] == "M1" and not element[2] for element in parse_paths(entry)):
            fail(f"net {net} has wiring on {' '.join(held) or 'M1'} and cannot be routed anew on M2 to M4")
        entries[by_name[net]] = entry_with(entry, [])
        report.append(f"reroute {net} {len(parse_paths(entry))} elements on {' '.join(sorted(layers))}")

    for line in open(args.cuts):
        if not line.strip() or line.startswith("#"):
            continue
        net, inst, pin = line.split()
        if net in reroute:
            continue
        if net not in by_name:
            fail(f"no net {net}")
        if inst not in places:
            fail(f"no placed instance {inst}")
        master, x, y, orient = places[inst]
        width, height = sizes[master]
        shapes = [transform(box, orient, x, y, width, height) for layer, box in pins[master].get(pin, [])
                  if layer == "M1"]
        if not shapes:
            fail(f"no M1 shape of {master}/{pin}")

        def access(point, shapes=shapes):
            return any(x1 <= point[0] <= x2 and y1 <= point[1] <= y2 for x1, y1, x2, y2 in shapes)

        entry = entries[by_name[net]]
        result = cut_branch(parse_paths(entry), access, "M1")
        if result is None:
            fail(f"net {net} has no via onto {inst}/{pin}")
        kept, removed = result
        entries[by_name[net]] = entry_with(entry, kept)
        report.append(f"cut {net} at {inst}/{pin}: " + "; ".join(element_text(element) for element in removed))

    body = "\n".join(entry.rstrip("\n") for entry in entries) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text[:match.start(2)] + body + text[match.end(2):])
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print(f"ident wires: {sum(1 for line in report if line.startswith('cut'))} cuts, "
          f"{sum(1 for line in report if line.startswith('reroute'))} nets to route anew")


if __name__ == "__main__":
    main()
