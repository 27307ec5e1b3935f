#!/usr/bin/env python3
# ==============================================================================
# ident_delta.py : spare-cell delta of the identity read
# ==============================================================================

import argparse
import collections
import math
import multiprocessing
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones as cones  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

SPARE_TYPES = {
    "inv1":  "INVx1_ASAP7_75t_L",
    "inv2":  "INVx2_ASAP7_75t_L",
    "buf2":  "BUFx2_ASAP7_75t_L",
    "buf4":  "BUFx4_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2":  "NOR2x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2":  "XOR2x1_ASAP7_75t_L",
    "xnor2": "XNOR2x1_ASAP7_75t_L",
    "sdf":   "SDFHx1_ASAP7_75t_L",
}
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^tie:(?:([01])|rev\[(\d+)\])$")
NEW_NET = re.compile(r"^ident_\w+$")
SIMPLE = re.compile(r"^[A-Za-z_][\w$]*$")
BUS_BIT = re.compile(r"^[A-Za-z_][\w$]*\[\d+\]$")
REVISION_BITS = 8

# Each chunk of endpoints is one solver run, and up to this many run at once
PROOF_CHUNK = 400
PROOF_WORKERS = 4


def fail(message):
    sys.exit(f"ident_delta: {message}")


# ------------------------------------------------------------------------------
# Delta
# ------------------------------------------------------------------------------

Gate = collections.namedtuple("Gate", "name kind pins output where")
Move = collections.namedtuple("Move", "cell pin net where")


def read_delta(path):
    gates, moves = [], []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = f"{path}:{number}"
        if words[0] == "gate" and len(words) >= 4:
            name, kind = words[1], words[2]
            if kind not in SPARE_TYPES:
                fail(f"{where}: {kind} is not a spare type")
            pins = {}
            for word in words[3:]:
                pin, equals, net = word.partition("=")
                if not equals or not pin or not net or pin in pins:
                    fail(f"{where}: unparsed connection {word}")
                pins[pin] = net
            if "OUT" not in pins:
                fail(f"{where}: gate {name} has no OUT")
            output = pins.pop("OUT")
            gates.append(Gate(name, kind, pins, output, where))
        elif words[0] == "move" and len(words) == 4:
            moves.append(Move(words[1], words[2], words[3], where))
        else:
            fail(f"{where}: unparsed line")
    if not gates:
        fail(f"{path}: no gates")
    return gates, moves


def spare_inputs(base, outputs):
    """Input pins of each spare type, from its first instance in the spare base."""
    pins = {}
    for name, (master, connections) in base.cells.items():
        match = SPARE.match(name)
        if match and match.group(2) in SPARE_TYPES and match.group(2) not in pins:
            pins[match.group(2)] = sorted(pin for pin in connections if pin not in outputs[master])
    return pins


