#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py : final DEF merged with the cell layouts into GDS
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out as GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file (layer map)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="^$", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    if "klayout_arguments" in globals():
        return parser.parse_args(globals()["klayout_arguments"].split())
    return parser.parse_args()


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    arguments = parse_arguments()
    lefs = [os.path.abspath(path) for path in arguments.lef]
    for path in [arguments.def_file, arguments.lyt] + lefs + arguments.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: missing input {path}")

    library = kdb.Layout()
    for path in arguments.gds:
        library.read(path)

    # The LEF paths of the .lyt count from the DEF's folder, and a DEF read
    # from elsewhere silently loses its vias, so the paths are given in full.
    technology = kdb.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    # The layout takes the cells' finer database unit, into which the DEF's
    # coordinates convert exactly, so that the cells' shapes stay on grid.
    options.lefdef_config.dbu = library.dbu

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    allowed = re.compile(arguments.allow_empty)
    macros = lef_macros(lefs)
    replaced, emptied, missing = 0, [], []
    for cell in list(layout.each_cell()):
        name = cell.name
        if cell.cell_index() == top.cell_index() or name not in macros:
            continue
        source = library.cell(name)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            replaced += 1
        elif allowed.match(name):
            emptied.append(name)
        else:
            missing.append(name)

    print(f"merge_gds: {top.name}: {replaced} cells from {len(arguments.gds)} GDS files, dbu {layout.dbu} um")
    if emptied:
        print(f"merge_gds: left empty as allowed: {', '.join(sorted(emptied))}")
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")

    layout.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}")


main()
