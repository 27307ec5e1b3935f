#!/usr/bin/env python3
# ==============================================================================
# timer_liberty.py : kit Liberty of one corner as the timer reads it
# ==============================================================================

import argparse
import os
import re
import sys

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
MACROS = ("fakeram_256x128.lib", "fakeram_256x64.lib", "fakeram7_256x256.lib")

# The kit's clock gates carry a falling-only CLK to GCLK arc under this
# condition. With SE or ENA held at 1, OpenSTA takes the condition as met and
# then disables the default arc, so no rising edge passes the gate. The
# sign-off timer drops the condition, and the hand-off sessions read the
# same view.
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def kit_file(group, corner, flavour="L"):
    found = sorted(name for name in os.listdir(LIBRARY_DIR)
                   if name.startswith(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{corner}_nldm_"))
    if not found:
        sys.exit(f"timer_liberty: no {group} {FLAVOURS[flavour]} Liberty at {corner} in {LIBRARY_DIR}")
    return os.path.join(LIBRARY_DIR, found[0])


def netlist_flavours(netlist):
    """The flavours (L, SL, R) whose cells a Verilog netlist uses, in the kit's order."""
    with open(netlist) as stream:
        text = stream.read()
    used = {match.group(1) for match in re.finditer(r"_ASAP7_75t_(L|SL|R)\s", text)}
    if not used:
        sys.exit(f"timer_liberty: {netlist} uses no kit cell")
    return [flavour for flavour in FLAVOURS if flavour in used]


def mend(source, target):
    if source.endswith(".gz"):
        sys.exit(f"timer_liberty: {source} is compressed, and the clock gate view is read as text")
    with open(source, errors="replace") as stream:
        text = stream.read()
    text, count = GATE_CONDITION.subn(r"\1", text)
    if not count:
        sys.exit(f"timer_liberty: no clock gate condition found in {source}")
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as stream:
        stream.write(text)
    return count


def corner_files(corner, folder, flavours=("L",)):
    """The corner's Liberty files of each flavour in reading order, the clock gate views taken from folder."""
    files = []
    for flavour in flavours:
        for group in LIBRARY_GROUPS:
            path = kit_file(group, corner, flavour)
            if group == "SEQ":
                path = os.path.join(folder, os.path.basename(path))
                if not os.path.isfile(path):
                    sys.exit(f"timer_liberty: {path} is missing; write it with timer_liberty.py {corner} {folder}")
            files.append(path)
    return files + [os.path.join(LIBRARY_DIR, name) for name in MACROS]


def main():
    parser = argparse.ArgumentParser(description="Write the corner's register view of each flavour with the "
                                     "clock gate condition dropped.")
    parser.add_argument("corner")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    for flavour in FLAVOURS:
        source = kit_file("SEQ", arguments.corner, flavour)
        count = mend(source, os.path.join(arguments.folder, os.path.basename(source)))
        print(f"{count} clock gate arcs mended from {source}")


if __name__ == "__main__":
    main()
