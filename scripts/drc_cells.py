#!/usr/bin/env python3
# ==============================================================================
# drc_cells.py : spares at the router's violations, as sites to block
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--sites", required=True, help="spare name and box in database units, a line each")
    parser.add_argument("--cells", nargs="*", default=[], help="spares named by the router")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--margin", type=float, default=0.4, help="um round a violation")
    parser.add_argument("--blocked", required=True, help="file of blocked sites, extended")
    args = parser.parse_args()

    sites = {}
    for line in open(args.sites):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"drc cells: unparsed site line: {line.strip()}")
        sites[fields[0]] = [int(value) for value in fields[1:]]

    chosen = set(args.cells)
    text = open(args.drc).read()
    violations = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                            r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
    if text.count("violation type:") != len(violations):
        sys.exit("drc cells: unparsed violation in the report")
    for kind, sources, *box, layer in violations:
        x_min, y_min, x_max, y_max = (float(value) * args.dbu for value in box)
        margin = args.margin * args.dbu
        found = False
        for source in sources.split():
            owner, _, name = source.partition(":")
            if owner == "inst" and name in sites:
                chosen.add(name)
                found = True
            elif owner == "net" and name.startswith("spare_"):
                group = name.split("_")[1]
                for cell, (cx_min, cy_min, cx_max, cy_max) in sites.items():
                    if not cell.startswith(f"spare_{group}_"):
                        continue
                    if cx_min < x_max + margin and cx_max > x_min - margin and \
                       cy_min < y_max + margin and cy_max > y_min - margin:
                        chosen.add(cell)
                        found = True
        if not found:
            sys.exit(f"drc cells: no spare at the {kind} on {layer} at {box}")

    unknown = sorted(cell for cell in chosen if cell not in sites)
    if unknown:
        sys.exit(f"drc cells: no site for {' '.join(unknown)}")
    with open(args.blocked, "a") as stream:
        for cell in sorted(chosen):
            stream.write(" ".join([cell] + [str(value) for value in sites[cell]]) + "\n")
    print(f"drc cells: {len(chosen)} spares blocked at {len(violations)} violations")


if __name__ == "__main__":
    main()
