#!/usr/bin/env python3
# ==============================================================================
# scan_chain_broken.py : scan shift check against a broken chain
# ==============================================================================
"""Break one scan input connection in copies of the netlist and require the
scan shift simulation to fail on exactly that chain."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "cunene_fic"
CHAIN = 4


def default_netlist():
    final = BUILD / "6_final.v"
    return final if final.exists() else BUILD / "3_place_detail.v"


def chain_flops(report, chain):
    text = pathlib.Path(report).read_text()
    match = re.search(rf"^Chain {chain}, from scan_in\[{chain}\]:\n((?:  \S.*\n?)*)", text, re.M)
    if not match:
        sys.exit(f"scan_chain_broken: the report lists no flops for chain {chain}")
    row = re.search(rf"^{chain}\s+\S+\s+\S+\s+\S+\s+\d+\s+(odd|even)\s*$", text, re.M)
    if not row:
        sys.exit(f"scan_chain_broken: the report has no table row for chain {chain}")
    return [line.strip().replace("\\", "") for line in match.group(1).splitlines()], row.group(1) == "odd"


def instance_span(text, name):
    pattern = re.compile(r"^\s*SDFH\w+\s+" + re.escape("\\" + name if not re.fullmatch(r"\w+", name) else name)
                         + r"\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_chain_broken: no scan flop {name} in the netlist")
    return match


def scan_input_net(text, name):
    match = instance_span(text, name)
    net = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(1))
    if not net:
        sys.exit(f"scan_chain_broken: {name} has no SI connection")
    return net.group(1)


def reconnect(text, name, net):
    match = instance_span(text, name)
    body = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".SI({net})", match.group(1), count=1)
    return text[:match.start(1)] + body + text[match.end(1):]


def run_check(netlist, report):
    result = subprocess.run([str(ROOT / "scripts" / "scan_shift.sh"), str(netlist), str(report)],
                            capture_output=True, text=True, env=os.environ)
    print(result.stdout, end="")
    print(result.stderr, end="")
    return result


def judge(case, result, expected):
    errors = {int(chain): int(count)
              for chain, count in re.findall(r"^chain (\d+): \d+ flops, \w+, \d+ bits checked, (\d+) errors$",
                                             result.stdout, re.M)}
    failing = sorted(chain for chain, count in errors.items() if count > 0)
    if result.returncode == 0 or "SCAN SHIFT FAIL" not in result.stdout:
        print(f"scan_chain_broken: {case}: the check passed (exit {result.returncode})")
        return False
    if failing != [CHAIN] or len(errors) != 9:
        print(f"scan_chain_broken: {case}: the failing chains are {failing}, not [{CHAIN}]")
        return False
    if expected not in result.stdout:
        print(f"scan_chain_broken: {case}: no line '{expected}'")
        return False
    print(f"scan_chain_broken: {case}: the check failed on chain {CHAIN} as it must")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default=default_netlist())
    parser.add_argument("--report", default=BUILD / "3_place_global.scan.rpt")
    parser.add_argument("--out", default=BUILD / "tests")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    flops, odd = chain_flops(arguments.report, CHAIN)
    middle = len(flops) // 2
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Open scan input: the middle flop's SI is left unconnected
    opened = out / "scan_chain_open.v"
    opened.write_text(reconnect(text, flops[middle], ""))
    passed = judge("open SI", run_check(opened, arguments.report),
                   f"chain {CHAIN} follows no shift length")

    # Skipped flop: the middle flop takes its predecessor's scan input, so the
    # chain is one flop short and its inversion flips.
    skipped = out / "scan_chain_skip.v"
    skipped.write_text(reconnect(text, flops[middle], scan_input_net(text, flops[middle - 1])))
    passed &= judge("skipped flop", run_check(skipped, arguments.report),
                    f"chain {CHAIN} behaves as {len(flops) - 1} flops with {'true' if odd else 'inverted'} output")

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
