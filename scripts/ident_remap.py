#!/usr/bin/env python3
# ==============================================================================
# ident_remap.py : carries the identity delta to a rebuilt spare base
# ==============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones as cones  # noqa: E402
import ident_delta  # noqa: E402

NAME = re.compile(r"^[^\s=#]+$")


def fail(message):
    sys.exit(f"ident_remap: {message}")


# ------------------------------------------------------------------------------
# Nets by function
# ------------------------------------------------------------------------------

# A net of the old base is matched to the net of the new base that has the
# same signature over the same leaves (registers by instance name, ports and
# macro pins). A net whose function has no match, or whose leaves are not all
# in the new base, stops the run; the delta's own proof then judges the
# result against the revision's synthesis.
def index_nets(netlist, signatures, nets=None):
    table = collections.defaultdict(list)
    for net in nets if nets is not None else list(netlist.driver):
        if net in netlist.ports:
            continue
        table[signatures.of(net)].append(net)
    return table


def chosen_net(candidates, netlist):
    """The candidate nearest its logic: a net driven by a buffer comes last."""
    def rank(net):
        driver = netlist.driver.get(net)
        master = netlist.cells[driver[0]][0] if driver and driver[0] in netlist.cells else ""
        return (cones.TRANSPARENT.match(cones.function(master)) is not None, len(net), net)
    return sorted(candidates, key=rank)[0]


def map_net(net, old, new, old_signatures, table):
    if net not in old.driver:
        fail(f"{net} has no driver in the old base")
    key = old_signatures.leaf(net)
    if key is not None and key[0] == "sequential":
        name, pin = key[1], key[2]
        if name not in new.cells:
            fail(f"register {name} of {net} is not in the new base")
        found = new.cells[name][1].get(pin)
        if found is None:
            fail(f"register {name} has no pin {pin} in the new base")
        return found
    candidates = table.get(old_signatures.of(net), [])
    if not candidates:
        return None
    return chosen_net(candidates, new)


def map_pin(cell, pin, old, new, old_signatures, new_signatures, table):
    """The cell of the new base whose output and moved input match the old cell's."""
    if not cell.startswith("_"):
        if cell not in new.cells:
            fail(f"cell {cell} is not in the new base")
        return cell
    master, pins = old.cells[cell]
    outputs = [net for pin_name, net in pins.items() if new_signatures.outputs.get(master) and
               pin_name in new_signatures.outputs[master]]
    if len(outputs) != 1:
        fail(f"cell {cell} has {len(outputs)} outputs")
    wanted_out = old_signatures.of(outputs[0])
    wanted_in = old_signatures.of(pins[pin])
    found = []
    for net in table.get(wanted_out, []):
        name, _ = new.driver[net]
        new_master, new_pins = new.cells[name]
        if cones.function(new_master) != cones.function(master):
            continue
        if pin in new_pins and new_signatures.of(new_pins[pin]) == wanted_in:
            found.append(name)
    if len(found) != 1:
        print(f"ident_remap: cell {cell} pin {pin}: {len(found)} cells of the new base match")
        return None
    return found[0]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="carry the identity delta's net names to a rebuilt spare base")
    parser.add_argument("--old-base", required=True, help="netlist of the spare base that the delta names")
    parser.add_argument("--new-base", required=True, help="netlist of the rebuilt spare base")
    parser.add_argument("--delta", required=True, help="the delta in the old base's names")
    parser.add_argument("--out", required=True, help="the delta in the new base's names")
    arguments = parser.parse_args()

    lefs = [str(ident_delta.PLATFORM / "lef" / name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef")]
    liberty = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        found = sorted((ident_delta.PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_LVT_SS_nldm_*.lib*"))
        if not found:
            fail(f"no Liberty file of the {group} cells")
        liberty.append(str(found[0]))
    outputs = cones.read_pins(lefs)
    functions = cones.read_functions(liberty)
    old = cones.Netlist(arguments.old_base, outputs)
    new = cones.Netlist(arguments.new_base, outputs)
    leaves = {}
    old_signatures = cones.Signatures(old, outputs, functions, "old", leaves)
    new_signatures = cones.Signatures(new, outputs, functions, "new", leaves)
    table = index_nets(new, new_signatures)

    gates, moves = ident_delta.read_delta(arguments.delta)
    new_nets = {gate.output for gate in gates}
    names = {}
    for gate in gates:
        for net in gate.pins.values():
            if net in new_nets or net.startswith("tie:") or net in names:
                continue
            names[net] = map_net(net, old, new, old_signatures, table)
    for move in moves:
        if move.cell not in names:
            names[move.cell] = map_pin(move.cell, move.pin, old, new, old_signatures, new_signatures, table)
    missing = sorted(name for name, found in names.items() if found is None)

    # Every old name is replaced as a whole word, in the comments too. A name
    # with no match stays as it was, and the run fails on it.
    text = Path(arguments.delta).read_text()
    found = {name: value for name, value in names.items() if value is not None}
    if found:
        choices = "|".join(re.escape(name) for name in sorted(found, key=len, reverse=True))
        pattern = re.compile(r"(?<![\w\\$\[\]])(" + choices + r")(?![\w\\$\[\]])")
        text = pattern.sub(lambda match: found[match.group(1)], text)
    Path(arguments.out).write_text(text)
    changed = sum(1 for old_name, new_name in names.items() if new_name not in (None, old_name))
    for old_name, new_name in sorted(names.items()):
        print(f"  {old_name:<44} {new_name or 'NO MATCH'}")
    print(f"ident_remap: {len(names)} names, {changed} changed, written to {arguments.out}")
    if missing:
        fail(f"no net of the new base has the function of {', '.join(missing)}, left as they were")


if __name__ == "__main__":
    main()
