#!/usr/bin/env python3
# ==============================================================================
# vt_mix.py : threshold-voltage mix of a DEF or netlist
# ==============================================================================

import argparse
import gzip
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP\w*|TAPCELL\w*)_ASAP7_75t_")
MACRO = re.compile(r"^fakeram\w*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("vt_mix: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f"vt_mix: COMPONENTS declares {section.group(1)} cells, {len(masters)} were read")
    return masters


def netlist_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M)
    if len(modules) != 1:
        sys.exit(f"vt_mix: expected one flat module, found {len(modules)}")
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells, from a DEF or a flat Verilog netlist.")
    parser.add_argument("layout", help="DEF or Verilog netlist (.gz allowed)")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0, help="limit on SLVT cells in percent")
    arguments = parser.parse_args()

    text = read_text(arguments.layout)
    is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
    masters = def_masters(text) if is_def else netlist_masters(text)

    counts = {name: 0 for name in FLAVOURS.values()}
    physical, macros, unknown = 0, 0, set()
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            physical += 1
        elif STANDARD_CELL.search(master):
            counts[FLAVOURS[STANDARD_CELL.search(master).group(1)]] += 1
        elif MACRO.match(master):
            macros += 1
        else:
            unknown.add(master)
    if unknown:
        sys.exit(f"vt_mix: cells of unknown kind: {', '.join(sorted(unknown))}")

    cells = sum(counts.values())
    if cells == 0:
        sys.exit("vt_mix: no standard cells found")

    print(f"Vt mix of {arguments.layout} ({'DEF' if is_def else 'netlist'}): {cells} standard cells,"
          f" {macros} macros and {physical} fill, decap and tap cells left out")
    print(f"{'flavour':<8} {'cells':>8} {'share %':>8}")
    for name, count in counts.items():
        print(f"{name:<8} {count:>8} {100.0 * count / cells:>8.2f}")

    share = 100.0 * counts["SLVT"] / cells
    if share > arguments.max_slvt_pct:
        print(f"FAIL SLVT {share:.2f}% of cells, limit {arguments.max_slvt_pct:g}%")
        sys.exit(1)
    print(f"PASS SLVT {share:.2f}% of cells, limit {arguments.max_slvt_pct:g}%")


main()