def check_delta(gates, moves, base, outputs):
    inputs = spare_inputs(base, outputs)
    names = set()
    drivers = {}
    for gate in gates:
        if gate.name in names:
            fail(f"{gate.where}: gate {gate.name} is named twice")
        names.add(gate.name)
        if gate.kind == "sdf":
            fail(f"{gate.where}: gate {gate.name} is a register, which a delta of logic does not take")
        if gate.kind not in inputs:
            fail(f"{gate.where}: the spare base has no {gate.kind}")
        if sorted(gate.pins) != inputs[gate.kind]:
            fail(f"{gate.where}: gate {gate.name} connects {' '.join(sorted(gate.pins))}, "
                 f"and a {gate.kind} has {' '.join(inputs[gate.kind])}")
        if not NEW_NET.match(gate.output) or gate.output in base.driver or gate.output in base.loads:
            fail(f"{gate.where}: output {gate.output} is not a new ident_ net")
        if gate.output in drivers:
            fail(f"{gate.where}: net {gate.output} has two drivers")
        drivers[gate.output] = gate

    loads = collections.Counter()
    revision_bits = collections.Counter()
    for gate in gates:
        for pin, net in gate.pins.items():
            tie = TIE.match(net)
            if tie:
                if tie.group(2) is not None:
                    bit = int(tie.group(2))
                    if bit >= REVISION_BITS:
                        fail(f"{gate.where}: revision bit {bit} is outside the byte")
                    revision_bits[bit] += 1
                continue
            if net.startswith("tie:"):
                fail(f"{gate.where}: unparsed tie {net}")
            if NEW_NET.match(net):
                if net not in drivers:
                    fail(f"{gate.where}: net {net} has no driver in the delta")
                loads[net] += 1
                continue
            driver = base.driver.get(net)
            if driver is None:
                fail(f"{gate.where}: net {net} is not driven in the spare base")
            if driver[0] != "port" and SPARE.match(driver[0]) or net.startswith("spare_"):
                fail(f"{gate.where}: net {net} belongs to a spare cell or tie")

    for bit in range(REVISION_BITS):
        if revision_bits[bit] != 1:
            fail(f"revision bit {bit} enters the delta {revision_bits[bit]} times, not once")

    moved = set()
    for move in moves:
        if move.cell not in base.cells:
            fail(f"{move.where}: no cell {move.cell} in the spare base")
        if SPARE.match(move.cell):
            fail(f"{move.where}: {move.cell} is a spare, which only a gate statement connects")
        master, pins = base.cells[move.cell]
        if move.pin not in pins or move.pin in outputs[master]:
            fail(f"{move.where}: {move.pin} is not a connected input of {move.cell}")
        if (move.cell, move.pin) in moved:
            fail(f"{move.where}: {move.cell}/{move.pin} moves twice")
        moved.add((move.cell, move.pin))
        if move.net not in drivers:
            fail(f"{move.where}: {move.net} is not a net of the delta")
        loads[move.net] += 1

    for gate in gates:
        if not loads[gate.output]:
            fail(f"{gate.where}: gate {gate.name} drives nothing")


# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

def read_spares(path, base, outputs):
    """Free spare instances by type, with their places in um."""
    free = collections.defaultdict(list)
    seen = 0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or not words[0].startswith("spare_"):
            continue
        if len(words) != 7:
            fail(f"{path}: unparsed line {line.strip()}")
        name, master = words[0], words[1]
        match = SPARE.match(name)
        if not match or match.group(2) not in SPARE_TYPES:
            continue
        seen += 1
        kind = match.group(2)
        if SPARE_TYPES[kind] != master or base.cells.get(name, (None,))[0] != master:
            fail(f"{path}: {name} is a {master} in the places and not in the spare base")
        ties = {f"spare_g{match.group(1)}_hi", f"spare_g{match.group(1)}_lo"}
        pins = base.cells[name][1]
        if any(pin in outputs[master] for pin in pins) or not set(pins.values()) <= ties:
            fail(f"{name} is not a free spare of the spare base")
        free[kind].append((name, float(words[2]), float(words[3])))
    if not seen:
        fail(f"{path}: no spare places")
    return free


def read_places(path, names):
    """Origins of the named components in um."""
    places = {}
    units = None
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and match.group(1) in names:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if units is None:
        fail(f"{path}: no DEF units")
    missing = sorted(names - set(places))
    if missing:
        fail(f"{path}: no place for {', '.join(missing[:5])}")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def assign(gates, moves, base, free, def_path):
    """Nearest free spare of its type to the centroid of each gate's cells."""
    anchors = collections.defaultdict(set)
    neighbours = collections.defaultdict(set)
    drivers = {gate.output: gate.name for gate in gates}
    for gate in gates:
        for net in gate.pins.values():
            if net in drivers:
                neighbours[gate.name].add(drivers[net])
                neighbours[drivers[net]].add(gate.name)
            elif net in base.driver and base.driver[net][0] != "port":
                anchors[gate.name].add(base.driver[net][0])
    for move in moves:
        anchors[drivers[move.net]].add(move.cell)
    places = read_places(def_path, set().union(*anchors.values()))

    chosen = {}
    taken = set()
    located = {}
    pending = [gate for gate in gates]
    while pending:
        ready = []
        for gate in pending:
            points = [places[cell] for cell in sorted(anchors[gate.name])]
            points += [located[other] for other in sorted(neighbours[gate.name]) if other in located]
            if points:
                ready.append((gate, points))
        if not ready:
            fail(f"gates {', '.join(gate.name for gate in pending)} connect to no placed cell")
        for gate, points in ready:
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            options = [(math.dist(centre, (x, y)), name, (x, y)) for name, x, y in free[gate.kind]
                       if name not in taken]
            if not options:
                fail(f"no free {gate.kind} is left for gate {gate.name}")
            distance, name, place = min(options)
            taken.add(name)
            located[gate.name] = place
            chosen[gate.name] = (name, distance, centre)
        done = {gate.name for gate, _ in ready}
        pending = [gate for gate in pending if gate.name not in done]
    return chosen


