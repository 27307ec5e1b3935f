#!/usr/bin/env python3
# ==============================================================================
# check_timing_model.py : hand-off timing models against flat timing
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

from check_handoff_sdc import kit_liberty

SESSION_END = "SESSION DONE"

# The asynchronous resets carry no clocked arc in the models. Flat timing
# gives their path to the first synchronizer stage, and the chip holds the
# block's bound less that path (doc/integration.rst).
# Each reset's bound to its first synchronizer stage: one main period, and
# the ring budget of 4 ns plus one main period (--main-period)
RING_BUDGET = 4000.0
RESETS = {}


def read_ports(netlist):
    with open(netlist) as stream:
        text = stream.read()
    declared = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M)
    if not declared:
        sys.exit("check_timing_model: no ports read from the netlist")
    return [(direction, int(high) if high else None, int(low) if low else None, name)
            for direction, high, low, name in declared]


def wrapper(ports):
    names = ", ".join(name for _, _, _, name in ports)
    lines = [f"module cunene_fic_model ({names});"]
    for direction, high, low, name in ports:
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ", ".join(f".{name}({name})" for _, _, _, name in ports)
    lines += [f"  cunene_fic u_block ({connections});", "endmodule"]
    return "\n".join(lines) + "\n"


def constraints(sdc):
    """Port delays and uncertainty at zero, and no driving cells, as the models were written."""
    kept = []
    with open(sdc) as stream:
        for line in stream:
            if re.match(r"\s*set_driving_cell\s", line):
                continue
            line = re.sub(r"^(\s*set_(?:input|output)_delay\s.*-(?:max|min)\s+)\S+", r"\g<1>0", line)
            line = re.sub(r"^(\s*set_clock_uncertainty\s+-(?:setup|hold)\s+)\S+", r"\g<1>0", line)
            kept.append(line)
    return "".join(kept)


def session(reads, sdc_text, spef, ports, folder, name):
    sdc = os.path.join(folder, f"{name}.sdc")
    with open(sdc, "w") as stream:
        stream.write(sdc_text)
    lines = reads + [f"read_sdc {sdc}"]
    if spef:
        lines.append(f"read_spef {spef}")
    lines += [
        "foreach port [get_ports *] {",
        "    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue",
        "    set flag [expr {[get_property $port direction] eq \"input\" ? \"-from\" : \"-to\"}]",
        "    foreach side {max min} {",
        "        set worst {}",
        "        set period {}",
        "        foreach end [find_timing_paths $flag $port -path_delay $side] {",
        "            set clock [get_property $end endpoint_clock]",
        "            if {$clock in {{} NULL}} continue",
        "            set slack [get_property $end slack]",
        "            if {$worst eq {} || $slack < $worst} {",
        "                set worst $slack",
        "                set period [get_property $clock period]",
        "            }",
        "        }",
        "        puts \"PORT [get_full_name $port] [get_property $port direction] $side $worst $period\"",
        "    }",
        "}",
        f"puts \"{SESSION_END}\"",
    ]
    script = os.path.join(folder, f"{name}.tcl")
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                         capture_output=True, text=True, timeout=1800)
    output = run.stdout + run.stderr
    if run.returncode != 0 or SESSION_END not in output:
        print(output[-3000:])
        sys.exit(f"check_timing_model: the {name} session stopped")
    found = {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] != ["PORT"]:
            continue
        if len(fields) == 4:
            continue
        if len(fields) != 6:
            sys.exit(f"check_timing_model: cannot read '{line}' of the {name} session")
        _, port, direction, side, slack, period = fields
        found[(port, side)] = (direction, float(slack), float(period))
    if not found:
        sys.exit(f"check_timing_model: the {name} session timed no port")
    return found


