#!/usr/bin/env python3
# ==============================================================================
# crossing_bad.py : crossing bench against the ring crossing's three faults
# ==============================================================================
"""Put the three faults of the ring crossing back into a copy of the RTL and
require each run of the crossing bench to fail on it, in both simulators. A
second copy keeps a table write held for the clear through a ring reset, and
the held table run must fail on it."""

import argparse
import pathlib
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PATCH = ROOT / "tests" / "cases" / "crossing_faults.patch"
KEEP_HELD = ROOT / "tests" / "cases" / "crossing_keep_held.patch"
BENCH = ROOT / "tb" / "ring_crossing_tb.sv"
RUNS = ROOT / "tb" / "crossing_runs.txt"
TOP = "ring_crossing_tb"

# What each run prints on the faulty copy, besides failing. The faulty copy
# loses a held table write at a ring reset just as the RTL does, so
# held_table_reset fails there only on the snapshot fault's assertion.
EXPECTED = {"+test=alarm_reset": "mismatch: counter write ending at R0+2",
            "+test=snapshot_reset": "held_with_request",
            "+test=write_reset": "mismatch: base write ending at R0+2: window base",
            "+test=held_table_reset": "held_with_request"}

# The copy that keeps a held table write through a ring reset
EXPECTED_KEEP_HELD = {"+test=held_table_reset": "mismatch: held bitmap write, ring reset"}


def fail(message):
    sys.exit(f"crossing_bad: {message}")


def run_lines():
    lines = [line.strip() for line in RUNS.read_text().splitlines()]
    lines = [line for line in lines if line and not line.startswith("#")]
    if sorted(lines) != sorted(EXPECTED):
        fail(f"{RUNS} lists {lines}, this case knows {sorted(EXPECTED)}")
    return lines


def judge(name, command, out, period):
    log = out / f"{name}.log"
    result = subprocess.run(command + [f"+period_ns={period}"], cwd=ROOT, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    words = [line for line in (result.stdout + result.stderr).splitlines()
             if line.strip() and not line.startswith("FIGURE ") and not line.startswith("- ")]
    last = words[-1] if words else ""
    passed = result.returncode == 0 and last == "BENCH PASS" and "BENCH FAIL" not in result.stdout
    return passed, log.read_text()


def faulty_copy(patch, out, threads):
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", out / "rtl")
    patched = subprocess.run(["patch", "-p1", "-s", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out),
                              "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
    if patched.returncode != 0:
        fail(f"{patch} does not apply to rtl/: {patched.stdout}{patched.stderr}")
    sources = sorted(str(path) for path in (out / "rtl").glob("*.sv"))
    sources += sorted(str(path) for path in (out / "rtl" / "models").glob("*.sv"))
    sources.append(str(BENCH))

    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
                            "--top-module", TOP, "-Mdir", str(out / "verilator"), "-o", "bench",
                            "-j", threads, "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
                           + sources, capture_output=True, text=True)
    (out / "verilator.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"the faulty copy does not build, see {out / 'verilator.log'}")
    return sources


def judge_copy(label, expected, out, sources, arguments):
    simulators = {"verilator": [str(out / "verilator" / "bench")],
                  "simulator": shlex.split(arguments.simulator) + sources}
    caught = 0
    total = 0
    for simulator, command in simulators.items():
        for line in run_lines():
            if line not in expected:
                continue
            total += 1
            name = f"{simulator}_{line.split('=', 1)[1]}"
            passed, text = judge(name, command + shlex.split(line), out, arguments.period)
            if passed:
                print(f"crossing_bad: {label} {name}: the bench passed the faulty copy")
            elif expected[line] not in text:
                print(f"crossing_bad: {label} {name}: failed, but without '{expected[line]}'")
            else:
                caught += 1
                print(f"crossing_bad: {label} {name}: failed as it must ('{expected[line]}')")
    if total == 0:
        fail(f"no run of {RUNS} is judged on the {label} copy")
    return caught, total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True, help="simulator command that takes sources and plusargs")
    parser.add_argument("--out", default=ROOT / "build" / "crossing_bad")
    parser.add_argument("--period", default="0.889")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--patch", default=PATCH, help="the faults, as a patch of rtl/")
    parser.add_argument("--keep-held-patch", default=KEEP_HELD,
                        help="a mend that keeps a held table write, as a patch of rtl/")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    caught = 0
    total = 0
    for label, patch, expected in (("faults", arguments.patch, EXPECTED),
                                   ("keep-held", arguments.keep_held_patch, EXPECTED_KEEP_HELD)):
        copy = out / label
        sources = faulty_copy(patch, copy, arguments.threads)
        copy_caught, copy_total = judge_copy(label, expected, copy, sources, arguments)
        caught += copy_caught
        total += copy_total
    print(f"crossing_bad: {caught} of {total} runs failed on the faulty copies")
    return 0 if caught == total else 1


if __name__ == "__main__":
    sys.exit(main())
