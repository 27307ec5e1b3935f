#!/usr/bin/env python3
# ==============================================================================
# eco_cones_bad.py : cone planner against known and faulty inputs
# ==============================================================================
"""Run the cone planner of the strict-window ECO on three inputs: release
1.0 against itself (nothing may change), a copy of the release layout with
one gate of another function (the planner must stop), and the strict-window
synthesis (the read buffer bit that only the solver finds must be changed)."""

import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
RELEASE = ROOT / "build" / "cunene_fic"
STRICT = ROOT / "build" / "eco"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def planner(new, layout, work):
    lib = PLATFORM / "lib" / "NLDM"
    command = [sys.executable, str(ROOT / "scripts" / "eco_cones.py"),
               "--old", str(RELEASE / "1_synth.v"), "--new", str(new), "--layout", str(layout),
               "--plan", str(work / "plan.txt"), "--report", str(work / "cones.rpt")]
    for lef in ("asap7sc7p5t_28_L_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"):
        command += ["--lef", str(PLATFORM / "lef" / lef)]
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        command += ["--liberty", str(sorted(lib.glob(f"asap7sc7p5t_{group}_LVT_SS_nldm_*.lib*"))[0])]
    return subprocess.run(command, capture_output=True, text=True)


def report_figure(work, label):
    match = re.search(rf"^{re.escape(label)}\s+(\d+)$", (work / "cones.rpt").read_text(), re.M)
    if not match:
        sys.exit(f"eco_cones_bad: the report has no line '{label}'")
    return int(match.group(1))


def main():
    for path in (RELEASE / "1_synth.v", RELEASE / "6_final.v", STRICT / "1_synth.v"):
        if not path.is_file():
            sys.exit(f"eco_cones_bad: {path} is missing (make gds eco-strict-synth)")
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)

        # Release 1.0 against itself
        result = planner(RELEASE / "1_synth.v", RELEASE / "6_final.v", work)
        if result.returncode != 0:
            failures.append(f"unchanged design: the planner stopped: {result.stderr.strip()}")
        else:
            counts = [report_figure(work, name) for name in ("registers added", "endpoints changed", "gates copied")]
            print(f"unchanged design: {counts[0]} registers added, {counts[1]} endpoints changed, {counts[2]} gates copied")
            if any(counts):
                failures.append("unchanged design: the planner found a change")

        # One gate of the layout with another function
        text = (RELEASE / "6_final.v").read_text()
        match = re.search(r"^(\s*)NAND2x1_ASAP7_75t_L(\s+_\d+_\s*\()", text, re.M)
        if not match:
            sys.exit("eco_cones_bad: no NAND2x1 in the release layout")
        faulty = work / "6_final_faulty.v"
        faulty.write_text(text[:match.start()] + match.group(1) + "NOR2x1_ASAP7_75t_L" + match.group(2)
                          + text[match.end():])
        result = planner(STRICT / "1_synth.v", faulty, work)
        message = (result.stdout + result.stderr).strip()
        print(f"faulty layout: exit {result.returncode}, {message.splitlines()[-1] if message else 'no message'}")
        if result.returncode == 0 or "differs between the released synthesis and its layout" not in message:
            failures.append("faulty layout: the planner did not stop on the changed gate")

        # The strict window
        result = planner(STRICT / "1_synth.v", RELEASE / "6_final.v", work)
        if result.returncode != 0:
            failures.append(f"strict window: the planner stopped: {result.stderr.strip()}")
        else:
            report = (work / "cones.rpt").read_text()
            solver = report_figure(work, "  of them found by the solver")
            print(f"strict window: {report_figure(work, 'endpoints changed')} endpoints changed, {solver} found by the solver")
            if "u_ring_node.read_buffer\\[6\\]" not in report or solver < 1:
                failures.append("strict window: the read buffer bit of the status read is not among the changes")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("ECO CONES PASS: 3 cases")


if __name__ == "__main__":
    main()
