#!/usr/bin/env python3
# ==============================================================================
# check_handoff_sdc.py : hand-off constraints against the sign-off port slacks
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

from timer_liberty import corner_files, netlist_flavours

TIMER_LIB_DIR = "build/timer_lib"


def kit_liberty(corner, folder, netlist):
    """The corner's Liberty of every flavour that the netlist uses."""
    return corner_files(corner, folder, netlist_flavours(netlist))


def signoff_items(facts, ports):
    """Worst slack of each endpoint whose worst path starts or ends at a port."""
    items = []
    with open(facts) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"check_handoff_sdc: cannot read '{line.strip()}' in {facts}")
            side, _, _, slack, end, start = fields[1:]
            if start in ports or end in ports:
                items.append((side, start, end, float(slack) * 1000.0))
    return items


def tcl_name(name):
    return "{" + name + "}"


def session_script(corner, netlist, spef, sdc, items, ports, timer_libs):
    lines = [f"read_liberty {path}" for path in kit_liberty(corner, timer_libs, netlist)]
    lines += [
        f"read_verilog {netlist}",
        "link_design cunene_fic",
        "puts CONSTRAINTS",
        f"read_sdc {sdc}",
        f"read_spef {spef}",
        "proc worst {side args} {",
        "    set found {}",
        "    foreach end [find_timing_paths -path_delay $side {*}$args] {",
        "        set slack [get_property $end slack]",
        "        if {$found eq {} || $slack < $found} { set found $slack }",
        "    }",
        "    return $found",
        "}",
    ]
    for index, (side, start, end, _) in enumerate(items):
        if end in ports:
            query = f"-to [get_ports {tcl_name(end)}]"
        else:
            query = f"-from [get_ports {tcl_name(start)}] -to [get_pins {tcl_name(end)}]"
        lines.append(f"puts \"ITEM {index} [worst {side} {query}]\"")
    lines.append("puts DONE")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off constraints on the hand-off netlist and "
                                     "parasitics, and compare the port slacks with a sign-off run.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run that holds timing/")
    parser.add_argument("--timer-libs", default=TIMER_LIB_DIR, help="folder of the register views of timer_liberty.py")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--table", help="file for the table of compared items")
    parser.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    header = re.search(r"module\s+cunene_fic\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("check_handoff_sdc: no module cunene_fic in the netlist")
    declared = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M)
    ports = set()
    for _, high, low, name in declared:
        if high:
            ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            ports.add(name)
    if not ports:
        sys.exit("check_handoff_sdc: no ports read from the netlist")

    failed = False
    rows = []
    for sdc in arguments.sdc:
        match = re.search(r"_([a-z]+)_([A-Z]{2})\.sdc$", sdc)
        if not match:
            sys.exit(f"check_handoff_sdc: {sdc} is not named as a mode's constraints at a corner")
        mode, corner = match.groups()
        facts = os.path.join(arguments.signoff, "timing", mode, corner, "sta.tsv")
        if not os.path.isfile(facts):
            sys.exit(f"check_handoff_sdc: no sign-off timing of {mode} at {corner} ({facts})")
        items = signoff_items(facts, ports)
        if not items:
            sys.exit(f"check_handoff_sdc: the sign-off timing of {mode} holds no port path")

        with tempfile.TemporaryDirectory() as folder:
            script = os.path.join(folder, "session.tcl")
            with open(script, "w") as stream:
                stream.write(session_script(corner, arguments.netlist, arguments.spef,
                                            sdc, items, ports, arguments.timer_libs))
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                                 capture_output=True, text=True, timeout=1800)
        output = run.stdout + run.stderr
        if run.returncode != 0 or "DONE" not in output:
            print(output[-3000:])
            sys.exit(f"check_handoff_sdc: the timing session of {sdc} stopped")

        # The kit's own Liberty warns before the constraints are read; from
        # there on, every warning or error is a failure.
        after = output[output.index("CONSTRAINTS"):]
        complaints = [line for line in after.splitlines() if re.search(r"warning|error", line, re.I)]
        for line in complaints:
            print(f"{mode}: {line}")
        failed |= bool(complaints)

        slacks = dict(re.findall(r"^ITEM (\d+) (\S*)$", output, re.M))
        misses = 0
        for index, (side, start, end, signoff_slack) in enumerate(items):
            value = slacks.get(str(index), "")
            if value == "":
                own = None
                misses += 1
            else:
                own = float(value)
                if abs(own - signoff_slack) > arguments.tolerance:
                    misses += 1
            rows.append((mode, corner, side, start, end, signoff_slack, own))
        failed |= misses > 0
        compared = {(row[2], row[3] if row[3] in ports else row[4]) for row in rows if row[:2] == (mode, corner)}
        print(f"{mode} at {corner}: {len(items)} port paths of {len(compared)} port sides, "
              f"{misses} beyond {arguments.tolerance:.2f} ps or missing, "
              f"{len(complaints)} warnings")

    # Worst item of each port and side
    summary = {}
    for mode, corner, side, start, end, signoff_slack, own in rows:
        port = start if start in ports else end
        key = (mode, corner, port, side)
        gap = None if own is None else own - signoff_slack
        if key not in summary or (gap is None or (summary[key][2] is not None and abs(gap) > abs(summary[key][2]))):
            summary[key] = (signoff_slack, own, gap)
    gaps = [entry[2] for entry in summary.values() if entry[2] is not None]
    if gaps:
        print(f"differences from sign-off: {min(gaps):+.2f} to {max(gaps):+.2f} ps over {len(gaps)} port sides")
    if arguments.table:
        with open(arguments.table, "w") as stream:
            stream.write("mode\tcorner\tport\tside\tsignoff_ps\thandoff_ps\tdifference_ps\n")
            for (mode, corner, port, side), (signoff_slack, own, gap) in sorted(summary.items()):
                own_text = "missing" if own is None else f"{own:.2f}"
                gap_text = "missing" if gap is None else f"{gap:+.2f}"
                stream.write(f"{mode}\t{corner}\t{port}\t{side}\t{signoff_slack:.2f}\t{own_text}\t{gap_text}\n")
        print(f"table written to {arguments.table}")

    for (mode, corner, port, side), (signoff_slack, own, gap) in sorted(summary.items()):
        if gap is None or abs(gap) > arguments.tolerance:
            print(f"MISS {mode} {corner} {port} {side}: sign-off {signoff_slack:.2f} ps, hand-off "
                  f"{'missing' if own is None else f'{own:.2f} ps'}")
    print("hand-off constraints: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
