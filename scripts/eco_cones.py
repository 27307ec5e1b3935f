#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py : changed fan-in cones for a functional ECO
# ==============================================================================

import argparse
import collections
import os
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*(\{{.*?\}}|(?:{IDENTIFIER})(?:\s*\[\d+\])?)?\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TRANSPARENT = re.compile(r"^(BUF|HB\d)$")
BASE = re.compile(r"^(.*?)x\d*(?:p\d+)?f?_ASAP7_75t_\w+$")


def fail(message):
    sys.exit(f"eco_cones: {message}")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def database_name(identifier):
    """Instance or net name as the router's database holds it."""
    identifier = identifier.strip()
    if identifier.startswith("\\"):
        return identifier[1:].replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+", "", identifier)


def read_pins(lef_files):
    """Output pins of every master, from the LEF views."""
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        for match in PORT.finditer(text):
            direction, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            name = database_name(name)
            pins = {}
            for connection in CONNECTION.finditer(body):
                pin, net = connection.groups()
                if net is None:
                    continue
                if net.startswith("{"):
                    bits = [database_name(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = database_name(net)
            if master not in outputs:
                fail(f"{path}: no LEF view gives the pins of {master}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if base_pin in outputs[master] or pin in outputs[master]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith("fakeram"):
            return "macro"
        base = function(master)
        if SEQUENTIAL.match(base):
            return "sequential"
        if base.startswith("TIE"):
            return "constant"
        if base.startswith("TAPCELL") or base.startswith("FILLER"):
            return "physical"
        return "logic"

    def inputs(self, name, outputs):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in outputs[master]}


def function(master):
    match = BASE.match(master)
    return match.group(1) if match else master


# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------

def parse_function(text):
    """Liberty function as a tree: ('var', pin), ('not', x), ('and', [..]), ('or', [..]), ('xor', [..]), ('const', v)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            fail(f"unparsed function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        nodes = [factor()]
        while peek() == "^":
            take()
            nodes.append(factor())
        return nodes[0] if len(nodes) == 1 else ("xor", nodes)

    def term():
        nodes = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            nodes.append(exclusive())
        return nodes[0] if len(nodes) == 1 else ("and", nodes)

    def expression():
        nodes = [term()]
        while peek() in ("+", "|"):
            take()
            nodes.append(term())
        return nodes[0] if len(nodes) == 1 else ("or", nodes)

    tree = expression()
    if peek() is not None:
        fail(f"unparsed function {text}")
    return tree


def read_functions(liberty_files):
    import gzip
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    results = [evaluate(node, values, mask) for node in tree[1]]
    total = results[0]
    for value in results[1:]:
        if kind == "and":
            total &= value
        elif kind == "or":
            total |= value
        else:
            total ^= value
    return total


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {' '.join(smt(node, names) for node in tree[1])})"


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------

# Every net gets the values it takes under the same random patterns of the
# leaves (register outputs, ports, macro outputs), so equal functions of the
# leaves get equal signatures in every netlist. Different signatures prove a
# difference; equal ones are only a candidate, which the solver decides.
# Half the patterns draw each leaf at even odds, and the other half at odds of
# its own between 1 in 16 and 15 in 16, so that wide conditions are met too.
PATTERNS = 4096


class Signatures:
    def __init__(self, netlist, outputs, functions, tag, leaves):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.tag = tag
        self.leaves = leaves
        self.memo = {}
        self.support = {}
        self.mask = (1 << PATTERNS) - 1

    def leaf(self, net):
        """Leaf key of a net, or None for the output of a logic cell."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", self.tag, net)
        if driver[0] == "port":
            return ("port", driver[1])
        name, pin = driver
        kind = self.netlist.kind(name)
        if kind == "logic":
            return None
        if kind == "constant":
            return ("constant", function(self.netlist.cells[name][0]))
        return (kind, name, pin)

    def leaf_value(self, key):
        if key[0] == "constant":
            return self.mask if "HI" in key[1] else 0
        if key[0] == "undriven":
            return 0
        draw = random.Random(repr(key))
        half = PATTERNS // 2
        value = draw.getrandbits(half)
        odds = draw.randint(1, 15)
        for bit in range(half):
            if draw.random() * 16 < odds:
                value |= 1 << (half + bit)
        return value

    def fan_in(self, net):
        if self.leaf(net) is not None:
            return []
        name = self.netlist.driver[net][0]
        return list(self.netlist.inputs(name, self.outputs).values())

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        path = {net}
        stack = [(net, iter(self.fan_in(net)))]
        while stack:
            current, pending = stack[-1]
            following = next((other for other in pending if other not in self.memo), None)
            if following is None:
                self.memo[current] = self.compute(current)
                key = self.leaf(current)
                if key is not None:
                    self.support[current] = 1 << self.leaves.setdefault(key, len(self.leaves))
                else:
                    bits = 0
                    for other in self.fan_in(current):
                        bits |= self.support[other]
                    self.support[current] = bits
                path.discard(current)
                stack.pop()
                continue
            if following in path:
                fail(f"{self.netlist.path}: combinational loop through {following}")
            path.add(following)
            stack.append((following, iter(self.fan_in(following))))
        return self.memo[net]

    def compute(self, net):
        key = self.leaf(net)
        if key is not None:
            return self.leaf_value(key)
        name, pin = self.netlist.driver[net]
        master = self.netlist.cells[name][0]
        tree = self.functions.get(master, {}).get(pin)
        if tree is None:
            fail(f"no function for {master}/{pin}")
        inputs = self.netlist.inputs(name, self.outputs)
        values = {input_pin: self.memo[other] for input_pin, other in inputs.items()}
        return evaluate(tree, values, self.mask)

    def cone(self, net):
        """Nets of the fan-in cone of a net, leaves included."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            stack.extend(self.fan_in(current))
        return seen

    def define(self, net, names):
        """SMT-LIB definition of a net of this netlist over the leaf constants."""
        key = self.leaf(net)
        if key is not None:
            return None
        name, pin = self.netlist.driver[net]
        master = self.netlist.cells[name][0]
        inputs = self.netlist.inputs(name, self.outputs)
        return smt(self.functions[master][pin], {p: names[n] for p, n in inputs.items()})


def prove_equal(pairs, left, right):
    """Proves each (left net, right net) pair equal with the solver; returns the proved pairs."""
    if not pairs:
        return set()
    lines = ["(set-option :produce-models false)"]
    leaves = {}
    names = {left: {}, right: {}}
    defined = {left: set(), right: set()}

    def symbol(side, net):
        key = side.leaf(net)
        if key is not None:
            if key[0] == "constant":
                return "true" if "HI" in key[1] else "false"
            if key not in leaves:
                leaves[key] = f"l{len(leaves)}"
                lines.append(f"(declare-const {leaves[key]} Bool)")
            return leaves[key]
        prefix = "a" if side is left else "b"
        return names[side].setdefault(net, f"{prefix}{len(names[side])}")

    def emit(side, net):
        order = []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in defined[side]:
                continue
            if side.leaf(current) is not None:
                symbol(side, current)
                defined[side].add(current)
                continue
            if expanded:
                inputs = side.netlist.inputs(side.netlist.driver[current][0], side.outputs)
                local = {other: symbol(side, other) for other in inputs.values()}
                body = side.define(current, local)
                lines.append(f"(define-fun {symbol(side, current)} () Bool {body})")
                defined[side].add(current)
                continue
            stack.append((current, True))
            for other in side.fan_in(current):
                if other not in defined[side]:
                    stack.append((other, False))

    for new_net, old_net in pairs:
        emit(left, new_net)
        emit(right, old_net)
    for new_net, old_net in pairs:
        lines.append(f"(push 1)(assert (not (= {symbol(left, new_net)} {symbol(right, old_net)})))(check-sat)(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as stream:
        stream.write("\n".join(lines) + "\n")
        path = stream.name
    try:
        result = subprocess.run(["z3", "-smt2", "-t:5000", path], capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(path)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        fail(f"the solver gave {len(answers)} answers for {len(pairs)} pairs: {result.stderr.strip()[:200]}")
    return {pair for pair, answer in zip(pairs, answers) if answer == "unsat"}


# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

def endpoints(netlist, outputs):
    """Register data pins, clock gate enables, macro inputs and output ports."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("sequential", "macro"):
            continue
        for pin, net in pins.items():
            if pin in outputs[master] or pin.split("[")[0] in outputs[master]:
                continue
            if pin in ("CLK", "clk", "SE", "SI"):
                continue
            points[(name, pin)] = net
    # The scan outputs are tied off in the RTL and stitched by the flow
    for name, direction in netlist.ports.items():
        if direction == "output" and not name.startswith("scan_out"):
            points[("port", name)] = name
    return points


def main():
    parser = argparse.ArgumentParser(description="plan the cone swap of a functional ECO")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF view (each file)")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file (each file)")
    parser.add_argument("--prefix", default="strict_eco", help="name prefix of new cells and nets")
    parser.add_argument("--plan", required=True, help="plan for the router")
    parser.add_argument("--report", required=True, help="readable summary")
    arguments = parser.parse_args()

    outputs = read_pins(arguments.lef)
    functions = read_functions(arguments.liberty)
    old = Netlist(arguments.old, outputs)
    new = Netlist(arguments.new, outputs)
    layout = Netlist(arguments.layout, outputs)
    leaves = {}
    old_values = Signatures(old, outputs, functions, "old", leaves)
    new_values = Signatures(new, outputs, functions, "new", leaves)
    layout_values = Signatures(layout, outputs, functions, "layout", leaves)

    # Registers are matched by name. The layout holds scan flops in place of
    # the synthesized ones, with the same names and the same QN output.
    old_registers = {name for name in old.cells if old.kind(name) == "sequential"}
    new_registers = {name for name in new.cells if new.kind(name) == "sequential"}
    layout_registers = {name for name in layout.cells if layout.kind(name) == "sequential"}
    missing = sorted(old_registers - layout_registers)
    if missing:
        fail(f"{len(missing)} registers of the released synthesis are not in the layout, first {missing[0]}")
    added = sorted(new_registers - old_registers)
    dropped = sorted(old_registers - new_registers)
    if dropped:
        fail(f"the change drops registers, which this flow does not remove: {', '.join(dropped[:5])}")
    for name in added:
        if function(new.cells[name][0]) != "DFFHQN":
            fail(f"new register {name} is a {new.cells[name][0]}, which has no scan twin")

    # Changed endpoints: a differing signature proves the change. Where the
    # signatures agree but the cone reads other leaves, the solver decides,
    # and an endpoint that it does not prove equal is changed. The rest are
    # taken as unchanged, which the equivalence check of the finished layout
    # against the new synthesis must confirm.
    old_points = endpoints(old, outputs)
    new_points = endpoints(new, outputs)
    layout_points = endpoints(layout, outputs)
    changed = []
    doubtful = []
    for point, net in sorted(new_points.items()):
        if point[0] in added:
            continue
        if point not in old_points or point not in layout_points:
            fail(f"endpoint {point[0]}/{point[1]} is new on an old cell")
        old_net = old_points[point]
        if new_values.of(net) != old_values.of(old_net):
            changed.append(point)
            continue
        if layout_values.of(layout_points[point]) != new_values.of(net):
            fail(f"endpoint {point[0]}/{point[1]} differs between the released synthesis and its layout")
        if new_values.support[net] != old_values.support[old_net]:
            doubtful.append(point)
    proved_points = prove_equal([(new_points[p], old_points[p]) for p in doubtful], new_values, old_values)
    for point in doubtful:
        if (new_points[point], old_points[point]) not in proved_points:
            changed.append(point)
    changed.sort()
    for point in old_points:
        if point not in new_points:
            fail(f"endpoint {point[0]}/{point[1]} is gone from the new synthesis")

    # Cone nets of the new synthesis to build: the changed endpoints' and the
    # new registers' fan-in, to the leaves
    roots = [new_points[point] for point in changed]
    for name in added:
        roots.append(new.cells[name][1]["D"])
    cone = set()
    for net in roots:
        cone |= new_values.cone(net)

    # Candidates in the layout: a net of the same signature, not constant,
    # and preferably not behind a buffer. Each is proved before it is used.
    by_value = {}
    for net in layout.driver:
        if layout_values.leaf(net) is not None:
            continue
        value = layout_values.of(net)
        if value in (0, layout_values.mask):
            continue
        name = layout.driver[net][0]
        buffered = TRANSPARENT.match(function(layout.cells[name][0])) is not None
        by_value.setdefault(value, []).append((buffered, net))
    pairs = []
    for net in sorted(cone):
        if new_values.leaf(net) is not None:
            continue
        for buffered, candidate in sorted(by_value.get(new_values.of(net), []))[:2]:
            pairs.append((net, candidate))
    proved = prove_equal(pairs, new_values, layout_values)
    equal = {}
    for net, candidate in pairs:
        if (net, candidate) in proved and net not in equal:
            equal[net] = candidate

    # New cones: from each root down, a net with a proved equal in the layout
    # is read there, a leaf at its own net, and any other gate is copied.
    created = {}
    cells = []
    nets = []
    serial = [0]

    def fresh(kind):
        serial[0] += 1
        return f"{arguments.prefix}_{kind}_{serial[0]}"

    register_outputs = {}
    for name in added:
        register_outputs[name] = fresh("net")
        nets.append(register_outputs[name])

    def leaf_net(net):
        key = new_values.leaf(net)
        if key[0] == "port":
            return key[1]
        if key[0] in ("sequential", "macro"):
            name, pin = key[1], key[2]
            if name in register_outputs:
                return register_outputs[name]
            if name not in layout.cells or pin not in layout.cells[name][1]:
                fail(f"leaf {name}/{pin} is not in the layout")
            return layout.cells[name][1][pin]
        return None

    reused = set()

    def resolve(net):
        if net in equal:
            reused.add(equal[net])
            return equal[net]
        if net in created:
            return created[net]
        if new_values.leaf(net) is not None:
            found = leaf_net(net)
            if found is not None:
                return found
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            fail(f"net {net} of the new synthesis has no driver to copy")
        name, pin = driver
        master, pins = new.cells[name]
        output_net = fresh("net")
        created[net] = output_net
        nets.append(output_net)
        connections = {}
        for other_pin, other_net in pins.items():
            if other_pin == pin:
                connections[other_pin] = output_net
            elif other_pin in outputs[master]:
                continue
            else:
                connections[other_pin] = resolve(other_net)
        cells.append((fresh("cell"), master, connections, name))
        return output_net

    swaps = [(point, resolve(new_points[point])) for point in changed]
    registers = []
    for name in added:
        master, pins = new.cells[name]
        clock_kind, clock_driver = new_values.leaf(pins["CLK"])[0], new.driver.get(pins["CLK"])
        if clock_kind == "port":
            clock = ("port", clock_driver[1])
        elif clock_kind == "sequential" and function(new.cells[clock_driver[0]][0]) == "ICG":
            clock = ("gate", clock_driver[0])
        else:
            fail(f"clock of new register {name} comes from {clock_kind} {clock_driver}")
        registers.append((name, master, resolve(pins["D"]), register_outputs[name], clock))

    # --------------------------------------------------------------------------
    # Plan and report
    # --------------------------------------------------------------------------

    with open(arguments.plan, "w") as plan:
        plan.write("# generated by scripts/eco_cones.py\n")
        for net in nets:
            plan.write(f"net {net}\n")
        for name, master, connections, origin in cells:
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(connections.items()))
            plan.write(f"cell {name} {master} {pins}\n")
        for name, master, data, output, clock in registers:
            plan.write(f"register {name} {master} {data} {output} {clock[0]} {clock[1]}\n")
        for (name, pin), net in swaps:
            plan.write(f"swap {name} {pin} {net}\n")

    with open(arguments.report, "w") as report:
        report.write("Cones of the functional ECO, from scripts/eco_cones.py\n\n")
        report.write(f"released synthesis  {arguments.old}\n")
        report.write(f"new synthesis       {arguments.new}\n")
        report.write(f"released layout     {arguments.layout}\n\n")
        rows = [
            ("registers added", len(added)),
            ("endpoints changed", len(changed)),
            ("  of them found by the solver", len(doubtful) - len(proved_points)),
            ("endpoints proved unchanged", len(proved_points)),
            ("endpoints unchanged in simulation", len(new_points) - len(changed) - len(proved_points)
             - sum(1 for p in new_points if p[0] in added)),
            ("cone nets of the new synthesis", len(cone)),
            ("candidate pairs for the solver", len(pairs)),
            ("pairs proved equal", len(proved)),
            ("layout nets read by new gates", len(reused)),
            ("gates copied", len(cells)),
            ("nets created", len(nets)),
        ]
        for label, value in rows:
            report.write(f"{label:<34}{value:>6}\n")
        report.write("\nRegisters added:\n")
        for name, master, data, output, clock in registers:
            report.write(f"  {name} ({master}, clock {clock[0]} {clock[1]})\n")
        report.write("\nEndpoints whose cone changed:\n")
        for (name, pin), net in swaps:
            report.write(f"  {name}/{pin}\n")
        report.write("\nGates copied from the new synthesis:\n")
        for name, master, connections, origin in cells:
            report.write(f"  {name:<24} {master:<24} from {origin}\n")
        report.write("\nLayout nets read by new gates:\n")
        for net in sorted(reused):
            report.write(f"  {net}\n")
    print(f"eco_cones: {len(added)} registers added, {len(changed)} endpoints changed, "
          f"{len(cells)} gates copied, {len(reused)} layout nets reused")


if __name__ == "__main__":
    main()