def figures(found):
    """Worst setup, hold and clock-to-output of each port group, in ps."""
    groups = {}
    for (port, side), (direction, slack, period) in found.items():
        group = re.sub(r"\[\d+\]$", "", port)
        if direction == "input":
            kind, value = ("setup", period - slack) if side == "max" else ("hold", -slack)
        else:
            kind, value = ("clock-to-output max", period - slack) if side == "max" else ("clock-to-output min", slack)
        key = (group, kind)
        if kind == "clock-to-output min":
            groups[key] = min(groups.get(key, value), value)
        else:
            groups[key] = max(groups.get(key, value), value)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Compare each corner's timing model with flat timing "
                                     "of the routed block at that corner.")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--model", help="a model to check in place of the corner's own (one corner)")
    parser.add_argument("--table", help="file for the comparison table")
    parser.add_argument("--timer-libs", default="build/timer_lib", help="folder of the register views of timer_liberty.py")
    parser.add_argument("--main-period", type=float, default=889.0, help="main clock period in ps")
    arguments = parser.parse_args()
    RESETS.update({"rst_n": arguments.main_period, "ring_rst_n": RING_BUDGET + arguments.main_period})
    if arguments.model and len(arguments.corners) != 1:
        sys.exit("check_timing_model: --model needs exactly one corner")

    netlist = os.path.join(arguments.handoff, "netlist", "cunene_fic.v")
    spef = os.path.join(arguments.handoff, "spef", "cunene_fic.spef")
    ports = read_ports(netlist)
    failed = False
    rows = []
    for corner in arguments.corners:
        model = arguments.model or os.path.join(arguments.handoff, "lib", f"cunene_fic_{corner}.lib")
        sdc = os.path.join(arguments.handoff, "sdc", f"cunene_fic_func_{corner}.sdc")
        for path in (netlist, spef, model, sdc):
            if not os.path.isfile(path):
                sys.exit(f"check_timing_model: {path} is missing")
        with tempfile.TemporaryDirectory() as folder:
            top = os.path.join(folder, "model_top.v")
            with open(top, "w") as stream:
                stream.write(wrapper(ports))
            flat_reads = [f"read_liberty {path}" for path in kit_liberty(corner, arguments.timer_libs, netlist)]
            flat_reads += [f"read_verilog {netlist}", "link_design cunene_fic"]
            flat_found = session(flat_reads, constraints(sdc), spef, ports, folder, "flat")
            flat = figures(flat_found)
            model_reads = [f"read_liberty {model}", f"read_verilog {top}", "link_design cunene_fic_model"]
            abstract = figures(session(model_reads, constraints(sdc), None, ports, folder, "model"))

        misses = 0
        for key in sorted(set(flat) | set(abstract)):
            own, modelled = flat.get(key), abstract.get(key)
            group, kind = key
            if group in RESETS:
                # A reset is judged by the absence of any arc in the model.
                verdict = "ok" if modelled is None and own is not None else "reset arc"
            elif own is None or modelled is None:
                verdict = "missing"
            else:
                # Positive is pessimistic: a later setup or hold requirement and a
                # later clock-to-output maximum, an earlier minimum.
                gap = own - modelled if kind == "clock-to-output min" else modelled - own
                if gap < -0.01:
                    verdict = "optimistic"
                else:
                    verdict = "ok" if gap <= max(2.0, 0.01 * abs(own)) else "pessimistic"
            misses += verdict != "ok"
            rows.append((corner, *key, own, modelled, verdict))
        failed |= misses > 0
        print(f"{corner}: {len(set(flat) | set(abstract))} group figures, {misses} optimistic, beyond 1% or 2 ps, "
              f"missing or reset arcs")
        for group, bound in RESETS.items():
            own = flat.get((group, "setup"))
            if own is None:
                print(f"{corner}: no flat path from {group} to its synchronizer")
                failed = True
                continue
            period = flat_found[(group, "max")][2]
            inside = bound - (period - own)
            print(f"{corner}: {group} takes {inside:.2f} ps from the pin to its first synchronizer stage, "
                  f"which leaves the chip {bound - inside:.2f} ps of its {bound:.0f} ps bound")

    if arguments.table:
        with open(arguments.table, "w") as stream:
            stream.write("corner\tgroup\tfigure\tflat_ps\tmodel_ps\tverdict\n")
            for corner, group, kind, own, modelled, verdict in rows:
                own_text = "missing" if own is None else f"{own:.2f}"
                model_text = "missing" if modelled is None else f"{modelled:.2f}"
                stream.write(f"{corner}\t{group}\t{kind}\t{own_text}\t{model_text}\t{verdict}\n")
    for corner, group, kind, own, modelled, verdict in rows:
        if verdict != "ok":
            print(f"MISS {corner} {group} {kind}: flat {own}, model {modelled}")
    print("timing models: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
