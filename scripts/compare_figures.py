#!/usr/bin/env python3
# ==============================================================================
# compare_figures.py : main-domain sign-off figures of two layouts
# ==============================================================================

import argparse
import json
import re
import sys

FIGURES = re.compile(r"^(setup_slack|hold_slack)_(func|shift)_(SS|TT|FF)_ns$|^clock_arrival_clk_(func|shift)_(SS|TT|FF)_ns$"
                     r"|^clock_(latency|skew)_ns$")


def figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"compare figures: {path}: {error}")
    values = {}
    for name, figure in report.get("figures", {}).items():
        if FIGURES.match(name):
            values[name] = figure["value"] if isinstance(figure, dict) else figure
    if not values:
        sys.exit(f"compare figures: {path} holds none of the figures")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="report.json of the base")
    parser.add_argument("layout", help="report.json of the changed layout")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    args = parser.parse_args()

    reference = figures(args.reference)
    layout = figures(args.layout)
    failures = []
    print(f"  {'figure':34s} {'base ps':>9s} {'layout ps':>10s} {'change':>8s}")
    for name in sorted(reference):
        if name not in layout:
            failures.append(f"{name} missing from {args.layout}")
            continue
        base, value = reference[name] * 1000, layout[name] * 1000
        print(f"  {name:34s} {base:9.1f} {value:10.1f} {value - base:+8.2f}")
        if abs(value - base) > args.tolerance_ps:
            failures.append(f"{name} moved by {value - base:+.2f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"compare figures: {'FAIL' if failures else 'PASS'}, {len(reference)} figures within "
          f"{args.tolerance_ps} ps" if not failures else "compare figures: FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