def tie_net(instance, net, revision):
    tie = TIE.match(net)
    if not tie:
        return net
    value = int(tie.group(1)) if tie.group(1) is not None else revision >> int(tie.group(2)) & 1
    group = SPARE.match(instance).group(1)
    return f"spare_g{group}_{'hi' if value else 'lo'}"


# ------------------------------------------------------------------------------
# Patched netlist
# ------------------------------------------------------------------------------

def verilog_name(net):
    if SIMPLE.match(net) or BUS_BIT.match(net):
        return net
    return "\\" + net.replace("\\[", "[").replace("\\]", "]") + " "


def write_netlist(base_path, out_path, connections, moves, new_nets):
    text = Path(base_path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    moved = collections.defaultdict(dict)
    for move in moves:
        moved[move.cell][move.pin] = move.net
    pieces = []
    last = 0
    edited = set()
    for match in cones.INSTANCE.finditer(text):
        master, identifier, body = match.groups()
        name = cones.database_name(identifier)
        if name in connections:
            pins = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in sorted(connections[name].items()))
            pieces.append(text[last:match.start()])
            pieces.append(f" {master} {identifier.strip()} ({pins});")
            last = match.end()
            edited.add(name)
        elif name in moved:
            start = match.start(3)
            new_body = body
            for connection in reversed(list(cones.CONNECTION.finditer(body))):
                pin = connection.group(1)
                if pin in moved[name]:
                    new_body = (new_body[:connection.start(2)] + verilog_name(moved[name][pin])
                                + new_body[connection.end(2):])
                    edited.add((name, pin))
            pieces.append(text[last:start])
            pieces.append(new_body)
            last = match.end(3)
    pieces.append(text[last:])
    missing = [name for name in connections if name not in edited]
    missing += [f"{cell}/{pin}" for cell, pins in moved.items() for pin in pins if (cell, pin) not in edited]
    if missing:
        fail(f"the spare base has no statement for {', '.join(missing[:5])}")
    patched = "".join(pieces)
    wire = re.search(r"^\s*wire\b", patched, re.M)
    if not wire:
        fail(f"{base_path}: no wire declarations")
    declarations = "".join(f" wire {net};\n" for net in new_nets)
    patched = patched[:wire.start()] + "\n" + declarations + patched[wire.start():].lstrip("\n")
    Path(out_path).write_text(patched)


def audit(base, patched, connections, moves):
    """Every cell of the patched netlist is the spare base's, but for the delta's pins."""
    if set(base.cells) != set(patched.cells):
        fail("the patched netlist adds or drops cells")
    moved = {(move.cell, move.pin): move.net for move in moves}
    for name, (master, pins) in base.cells.items():
        new_master, new_pins = patched.cells[name]
        if new_master != master:
            fail(f"{name} changed from {master} to {new_master}")
        if name in connections:
            if new_pins != connections[name]:
                fail(f"{name} is not connected as planned")
            continue
        expected = {pin: moved.get((name, pin), net) for pin, net in pins.items()}
        if new_pins != expected:
            fail(f"{name} has connections that the delta does not make")


# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

CONTEXT = {}


def prove_chunk(pairs):
    left, right = CONTEXT["patched"], CONTEXT["reference"]
    return cones.prove_equal(pairs, left, right)


