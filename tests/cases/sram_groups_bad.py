#!/usr/bin/env python3
# ==============================================================================
# sram_groups_bad.py : clock scripts against bad SRAM groups and floors
# ==============================================================================
"""Run the clock scripts with SRAM groups by instance on a routed DEF, and
require each to fail on a group that matches no macro, on a macro in two
groups, on a floor that names no group and on a floor one step above the
tolerance, and to pass on the floors that are met."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "cunene_fic_compact"

GOOD_GROUPS = "u_tag_table.* {tag banks} u_branch.* {bitmap banks}"
OPEN_GROUPS = "u_tag_table.* {tag banks} u_brunch.* {bitmap banks}"
OVERLAP_GROUPS = "u_tag_table.* {tag banks} fakeram_256x128 {tag masters}"
FLOOR_LINE = re.compile(r"^  (tag banks|bitmap banks) +(\d+) ps at (\S+), floor (\S+) ps: (met|MISSED)$", re.M)


def run(script, variables, log):
    environment = dict(os.environ, **variables)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts" / script)],
                            cwd=ROOT, env=environment, capture_output=True, text=True)
    output = result.stdout + result.stderr
    log.write_text(output)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, failures, output


def judge(name, code, failures, output, expected, needed=()):
    for line in failures:
        print(f"{name}: {line}")
    missing = [text for text in needed if text not in output]
    if code == 1 and failures == expected and not missing:
        print(f"sram_groups_bad: {name} failed as it must")
        return True
    print(f"sram_groups_bad: {name} exited {code} with {len(failures)} failures, not the {len(expected)} required"
          + (f", and its output lacks {missing}" if missing else ""))
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", default=BUILD / "6_final.def")
    parser.add_argument("--out", default=BUILD / "tests" / "sram_groups")
    arguments = parser.parse_args()

    layout = pathlib.Path(arguments.layout).resolve()
    if not layout.is_file():
        sys.exit(f"sram_groups_bad: no routed layout {layout}")
    tests = pathlib.Path(arguments.out).resolve()
    tests.mkdir(parents=True, exist_ok=True)
    groups_base = {"CLOCK_GROUPS_DEF": str(layout), "CLOCK_GROUPS_CORNERS": "TT", "CLOCK_GROUPS_WORK": str(tests),
                   "CLOCK_GROUPS_REPORT": str(tests / "clock_groups.rpt")}
    report_base = {"CLOCK_REPORT_DEF": str(layout), "CLOCK_REPORT_CORNERS": "TT", "CLOCK_REPORT_WORK": str(tests)}
    latency_base = {"SRAM_LATENCY_DEF": str(layout), "SRAM_LATENCY_CORNERS": "FF", "SRAM_LATENCY_WORK": str(tests),
                    "SRAM_LATENCY_THREADS": "1"}
    results = []

    # Group that matches no macro
    code, failures, output = run("clock_groups.tcl", dict(groups_base, SRAM_GROUPS=OPEN_GROUPS),
                                 tests / "clock_groups_open.log")
    results.append(judge("clock_groups.tcl, u_brunch.*", code, failures, output,
                         ["FAIL corner TT has no section for the bitmap banks (u_brunch.*)"]))

    code, failures, output = run("clock_report.tcl", dict(report_base, SRAM_GROUPS=OPEN_GROUPS),
                                 tests / "clock_report_open.log")
    results.append(judge("clock_report.tcl, u_brunch.*", code, failures, output,
                         ["FAIL corner TT could not be measured"],
                         ["no SRAM clock pin of the bitmap banks (u_brunch.*) on clk"]))

    latency_report = tests / "sram_latency_open.rpt"
    latency_report.unlink(missing_ok=True)
    code, failures, output = run("sram_latency.tcl", dict(latency_base, SRAM_GROUPS=OPEN_GROUPS,
                                                          SRAM_LATENCY_REPORT=str(latency_report)),
                                 tests / "sram_latency_open.log")
    results.append(judge("sram_latency.tcl, u_brunch.*", code, failures, output,
                         ["FAIL corner FF has no section for bitmap banks",
                          "FAIL corner FF has no section for all groups"],
                         ["Corner FF, bitmap banks: no clock pin of u_brunch.* on clk"]))
    if latency_report.exists():
        print("sram_groups_bad: sram_latency.tcl wrote a report without the bitmap banks")
        results.append(False)

    # Macro in two groups
    code, failures, output = run("sram_latency.tcl", dict(latency_base, SRAM_GROUPS=OVERLAP_GROUPS,
                                                          SRAM_LATENCY_REPORT=""),
                                 tests / "sram_latency_overlap.log")
    results.append(judge("sram_latency.tcl, two groups", code, failures, output,
                         ["FAIL corner FF could not be measured"],
                         ["falls in u_tag_table.* and fakeram_256x128"]))

    # Floor that names no group, refused before any corner is timed
    code, failures, output = run("sram_latency.tcl", dict(latency_base, SRAM_GROUPS=GOOD_GROUPS,
                                                          SRAM_LATENCY_FLOOR="u_tag_table.* 14 fakeram_256x64 10",
                                                          SRAM_LATENCY_REPORT=""),
                                 tests / "sram_latency_floor_key.log")
    results.append(judge("sram_latency.tcl, floor of fakeram_256x64", code, failures, output, [],
                         ["the floor key fakeram_256x64 is no key of SRAM_GROUPS"]))

    # Floors met, then the bitmap floor one step above its tolerance
    code, failures, output = run("sram_latency.tcl", dict(latency_base, SRAM_GROUPS=GOOD_GROUPS,
                                                          SRAM_LATENCY_FLOOR="u_tag_table.* 14 u_branch.* 10",
                                                          SRAM_LATENCY_REPORT=str(tests / "sram_latency_met.rpt")),
                                 tests / "sram_latency_met.log")
    floors = {label: int(latency) for label, latency, _, _, _ in FLOOR_LINE.findall(output)}
    if code != 0 or failures or sorted(floors) != ["bitmap banks", "tag banks"]:
        print(f"sram_groups_bad: sram_latency.tcl exited {code} with floors 14 and 10, "
              f"with {len(failures)} failures and floor lines of {sorted(floors)}")
        return 1
    print(f"sram_groups_bad: sram_latency.tcl met the floors, tolerating {floors['tag banks']} ps (tag banks) "
          f"and {floors['bitmap banks']} ps (bitmap banks) at FF")

    tag, bitmap = floors["tag banks"], floors["bitmap banks"] + 1
    code, failures, output = run("sram_latency.tcl", dict(latency_base, SRAM_GROUPS=GOOD_GROUPS,
                                                          SRAM_LATENCY_FLOOR=f"u_tag_table.* {tag} u_branch.* {bitmap}",
                                                          SRAM_LATENCY_REPORT=str(tests / "sram_latency_missed.rpt")),
                                 tests / "sram_latency_missed.log")
    verdicts = {label: verdict for label, _, _, _, verdict in FLOOR_LINE.findall(output)}
    results.append(judge(f"sram_latency.tcl, floors {tag} and {bitmap} ps", code, failures, output,
                         [f"FAIL bitmap banks tolerate {bitmap - 1} ps at FF, under the floor of {bitmap} ps"]))
    if verdicts != {"tag banks": "met", "bitmap banks": "MISSED"}:
        print(f"sram_groups_bad: the floor lines read {verdicts}, not the tag floor met and the bitmap floor missed")
        results.append(False)

    print(f"sram_groups_bad: {sum(results)} of {len(results)} cases as required")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
