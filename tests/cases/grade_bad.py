#!/usr/bin/env python3
# ==============================================================================
# grade_bad.py : the grade's changed checks against one bad input each
# ==============================================================================
"""Feed each check that the 1.333 GHz grade changed one bad input, and
require it to fail on that fault, after it has passed on the good input:

* vt_mix: a copy of the placed DEF with 30% of its cells renamed to SLVT
* scan_shift and four_state: a copy of the placed netlist with one flop in
  SLVT (passes, since every flavour has a model), and one with a flop of a
  flavour-named master that the kit lacks (fails, no model)
* random_start: a list of misses that names a run that passes
* sram_latency (with --routed): a floor above what the layout tolerates
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
GRADE = ROOT / "build" / "cunene_fic_1333"
failures = []


def run(command, env=None):
    merged = dict(os.environ)
    merged.update(env or {})
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=merged, timeout=3600)
    return done.returncode, done.stdout + done.stderr


def expect(name, command, passes, says, env=None):
    status, output = run(command, env)
    ok = (status == 0) == passes and says in output
    print(f"{'pass' if ok else 'FAIL'} {name}: exit {status}, {'found' if says in output else 'missing'} '{says}'")
    if not ok:
        print("\n".join("    " + line for line in output.splitlines()[-12:]))
        failures.append(name)


def vt_mix(folder, placed):
    expect("vt_mix on the placed layout", ["python3", "scripts/vt_mix.py", str(placed)], True, "PASS SLVT")
    text = placed.read_text()
    count = [0]

    def rename(match):
        count[0] += 1
        return match.group(1) + ("_ASAP7_75t_SL" if count[0] % 10 < 3 else "_ASAP7_75t_L")
    inside = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.M | re.S)
    if not inside:
        sys.exit("grade_bad: the DEF has no COMPONENTS section")
    body = re.sub(r"(- \S+ (?!TAPCELL|FILLER)\w+?)_ASAP7_75t_L\b", rename, inside.group(0))
    bad = folder / "vt_mix_bad.def"
    bad.write_text(text[:inside.start()] + body + text[inside.end():])
    expect("vt_mix on 30% SLVT", ["python3", "scripts/vt_mix.py", str(bad)], False, "FAIL SLVT")


def simulator(name):
    """A simulator command line that make passes (GATE_SIMULATOR, RANDOM_START_SIMULATOR)."""
    command = os.environ.get(name, "")
    if not command:
        sys.exit(f"grade_bad: {name} is not set; run make grade-bad or make grade-bad-placed")
    return command


def scan_shift(folder, netlist, report):
    simulator_env = {"SIMULATOR": simulator("GATE_SIMULATOR")}
    text = netlist.read_text()
    flop = re.search(r"^(\s*)SDFHx(\d)_ASAP7_75t_L(\s)", text, re.M)
    if not flop:
        sys.exit("grade_bad: no LVT scan flop in the netlist")
    good = folder / "scan_slvt.v"
    good.write_text(text[:flop.start()] + f"{flop.group(1)}SDFHx{flop.group(2)}_ASAP7_75t_SL{flop.group(3)}"
                    + text[flop.end():])
    expect("scan_shift with one SLVT flop", ["scripts/scan_shift.sh", str(good), str(report)], True,
           "SCAN SHIFT PASS", simulator_env)
    bad = folder / "scan_no_model.v"
    bad.write_text(text[:flop.start()] + f"{flop.group(1)}SDFHx9_ASAP7_75t_SL{flop.group(3)}" + text[flop.end():])
    expect("scan_shift with a flop that has no model", ["scripts/scan_shift.sh", str(bad), str(report)], False,
           "SCAN SHIFT FAIL: no kit model for SDFHx9_ASAP7_75t_SL", simulator_env)


def four_state(folder, netlist, rtl):
    simulator_env = {"SIMULATOR": simulator("GATE_SIMULATOR")}
    text = netlist.read_text()
    flop = re.search(r"^(\s*)SDFHx(\d)_ASAP7_75t_L(\s)", text, re.M)
    if not flop:
        sys.exit("grade_bad: no LVT scan flop in the netlist")
    good = folder / "four_state_slvt.v"
    good.write_text(text[:flop.start()] + f"{flop.group(1)}SDFHx{flop.group(2)}_ASAP7_75t_SL{flop.group(3)}"
                    + text[flop.end():])
    expect("four_state with one SLVT flop", ["scripts/four_state.sh", "--rtl", str(rtl), str(good)], True,
           "FOUR STATE PASS", simulator_env)
    bad = folder / "four_state_no_model.v"
    bad.write_text(text[:flop.start()] + f"{flop.group(1)}SDFHx9_ASAP7_75t_SL{flop.group(3)}" + text[flop.end():])
    expect("four_state with a flop that has no model", ["scripts/four_state.sh", "--rtl", str(rtl), str(bad)], False,
           "FOUR STATE FAIL: no kit model for SDFHx9_ASAP7_75t_SL", simulator_env)


def random_start(folder):
    runs = folder / "runs.txt"
    runs.write_text("+test=workload\n")
    misses = folder / "misses.txt"
    misses.write_text("+test=workload\ta run that passes, listed as a miss\n")
    sources = sorted(str(path) for path in (ROOT / "rtl").glob("*.sv")) \
        + sorted(str(path) for path in (ROOT / "rtl" / "models").glob("*.sv")) + [str(ROOT / "tb" / "cunene_fic_tb.sv")]
    env = {"SIMULATOR": simulator("RANDOM_START_SIMULATOR"), "RANDOM_START_SEEDS": "1", "BENCH_PERIOD_NS": "0.889"}
    expect("random_start with no misses", ["scripts/random_start.sh", str(runs), str(folder / "rs_good")] + sources,
           True, "RANDOM START PASS", env)
    env["RANDOM_START_MISSES"] = str(misses)
    expect("random_start with a passing run listed as a miss",
           ["scripts/random_start.sh", str(runs), str(folder / "rs_bad")] + sources, False,
           "a listed miss whose first error is not the bench's sequence check", env)


def sram_latency(folder, routed):
    env = {"SRAM_LATENCY_DEF": str(routed), "SRAM_LATENCY_WORK": str(folder),
           "SRAM_LATENCY_SDC": "constraints/cunene_fic_1333.func.sdc", "SRAM_LATENCY_THREADS": "8",
           "SRAM_LATENCY_CORNERS": "FF", "SRAM_LATENCY_FLOOR": "fakeram_256x128 14 fakeram_256x64 400"}
    expect("sram_latency with a floor of 400 ps on the bitmap banks",
           ["openroad", "-exit", "-no_init", "-no_splash", "scripts/sram_latency.tcl"], False,
           "FAIL bitmap banks tolerate", env)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", default=str(GRADE), help="the grade's build folder")
    parser.add_argument("--routed", action="store_true", help="also the SRAM latency floor, on 6_final.def")
    arguments = parser.parse_args()
    grade = pathlib.Path(arguments.grade)
    for path in (grade / "3_place_detail.def", grade / "3_place_detail.v", grade / "3_place_global.scan.rpt"):
        if not path.is_file():
            sys.exit(f"grade_bad: {path} is missing; make grade-place first")
    with tempfile.TemporaryDirectory(dir=grade) as name:
        folder = pathlib.Path(name)
        vt_mix(folder, grade / "3_place_detail.def")
        scan_shift(folder, grade / "3_place_detail.v", grade / "3_place_global.scan.rpt")
        rtl = ROOT / "build" / "eco" / "src" / "rtl"
        if not rtl.is_dir():
            sys.exit(f"grade_bad: {rtl} is missing; make eco-strict-src first")
        four_state(folder, grade / "3_place_detail.v", rtl)
        random_start(folder)
        if arguments.routed:
            if not (grade / "6_final.def").is_file():
                sys.exit(f"grade_bad: {grade / '6_final.def'} is missing")
            sram_latency(folder, grade / "6_final.def")
    if failures:
        print(f"grade bad-input cases failed: {', '.join(failures)}")
        sys.exit(1)
    print("grade bad-input cases passed")


if __name__ == "__main__":
    main()