def reached(netlist, outputs, nets):
    """Endpoints in the fan-out of the nets, through logic cells."""
    points = set()
    seen = set(nets)
    stack = list(nets)
    while stack:
        net = stack.pop()
        for cell, pin in netlist.loads.get(net, []):
            if cell == "port":
                points.add(("port", pin))
                continue
            kind = netlist.kind(cell)
            if kind in ("sequential", "macro"):
                if pin not in ("CLK", "clk", "SE", "SI"):
                    points.add((cell, pin))
                continue
            if kind != "logic":
                continue
            master, pins = netlist.cells[cell]
            for output_pin in outputs[master]:
                following = pins.get(output_pin)
                if following and following not in seen:
                    seen.add(following)
                    stack.append(following)
    return points


def prove(patched, reference, base, outputs, functions, new_nets):
    leaves = {}
    patched_values = cones.Signatures(patched, outputs, functions, "patched", leaves)
    reference_values = cones.Signatures(reference, outputs, functions, "reference", leaves)
    base_values = cones.Signatures(base, outputs, functions, "base", leaves)

    spare = {name for name in patched.cells if SPARE.match(name)}
    patched_points = {point: net for point, net in cones.endpoints(patched, outputs).items()
                      if point[0] not in spare}
    reference_points = cones.endpoints(reference, outputs)
    extra = sorted(set(patched_points) ^ set(reference_points))
    if extra:
        fail(f"{len(extra)} endpoints are not in both netlists, first {extra[0][0]}/{extra[0][1]}")

    # Signatures first: a difference is a counterexample, and it stops the run
    # before the solver does.
    touched = reached(patched, outputs, new_nets)
    differing = sorted(point for point, net in patched_points.items()
                       if patched_values.of(net) != reference_values.of(reference_points[point]))

    pairs = [(patched_points[point], reference_points[point]) for point in sorted(patched_points)]
    chunks = [pairs[start:start + PROOF_CHUNK] for start in range(0, len(pairs), PROOF_CHUNK)]
    CONTEXT.update(patched=patched_values, reference=reference_values)
    with multiprocessing.get_context("fork").Pool(min(PROOF_WORKERS, len(chunks))) as pool:
        results = pool.map(prove_chunk, chunks)
    proved = set().union(*results)
    points = sorted(patched_points)
    unproved = [point for point, pair in zip(points, pairs) if pair not in proved]

    # The spare base on the patched endpoints, for the count of what the
    # revision changes
    base_points = cones.endpoints(base, outputs)
    base_pairs = [(base_points[point], reference_points[point]) for point in sorted(touched)
                  if point in base_points]
    CONTEXT.update(patched=base_values)
    unchanged = prove_chunk(base_pairs)
    changed = sorted(point for point in touched
                     if (base_points[point], reference_points[point]) not in unchanged)
    return {"endpoints": len(points), "touched": sorted(touched), "changed": changed,
            "differing": differing, "unproved": unproved}


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def point_name(point):
    return f"{point[0]}/{point[1]}"


