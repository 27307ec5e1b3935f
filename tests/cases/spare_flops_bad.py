#!/usr/bin/env python3
# ==============================================================================
# spare_flops_bad.py : scan checks against a spare flop that is not tied
# ==============================================================================
"""Put the scan enable of one spare flop on a scan_en buffer net, in a copy of
the spare base's netlist and of its DEF, and require both the scan shift
trace and the floorplan and scan check to fail on it, and to pass on the
layout as built."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SPARE = ROOT / "build" / "spare"
FLOP = "spare_g00_sdf_0"
MESSAGE = "spare flops are not tied with QN open"


def run(command, environment=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(SPARE / "6_final.v"))
    parser.add_argument("--def", dest="def_file", default=str(SPARE / "6_final.def"))
    parser.add_argument("--floorplan", default=str(ROOT / "build" / "cunene_fic" / "2_floorplan.def"))
    parser.add_argument("--chains", default=str(ROOT / "build" / "eco" / "5_2_strict.scan.rpt"))
    args = parser.parse_args()
    simulator = os.environ.get("GATE_SIMULATOR")
    if not simulator:
        sys.exit("spare_flops_bad: GATE_SIMULATOR is not set")
    failures = []

    netlist = pathlib.Path(args.netlist).read_text()
    enable = re.search(r"\.SE\((scan_en\w*)\)", netlist)
    if not enable:
        sys.exit("spare_flops_bad: no scan_en net in the netlist")
    bad_netlist, count = re.subn(rf"(SDFHx1_ASAP7_75t_L {FLOP} \(.*?\.SE\()\w+(\))", rf"\g<1>{enable.group(1)}\2",
                                 netlist, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"spare_flops_bad: no {FLOP} in the netlist")

    definition = pathlib.Path(args.def_file).read_text()
    bad_def, removed = re.subn(rf" \( {FLOP} SE \)", "", definition, count=1)
    bad_def, added = re.subn(rf"(\n    - {enable.group(1)} )", rf"\1( {FLOP} SE ) ", bad_def, count=1)
    if removed != 1 or added != 1:
        sys.exit(f"spare_flops_bad: could not move {FLOP}/SE in the DEF")

    environment = dict(os.environ, SIMULATOR=simulator)
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        (work / "bad.v").write_text(bad_netlist)
        (work / "bad.def").write_text(bad_def)
        cases = [
            ("scan shift, as built", ["scripts/scan_shift.sh", args.netlist, args.chains], True),
            ("scan shift, SE on scan_en", ["scripts/scan_shift.sh", str(work / "bad.v"), args.chains], False),
            ("floorplan, as built", ["python3", "scripts/check_floorplan.py", "--floorplan", args.floorplan,
                                     "--placed", args.def_file], True),
            ("floorplan, SE on scan_en", ["python3", "scripts/check_floorplan.py", "--floorplan", args.floorplan,
                                          "--placed", str(work / "bad.def")], False),
        ]
        for name, command, passes in cases:
            code, output = run(command, environment)
            if passes and code != 0:
                failures.append(f"{name}: failed (exit {code})")
            elif not passes and (code == 0 or MESSAGE not in output):
                failures.append(f"{name}: passed or failed for another reason (exit {code})")
            print(f"{name}: exit {code}, {'expected' if (code == 0) == passes else 'NOT EXPECTED'}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print("spare flop cases passed: both checks fail on an untied spare flop and pass as built")


if __name__ == "__main__":
    main()
