#!/usr/bin/env python3
# ==============================================================================
# ident_delta_bad.py : identity delta against good and faulty deltas
# ==============================================================================

import argparse
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
DELTA = ROOT / "eco" / "ident.delta"
REFERENCE = ROOT / "build" / "ident" / "1_synth.v"
REFERENCE_12 = ROOT / "build" / "ident_r12" / "1_synth.v"

# name, edits of the good delta, revision, reference, text the run must print
CASES = [
    ("revision bits 0 and 1 swapped",
     [("B2=tie:rev[0]", "B2=tie:rev[9]"), ("B2=tie:rev[1]", "B2=tie:rev[0]"), ("B2=tie:rev[9]", "B2=tie:rev[1]")],
     "11", "release", ["read_buffer\\[8\\]$_SDFFE_PP0P_/D          changed  NOT PROVED",
                       "read_buffer\\[9\\]$_SDFFE_PP0P_/D          changed  NOT PROVED"]),
    ("revision bit 3 on a fixed TIELO",
     [("B2=tie:rev[3]", "B2=tie:0")],
     "11", "release", ["revision bit 3 enters the delta 0 times"]),
    ("identity bit 6 with its load select inverted",
     [("A=strict_eco_net_24 B=ident_load6_n", "A=strict_eco_net_24 B=ident_load6")],
     "11", "release", ["read_buffer\\[6\\]$_SDFFE_PP0P_/D          changed  NOT PROVED"]),
    ("group 7 decoded for group 6",
     [("A=ident_pair_n B=_08332_", "A=ident_pair_n B=_01097_")],
     "11", "release", ["read_buffer\\[0\\]$_SDFFE_PP0P_/D          changed  NOT PROVED",
                       "alarm_toggle$_SDFFE_PP0P_/D              changed  NOT PROVED"]),
    ("alarm cleared on write frames",
     [("A=ident_group6_clear_n B=_08395_", "A=ident_group6_clear_n B=_01100_")],
     "11", "release", ["alarm_toggle$_SDFFE_PP0P_/D              changed  NOT PROVED"]),
    ("revision 0x12 against the 0x11 synthesis",
     [], "12", "release", ["read_buffer\\[8\\]$_SDFFE_PP0P_/D          changed  NOT PROVED",
                           "read_buffer\\[9\\]$_SDFFE_PP0P_/D          changed  NOT PROVED"]),
]


def run(delta, revision, reference, work):
    command = [sys.executable, str(ROOT / "scripts" / "ident_delta.py"), "--delta", str(delta),
               "--revision", revision, "--reference", str(reference),
               "--plan", str(work / "ident.plan"), "--netlist", str(work / "ident.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def last_line(text):
    lines = text.strip().splitlines()
    return lines[-1] if lines else "no message"


def main():
    parser = argparse.ArgumentParser(description="run the identity delta on good and faulty deltas")
    parser.add_argument("--reference-12", default=str(REFERENCE_12),
                        help="synthesis of the identity RTL with REVISION 8'h12")
    arguments = parser.parse_args()
    references = {"release": REFERENCE, "12": pathlib.Path(arguments.reference_12)}
    for path in (DELTA, *references.values()):
        if not path.is_file():
            sys.exit(f"ident_delta_bad: {path} is missing (make ident-synth, and IDENT_REVISION=12)")

    failures = []
    good = DELTA.read_text()
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)

        # Good delta at both revisions
        for revision, reference in (("11", references["release"]), ("12", references["12"])):
            code, output = run(DELTA, revision, reference, work)
            print(f"good delta, revision 0x{revision}: exit {code}, {last_line(output)}")
            if code != 0 or f"IDENT DELTA PROVED: revision 0x{revision}" not in output:
                failures.append(f"good delta, revision 0x{revision}: not proved")

        # Faulty deltas
        for name, edits, revision, reference, expected in CASES:
            text = good
            for old, new in edits:
                if text.count(old) != 1:
                    sys.exit(f"ident_delta_bad: {name}: '{old}' is not once in the good delta")
                text = text.replace(old, new)
            delta = work / "bad.delta"
            delta.write_text(text)
            code, output = run(delta, revision, references[reference], work)
            print(f"{name}: exit {code}, {last_line(output)}")
            missing = [line for line in expected if line not in output]
            if code == 0:
                failures.append(f"{name}: the delta was accepted")
            elif missing:
                failures.append(f"{name}: the run did not print '{missing[0]}'")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"IDENT DELTA BAD PASS: 2 good runs, {len(CASES)} faulty deltas")


if __name__ == "__main__":
    main()
