#!/usr/bin/env python3
# ==============================================================================
# model_margin.py : guard band on the arcs of a timing model
# ==============================================================================

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
PIN = "\n    pin("
TIMING = "\n      timing() {"


def widen(line, margin):
    head, quote, rest = line.partition('"')
    if not quote:
        return line
    inside, quote, tail = rest.rpartition('"')
    widened = NUMBER.sub(lambda match: f"{float(match.group()) + margin:.2f}", inside)
    return f'{head}"{widened}"{tail}'


def shift_tables(group, names, margin):
    """Adds the margin to the values of the named tables of one timing group."""
    lines = group.split("\n")
    inside = False
    tables = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        if re.match(r"(" + "|".join(names) + r")\s*\(", stripped):
            inside = True
            tables += 1
        elif inside and stripped == "}":
            inside = False
        elif inside and not stripped.startswith("index_"):
            lines[index] = widen(line, margin)
    return "\n".join(lines), tables


def first_value(group):
    match = re.search(r'cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*(' + NUMBER.pattern + ')', group)
    if not match:
        sys.exit("model_margin: a clock-to-output arc has no delay table")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Move every setup, hold and clock-to-output table of a timing "
                                     "model to the pessimistic side by a margin.")
    parser.add_argument("model")
    parser.add_argument("--margin", type=float, required=True, help="ps")
    parser.add_argument("--setup-margin", action="append", default=[], metavar="PIN=PS",
                        help="more margin on the setup tables of an input pin or bus")
    arguments = parser.parse_args()
    margin = arguments.margin
    setup_extra = {}
    for item in arguments.setup_margin:
        name, _, value = item.partition("=")
        try:
            setup_extra[name] = float(value)
        except ValueError:
            sys.exit(f"model_margin: unparsed setup margin {item}")
    widened = set()

    with open(arguments.model) as stream:
        text = stream.read()
    pins = text.split(PIN)
    checks = 0
    outputs = 0
    for number in range(1, len(pins)):
        groups = pins[number].split(TIMING)
        edges = []
        for index in range(1, len(groups)):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", groups[index])
            kind = kind.group(1) if kind else ""
            if re.match(r"(setup|hold)_(rising|falling)$", kind):
                extra = 0.0
                base = pins[number].split('"')[1].split("[")[0]
                if kind.startswith("setup") and base in setup_extra:
                    extra = setup_extra[base]
                    widened.add(base)
                groups[index], count = shift_tables(groups[index], ("rise_constraint", "fall_constraint"),
                                                    margin + extra)
                checks += count
            elif kind in ("rising_edge", "falling_edge"):
                edges.append(index)
        # An output has a later and an earlier arc, which time the maximum and
        # the minimum, so the first goes later and the second earlier.
        if edges:
            if len(edges) != 2:
                name = pins[number].split('"')[1]
                sys.exit(f"model_margin: {name} has {len(edges)} clock-to-output arcs, not a later and an earlier one")
            late, early = sorted(edges, key=lambda index: -first_value(groups[index]))
            groups[late], _ = shift_tables(groups[late], ("cell_rise", "cell_fall"), margin)
            groups[early], _ = shift_tables(groups[early], ("cell_rise", "cell_fall"), -margin)
            outputs += 1
        pins[number] = TIMING.join(groups)
    missing = sorted(set(setup_extra) - widened)
    if missing:
        sys.exit(f"model_margin: no setup arc of {' '.join(missing)} in {arguments.model}")
    if not checks or not outputs:
        sys.exit(f"model_margin: no setup, hold or clock-to-output arc found in {arguments.model}")
    with open(arguments.model, "w") as stream:
        stream.write(PIN.join(pins))
    print(f"model_margin: {margin:.2f} ps on {checks} setup and hold tables and the arcs of {outputs} outputs "
          f"of {arguments.model}")


if __name__ == "__main__":
    main()
