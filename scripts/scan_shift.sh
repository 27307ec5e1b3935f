#!/bin/bash
# ==============================================================================
# scan_shift.sh : shift simulation through every scan chain of a netlist
# ==============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/cunene_fic

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if [ $# -ge 1 ] && [ -n "$1" ]; then
    netlist=$1
elif [ -f "$build/6_final.v" ]; then
    netlist=$build/6_final.v
else
    netlist=$build/3_place_detail.v
fi
report=${2:-$build/3_place_global.scan.rpt}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no chain report $report"
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set (the simulator command, four-state, timing off)"
[ -d "${FLOW_HOME:-}/platforms/asap7/verilog/stdcell" ] || fail "no ASAP7 cell models under FLOW_HOME"

name=$(basename "$netlist" .v)
work=$root/build/scan_shift/$name
rm -rf "$work"
mkdir -p "$work"
echo "netlist $netlist"
echo "report  $report"

# ------------------------------------------------------------------------------
# Chain table, chain trace and cell models
# ------------------------------------------------------------------------------

# The bench takes lengths and inversion from the report. The netlist is traced
# on its own as well, and any difference from the report fails the run.
python3 - "$netlist" "$report" "$work" "$FLOW_HOME/platforms/asap7/verilog/stdcell" <<'EOF'
import collections
import pathlib
import re
import sys

netlist_path, report_path, work, kit = sys.argv[1:5]
work = pathlib.Path(work)
problems = []

# Report
text = pathlib.Path(report_path).read_text()
lines = text.splitlines()
header = next((i for i, line in enumerate(lines) if line.split()[:2] == ["chain", "clock"]), None)
if header is None:
    sys.exit("SCAN SHIFT FAIL: the report has no chain table")
row = re.compile(r"^(\d+)\s+(clk|ring_clk)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(odd|even)\s*$")
table = []
for line in lines[header + 1:]:
    if not line.strip():
        break
    match = row.match(line)
    if not match:
        sys.exit(f"SCAN SHIFT FAIL: unparsed line in the chain table: {line.strip()}")
    chain, clock, port_in, port_out, count, parity = match.groups()
    if not int(chain) == int(port_in) == int(port_out) == len(table):
        sys.exit(f"SCAN SHIFT FAIL: chain table row out of order: {line.strip()}")
    table.append((clock, int(count), parity == "odd"))

listed = {}
for match in re.finditer(r"^Chain (\d+), from scan_in\[\d+\]:\n((?:  \S.*\n?)*)", text, re.M):
    listed[int(match.group(1))] = [name.strip().replace("\\", "") for name in match.group(2).splitlines()]

# Netlist
source = pathlib.Path(netlist_path).read_text()
width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", source, re.M)
if not width:
    sys.exit("SCAN SHIFT FAIL: the netlist has no scan_in bus")
chains = int(width.group(1)) + 1
if len(table) != chains:
    problems.append(f"the report lists {len(table)} chains, the netlist has {chains} scan inputs")

instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){},\s]+)\s*\)")
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
cells = {}
loads = collections.defaultdict(list)
for match in instance.finditer(source):
    master, name, body = match.groups()
    if master in keywords:
        continue
    pins = {p.group(1): p.group(2).lstrip("\\") for p in pin.finditer(body)}
    cells[name.lstrip("\\")] = (master, pins)
    for pin_name, net in pins.items():
        loads[net].append((name.lstrip("\\"), pin_name))
