#!/usr/bin/env python3
# ==============================================================================
# mask_diff.py : masks that a metal revision's GDS changes
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TILE_SIZE = 20.0
LISTED_SHAPES = 10

# Merge and XOR of one tile. Polygons clear of the tile's edge are whole and
# are kept as they are. The rest are clipped to the tile and merged again over
# the whole block, which counts each merged polygon exactly once.
TILE_SCRIPT = """
var core = _tile.sized(-1);
var merged_base = base.merged;
var merged_revision = revision.merged;
var difference = merged_base ^ merged_revision;
_output(base_whole, merged_base.inside(core), false);
_output(base_cut, merged_base.not_inside(core), true);
_output(revision_whole, merged_revision.inside(core), false);
_output(revision_cut, merged_revision.not_inside(core), true);
_output(xor_whole, difference.inside(core), false);
_output(xor_cut, difference.not_inside(core), true);
"""

Entry = collections.namedtuple("Entry", "layer datatype name purpose")


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer map
# ------------------------------------------------------------------------------

def read_layer_map(path):
    if not os.path.isfile(path):
        raise Failure(f"layer map {path} not found")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"layer map {path} does not parse: {error}")

    items = []

    def visit(node):
        members = node.findall("group-members")
        if members:
            for member in members:
                visit(member)
        else:
            items.append(node)

    for node in root.findall("properties"):
        visit(node)

    entries, unnamed, seen = [], [], set()
    for number, item in enumerate(items, 1):
        source = (item.findtext("source") or "").strip()
        name = (item.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not match:
            raise Failure(f"layer map entry {number}: unparsed source '{source}'")
        pair = (int(match.group(1)), int(match.group(2)))
        if pair in seen:
            raise Failure(f"layer map entry {number}: {pair[0]}/{pair[1]} is listed twice")
        seen.add(pair)

        # The kit's map lists its die area (235/0) without a name, so an empty
        # name is kept and the pair goes by its numbers.
        if not name:
            entries.append(Entry(pair[0], pair[1], f"{pair[0]}/{pair[1]}", "unnamed"))
            unnamed.append(pair)
            continue
        match = re.fullmatch(r"(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*)", name)
        if not match:
            raise Failure(f"layer map entry {number}: unparsed name '{name}'")
        if (int(match.group(1)), int(match.group(2))) != pair:
            raise Failure(f"layer map entry {number}: name '{name}' disagrees with source {source}")
        entries.append(Entry(pair[0], pair[1], match.group(3), match.group(4).strip()))

    if not entries:
        raise Failure(f"layer map {path} has no entries")
    return entries, unnamed


def parse_extra_layers(values):
    entries = []
    for value in values:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", value)
        if not match:
            raise Failure(f"extra layer '{value}' is not of the form L/D=NAME")
        entries.append(Entry(int(match.group(1)), int(match.group(2)), match.group(3), "command line"))
    return entries


# ------------------------------------------------------------------------------
# GDS files
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, role, path):
        self.role = role
        self.path = path
        if not os.path.isfile(path):
            raise Failure(f"{role} GDS {path} not found")

        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Failure(f"{role} GDS {path} does not read: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            names = " ".join(cell.name for cell in tops) or "none"
            raise Failure(f"{role} GDS has {len(tops)} top cells ({names}), exactly one is required")
        self.top = tops[0]

        self.pairs = set()
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.pairs.add((info.layer, info.datatype))

    def layer(self, layer, datatype):
        index = self.layout.find_layer(layer, datatype)
        if index is None:
            index = self.layout.layer(layer, datatype)
        return index

    def holds(self, index, flags):
        return any(next(iter(cell.shapes(index).each(flags)), None) is not None for cell in self.layout.each_cell())

    def texts(self, index):
        counts = collections.Counter()
        if not self.holds(index, db.Shapes.STexts):
            return counts
        for text in db.Texts(self.top.begin_shapes_rec(index)).each():
            counts[(text.string, text.x, text.y)] += 1
        return counts


# ------------------------------------------------------------------------------
# One layer/datatype
# ------------------------------------------------------------------------------

def compare(base, revision, layer, datatype, threads):
    base_index = base.layer(layer, datatype)
    revision_index = revision.layer(layer, datatype)
    result = {"xor_area": 0.0, "xor_polygons": 0, "base_polygons": 0, "revision_polygons": 0, "shapes": []}

    if base.holds(base_index, db.Shapes.SRegions) or revision.holds(revision_index, db.Shapes.SRegions):
        outputs = {name: db.Region() for name in
                   ("base_whole", "base_cut", "revision_whole", "revision_cut", "xor_whole", "xor_cut")}
        tiler = db.TilingProcessor()
        tiler.input("base", base.top.begin_shapes_rec(base_index))
        tiler.input("revision", revision.top.begin_shapes_rec(revision_index))
        for name, region in outputs.items():
            tiler.output(name, region)
        tiler.dbu = base.layout.dbu
        tiler.frame = base.top.dbbox() + revision.top.dbbox()
        tiler.tile_size(TILE_SIZE, TILE_SIZE)
        tiler.threads = threads
        tiler.queue(TILE_SCRIPT)
        tiler.execute(f"mask diff {layer}/{datatype}")

        difference = outputs["xor_whole"] + outputs["xor_cut"].merged()
        result["xor_polygons"] = difference.count()
        result["xor_area"] = difference.area() * base.layout.dbu ** 2
        result["base_polygons"] = outputs["base_whole"].count() + outputs["base_cut"].merged().count()
        result["revision_polygons"] = outputs["revision_whole"].count() + outputs["revision_cut"].merged().count()
        boxes = sorted((polygon.bbox() for polygon in difference.each()), key=lambda box: (box.left, box.bottom))
        result["shapes"] = [box.to_dtype(base.layout.dbu) for box in boxes[:LISTED_SHAPES]]

    base_texts = base.texts(base_index)
    revision_texts = revision.texts(revision_index)
    removed = base_texts - revision_texts
    added = revision_texts - base_texts
    result["base_texts"] = sum(base_texts.values())
    result["revision_texts"] = sum(revision_texts.values())
    result["label_changes"] = sum(removed.values()) + sum(added.values())
    result["labels"] = ([("removed", key) for key in sorted(removed)] + [("added", key) for key in sorted(added)])
    result["changed"] = result["xor_polygons"] > 0 or result["label_changes"] > 0
    return result


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table_line(entry, result):
    return (f"  {entry.name:<10}{entry.purpose:<22}{entry.layer:>3}/{entry.datatype:<5}"
            f"{'changed' if result['changed'] else 'unchanged':<11}{result['xor_area']:>12.3f}"
            f"{result['xor_polygons']:>10}{result['base_polygons']:>11}{result['revision_polygons']:>11}"
            f"{result['base_texts']:>10}{result['revision_texts']:>10}{result['label_changes']:>9}")


def run(args, lines, failures):
    started = time.monotonic()

    changeable_names = [name for name in args.changeable.split(",") if name]
    if args.threads < 1:
        raise Failure("--threads must be at least 1")
    entries, unnamed = read_layer_map(args.layer_map)
    extra = parse_extra_layers(args.extra_layer)
    named = {(entry.layer, entry.datatype) for entry in entries}
    for entry in extra:
        if (entry.layer, entry.datatype) in named:
            raise Failure(f"extra layer {entry.layer}/{entry.datatype} is already in the layer map")
    map_names = {entry.name for entry in entries + extra}
    missing = [name for name in changeable_names if name not in map_names]
    if missing:
        raise Failure(f"changeable layer {' '.join(missing)} not in the layer map")
    first_via = next((index for index, entry in enumerate(entries) if entry.name == "V1"), None)
    if first_via is None:
        raise Failure("the layer map has no V1 entry")

    base_names = {entry.name for entry in entries[:first_via]}
    changeable_numbers = {entry.layer for entry in entries + extra if entry.name in changeable_names}

    lines += ["Mask Change List", ""]
    designs = []
    for role, path in (("base", args.base), ("revision", args.revision)):
        design = Design(role, path)
        designs.append(design)
        lines += [f"{role:<11}{path}, top cell {design.top.name}"]
    base, revision = designs
    lines.append(f"{'layer map':<11}{os.path.basename(args.layer_map)} ({len(entries)} entries)")
    for entry in extra:
        lines.append(f"{'':<11}{entry.layer}/{entry.datatype} named {entry.name} on the command line")
    for layer, datatype in unnamed:
        lines.append(f"{'':<11}{layer}/{datatype} has no name in the map")
    numbers = " ".join(str(number) for number in sorted(changeable_numbers))
    lines.append(f"{'changeable':<11}{' '.join(changeable_names)} (GDS layers {numbers}, every datatype)")
    lines.append(f"{'unit':<11}{base.layout.dbu} um in the base, {revision.layout.dbu} um in the revision")
    lines.append("")

    if base.top.name != revision.top.name:
        raise Failure(f"top cells differ: {base.top.name} in the base, {revision.top.name} in the revision")
    if abs(base.layout.dbu - revision.layout.dbu) > 1e-12:
        raise Failure(f"database units differ: {base.layout.dbu} um in the base, {revision.layout.dbu} um in the revision")

    # Layers outside the map
    known = named | {(entry.layer, entry.datatype) for entry in extra}
    unmapped = []
    for pair in sorted((base.pairs | revision.pairs) - known):
        holders = [design.role for design in designs if pair in design.pairs]
        unmapped.append((Entry(pair[0], pair[1], f"{pair[0]}/{pair[1]}", "not in the map"), holders))

    # Layer table
    lines.append("Every layer/datatype of the map in map order, with the cells flattened and the shapes merged. "
                 "Areas are in um^2.")
    lines.append("")
    lines.append(f"  {'layer':<10}{'purpose':<22}{'GDS':<9}{'state':<11}{'XOR area':>12}{'XOR poly':>10}"
                 f"{'base poly':>11}{'rev poly':>11}{'base txt':>10}{'rev txt':>10}{'labels':>9}")
    results = []
    for entry in entries + extra + [item[0] for item in unmapped]:
        result = compare(base, revision, entry.layer, entry.datatype, args.threads)
        results.append((entry, result))
        lines.append(table_line(entry, result))
    lines.append("")

    # Verdicts
    kinds = {}
    for entry, result in results[:len(entries) + len(extra)]:
        if entry.layer in changeable_numbers:
            kind = "changeable"
        elif entry.name in base_names:
            kind = "base"
        else:
            kind = "held"
        kinds[(entry.layer, entry.datatype)] = kind

    order, changed, differing = [], set(), collections.defaultdict(list)
    for entry, result in results[:len(entries) + len(extra)]:
        if entry.name not in order:
            order.append(entry.name)
        if result["changed"]:
            changed.add(entry.name)
            if kinds[(entry.layer, entry.datatype)] != "changeable":
                differing[entry.name].append((entry, result))
    changed_names = [name for name in order if name in changed]
    held_names = [name for name in order if name not in changed]
    lines.append(f"Masks changed: {' '.join(changed_names) or 'none'}")
    lines.append(f"Masks held: {' '.join(held_names) or 'none'}")
    if unmapped:
        lines.append(f"Not in the layer map: {' '.join(entry.name for entry, _ in unmapped)}")
    lines.append("")

    if differing:
        lines.append(f"Differences outside the changeable masks, at most {LISTED_SHAPES} XOR polygons "
                     f"and {LISTED_SHAPES} labels of each layer/datatype, in um.")
        lines.append("")
    for name, items in differing.items():
        for entry, result in items:
            lines.append(f"  {entry.name} {entry.purpose} {entry.layer}/{entry.datatype}: "
                         f"{result['xor_polygons']} XOR polygons, {result['xor_area']:.3f} um^2, "
                         f"{result['label_changes']} labels")
            for box in result["shapes"]:
                lines.append(f"    ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
            for change, (string, x, y) in result["labels"][:LISTED_SHAPES]:
                dbu = base.layout.dbu
                lines.append(f"    label {string} at ({x * dbu:.3f}, {y * dbu:.3f}) {change}")
        pairs = " ".join(f"{entry.layer}/{entry.datatype}" for entry, _ in items)
        kind = "base" if name in base_names else "held"
        failures.append(f"{kind} layer {name} differs ({pairs})")
    if differing:
        lines.append("")

    for entry, holders in unmapped:
        failures.append(f"layer/datatype {entry.name} of the {' and the '.join(holders)} is not in the layer map")

    elapsed = time.monotonic() - started
    lines.append(f"Compared {len(results)} layer/datatype pairs.")
    return (f"masks changed {' '.join(changed_names) or 'none'}, {len(held_names)} masks held, "
            f"{len(results)} layer/datatype pairs compared in {elapsed:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files mask by mask with the cells flattened.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout layer properties file")
    parser.add_argument("--report", required=True)
    parser.add_argument("--changeable", default="V1,M2,V2,M3,V3,M4", help="mask layers that may change")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--extra-layer", action="append", default=[], metavar="L/D=NAME",
                        help="a layer/datatype that the map lacks, compared as a held layer")
    args = parser.parse_args()

    lines, failures, summary = [], [], None
    try:
        summary = run(args, lines, failures)
    except Failure as error:
        failures.append(str(error))
    except Exception as error:
        failures.append(f"stopped by {type(error).__name__}: {error}")

    verdict = [f"mask diff: {failure}" for failure in failures] or [f"mask diff: PASS, {summary}"]
    written = [re.sub(r" in \d+ s$", "", line) for line in verdict]
    try:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines + written) + "\n")
    except OSError as error:
        verdict.append(f"mask diff: report {args.report} not written: {error}")
        failures.append("report")

    if failures:
        sys.stderr.write("\n".join(verdict) + "\n")
        sys.exit(1)
    print(verdict[0])


if __name__ == "__main__":
    main()