def main():
    parser = argparse.ArgumentParser(description="apply and prove the spare-cell delta of the identity read")
    parser.add_argument("--base", default=str(ROOT / "build/spare/6_final.v"), help="spare base netlist")
    parser.add_argument("--def", dest="def_path", default=str(ROOT / "build/spare/6_final.def"),
                        help="spare base DEF, for the places of the existing cells")
    parser.add_argument("--spares", default=str(ROOT / "build/spare/spare_cells.rpt"), help="spare places")
    parser.add_argument("--delta", default=str(ROOT / "eco/ident.delta"), help="the delta")
    parser.add_argument("--revision", required=True, help="revision byte in hex, e.g. 11 or 0x11")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--plan", required=True, help="plan for the layout script")
    parser.add_argument("--netlist", required=True, help="patched netlist")
    parser.add_argument("--lef", action="append", help="LEF view (each file)")
    parser.add_argument("--liberty", action="append", help="Liberty file (each file)")
    arguments = parser.parse_args()

    started = time.time()
    try:
        revision = int(arguments.revision, 16)
    except ValueError:
        fail(f"revision {arguments.revision} is not hex")
    if not 0 <= revision <= 0xFF:
        fail(f"revision {arguments.revision} is not one byte")
    for path in (arguments.base, arguments.def_path, arguments.spares, arguments.delta, arguments.reference):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    lefs = arguments.lef or [str(PLATFORM / "lef" / name) for name in
                             ("asap7sc7p5t_28_L_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef")]
    liberty = arguments.liberty
    if not liberty:
        liberty = []
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_LVT_SS_nldm_*.lib*"))
            if not found:
                fail(f"no Liberty file of the {group} cells")
            liberty.append(str(found[0]))

    outputs = cones.read_pins(lefs)
    functions = cones.read_functions(liberty)
    base = cones.Netlist(arguments.base, outputs)
    gates, moves = read_delta(arguments.delta)
    check_delta(gates, moves, base, outputs)

    # Spares and their connections
    free = read_spares(arguments.spares, base, outputs)
    chosen = assign(gates, moves, base, free, arguments.def_path)
    connections = {}
    ties = []
    for gate in gates:
        instance = chosen[gate.name][0]
        master = SPARE_TYPES[gate.kind]
        pins = {}
        for pin, net in gate.pins.items():
            pins[pin] = tie_net(instance, net, revision)
            if pins[pin] != net:
                ties.append((instance, pin, pins[pin], net))
        (output_pin,) = outputs[master]
        pins[output_pin] = gate.output
        connections[instance] = pins
    new_nets = [gate.output for gate in gates]

    write_netlist(arguments.base, arguments.netlist, connections, moves, new_nets)
    patched = cones.Netlist(arguments.netlist, outputs)
    audit(base, patched, connections, moves)

    with open(arguments.plan, "w") as plan:
        delta = Path(arguments.delta).resolve()
        shown = delta.relative_to(ROOT) if delta.is_relative_to(ROOT) else delta
        plan.write(f"# generated by scripts/ident_delta.py from {shown}, revision 0x{revision:02X}\n")
        for net in new_nets:
            plan.write(f"net {net}\n")
        for gate in gates:
            instance, distance, _ = chosen[gate.name]
            plan.write(f"spare {gate.name} {instance} {SPARE_TYPES[gate.kind]} {distance:.2f}\n")
            for pin, net in sorted(connections[instance].items()):
                kind = "tie" if net.startswith("spare_g") else "connect"
                plan.write(f"{kind} {instance} {pin} {net}\n")
        for move in moves:
            plan.write(f"move {move.cell} {move.pin} {move.net}\n")

    reference = cones.Netlist(arguments.reference, outputs)
    result = prove(patched, reference, base, outputs, functions, new_nets)

    # Report
    counts = collections.Counter(gate.kind for gate in gates)
    print(f"ident_delta: revision 0x{revision:02X}, {len(gates)} gates "
          f"({', '.join(f'{counts[kind]} {kind}' for kind in SPARE_TYPES if counts[kind])}), "
          f"{len(moves)} pins moved, {len(ties)} tie pins")
    for gate in gates:
        instance, distance, _ = chosen[gate.name]
        print(f"  {gate.name:<18} {gate.kind:<6} {instance:<22} {distance:7.2f} um")
    print(f"endpoints {result['endpoints']}, in the delta's fan-out {len(result['touched'])}, "
          f"changed from the spare base {len(result['changed'])}")
    for point in result["touched"]:
        state = "proved" if point not in result["unproved"] else "NOT PROVED"
        print(f"  {point_name(point):<52} {'changed' if point in result['changed'] else 'kept':<8} {state}")
    outside = [point for point in result["unproved"] if point not in result["touched"]]
    print(f"endpoints outside the fan-out proved {result['endpoints'] - len(result['touched']) - len(outside)}, "
          f"not proved {len(outside)}")
    for point in outside[:20]:
        print(f"  NOT PROVED {point_name(point)}")
    for point in result["differing"][:20]:
        print(f"  SIMULATION DIFFERS {point_name(point)}")
    print(f"run time {time.time() - started:.0f} s")
    if result["unproved"] or result["differing"]:
        fail(f"{len(result['unproved'])} endpoints not proved equal to {arguments.reference}")
    print(f"IDENT DELTA PROVED: revision 0x{revision:02X}, {result['endpoints']} endpoints")


if __name__ == "__main__":
    main()