for match in re.finditer(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", source, re.M):
    cells["assign " + match.group(1)] = ("assign", {"A": match.group(2).lstrip("\\"), "Y": match.group(1).lstrip("\\")})
    loads[match.group(2).lstrip("\\")].append(("assign " + match.group(1), "A"))

def is_scan_flop(master):
    return re.match(r"SDFH", master) is not None

def passes(master):
    return master == "assign" or re.match(r"(BUF|HB|INV|CKINV)", master) is not None

# Follows a net through buffers and inverters to the scan inputs and ports it reaches
def follow(net, port):
    found, reached, seen, frontier = [], None, {net}, [(net, 0)]
    while frontier:
        current, inversions = frontier.pop()
        if current == port:
            reached = inversions
        for name, pin_name in loads.get(current, []):
            master, pins = cells[name]
            if is_scan_flop(master) and pin_name == "SI":
                found.append((name, inversions))
            elif passes(master) and pin_name == "A" and pins.get("Y") not in seen:
                seen.add(pins["Y"])
                frontier.append((pins["Y"], inversions + (1 if "INV" in master else 0)))
    return found, reached

traced = set()
for chain in range(min(chains, len(table))):
    port = f"scan_out[{chain}]"
    net, flops, inversions = f"scan_in[{chain}]", [], 0
    while True:
        found, reached = follow(net, port)
        if len(found) > 1:
            problems.append(f"chain {chain}: {net} reaches {len(found)} scan inputs")
            break
        if found and reached is not None:
            problems.append(f"chain {chain}: {net} reaches both a scan input and {port}")
            break
        if reached is not None:
            inversions += reached
            break
        if not found:
            problems.append(f"chain {chain}: open after {len(flops)} flops, {net} reaches no scan input and not {port}")
            break
        name, inverters = found[0]
        if name in traced:
            problems.append(f"chain {chain}: {name} is met twice")
            break
        traced.add(name)
        flops.append(name)
        inversions += 1 + inverters
        net = cells[name][1].get("QN", "")
    clock, count, odd = table[chain]
    print(f"trace chain {chain}: {len(flops)} flops, {inversions - len(flops)} inverters, "
          f"{'inverted' if inversions % 2 else 'true'}; report {count} flops, {'odd' if odd else 'even'}")
    if len(flops) != count:
        problems.append(f"chain {chain}: {len(flops)} flops in the netlist, {count} in the report")
    elif inversions % 2 != odd:
        problems.append(f"chain {chain}: the netlist inverts {'an odd' if inversions % 2 else 'an even'} number of times, the report says {'odd' if odd else 'even'}")
    if chain in listed and listed[chain] != flops:
        at = next((i for i, (a, b) in enumerate(zip(listed[chain], flops)) if a != b), min(len(flops), len(listed[chain])))
        problems.append(f"chain {chain}: the flop order differs from the report at position {at}")
    elif chain not in listed:
        problems.append(f"chain {chain}: the report lists no flops for it")

# Spare flops have D, SI, SE and CLK on tie cells and QN open, and are on no
# chain; any other flop named as a spare is a fault
tie_nets = {net for name, (master, pins) in cells.items() if master.startswith("TIE") for net in pins.values()}
spares = sorted(name for name, (master, _) in cells.items() if is_scan_flop(master) and name.startswith("spare_"))
loose = [name for name in spares
         if not all(cells[name][1].get(pin) in tie_nets for pin in ("D", "SI", "SE", "CLK")) or cells[name][1].get("QN")]
if loose:
    problems.append(f"{len(loose)} spare flops are not tied with QN open, first {loose[0]}")
if spares:
    print(f"spare flops: {len(spares)}, tied and on no chain")
unchained = sorted(name for name, (master, _) in cells.items()
                   if is_scan_flop(master) and name not in traced and name not in spares)
if unchained:
    problems.append(f"{len(unchained)} scan flops are in no chain, first {unchained[0]}")

# Cell models: the kit's RVT models renamed to each flavour that the netlist
# uses (LVT, SLVT, RVT), only the cells that the netlist uses
masters = {master for master, _ in cells.values() if master != "assign"}
flavours = sorted({match.group(1) for match in (re.search(r"_ASAP7_75t_(L|SL|R)$", master) for master in masters) if match})
wanted = {master for master in masters if re.search(r"_ASAP7_75t_(L|SL|R)$", master)}
kit_files = sorted(pathlib.Path(kit).glob("asap7sc7p5t_*_RVT_TT_*.v")) + [pathlib.Path(kit) / "empty.v"]
rvt_text = "\n".join(path.read_text() for path in kit_files)
models = {}
primitives = {}
for flavour in flavours:
    kit_text = rvt_text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour)
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", kit_text, re.M | re.S):
        models.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", kit_text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
missing = sorted(wanted - models.keys())
if missing:
    sys.exit(f"SCAN SHIFT FAIL: no kit model for {', '.join(missing)}")
with open(work / "cells.v", "w") as out:
    out.write(f"// Generated by scripts/scan_shift.sh from the kit's RVT models, renamed to {', '.join(flavours)}\n")
    out.write("`timescale 1ns/10ps\n")
    for body in primitives.values():
        out.write("\n" + body + "\n")
    for master in sorted(wanted):
        out.write(f"\n`timescale 1ns/10ps\n`celldefine\n{models[master]}\n`endcelldefine\n")
(work / "macros.txt").write_text("\n".join(sorted(masters - wanted)) + "\n")

with open(work / "plusargs.txt", "w") as out:
    for chain, (clock, count, odd) in enumerate(table):
        out.write(f"+length_{chain}={count} +inverted_{chain}={int(odd)}\n")

for problem in problems:
    print(f"trace error: {problem}")
sys.exit(1 if problems else 0)
EOF
trace_status=$?
[ -f "$work/plusargs.txt" ] || fail "the chain table and cell models were not written"

# ------------------------------------------------------------------------------
# Macro models
# ------------------------------------------------------------------------------

# A derivative with other macros names the folder of their models in
# SCAN_SHIFT_MODELS
model_dir=${SCAN_SHIFT_MODELS:-$root/rtl/models}
macro_models=()
while read -r macro; do
    [ -n "$macro" ] || continue
    [ -f "$model_dir/$macro.sv" ] || fail "no model for $macro in $model_dir"
    macro_models+=("$model_dir/$macro.sv")
done < "$work/macros.txt"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# A run that hangs is ended by the time limit and counts as failed
time_limit=600
start=$(date +%s)
# shellcheck disable=SC2046,SC2086
timeout $time_limit $SIMULATOR "$work/cells.v" "${macro_models[@]}" "$netlist" "$root/tb/scan_shift_tb.sv" \
    $(cat "$work/plusargs.txt") ${SCAN_SEED:+"+seed=$SCAN_SEED"} > "$work/sim.log" 2>&1
sim_status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^(chain|mismatch)" "$work/sim.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if [ $sim_status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
    grep -v -E "^(chain|mismatch)" "$work/sim.log" | tail -5
    fail "simulation exit $sim_status after $seconds s, log $work/sim.log"
fi
[ $trace_status -eq 0 ] || fail "the simulation passed, but the netlist trace differs from the report"
echo "$(grep "^SCAN SHIFT PASS" "$work/sim.log"), $seconds s, $name"
