#!/usr/bin/env python3
# ==============================================================================
# metal_diff_bad.py : metal revision report against a moved M5 wire
# ==============================================================================
"""Move one M5 wire of the metal revision's DEF by one site, and one V1 via of
a new net off its pin, each in a copy, and require the metal revision report
to fail on each and to pass on the revision as built."""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default=str(ROOT / "build" / "spare" / "6_final.def"))
    parser.add_argument("--revision", default=str(ROOT / "build" / "ident" / "6_final.def"))
    parser.add_argument("--lef", required=True, help="cell LEF")
    args = parser.parse_args()

    text = pathlib.Path(args.revision).read_text()
    match = re.search(r"NEW M5 \( (\d+) (\d+) \) \( \* (\d+) \)", text)
    if not match:
        sys.exit("metal_diff_bad: no vertical M5 wire in the revision")
    x = int(match.group(1))
    moved = f"NEW M5 ( {x + 54} {match.group(2)} ) ( * {match.group(3)} )"
    bad = text[:match.start()] + moved + text[match.end():]

    # A V1 via of a new net moved off its pin, so that its M1 pad stands alone
    via = re.search(r"(- ident_\w+ .*?NEW M1 \( )(\d+)( \d+ \) VIA12)", text, re.S)
    if not via:
        sys.exit("metal_diff_bad: no V1 via of a new net in the revision")
    off_pin = text[:via.start(2)] + str(int(via.group(2)) + 100) + text[via.end(2):]

    failures = []
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        (work / "bad.def").write_text(bad)
        (work / "off_pin.def").write_text(off_pin)
        cases = (("as built", args.revision, None), ("M5 wire moved", work / "bad.def", "changed on M5"),
                 ("V1 pad off its pin", work / "off_pin.def", "outside cell pins change the M1 mask"))
        for name, revision, message in cases:
            result = subprocess.run([sys.executable, str(ROOT / "scripts" / "metal_diff.py"), "--base", args.base,
                                     "--revision", str(revision), "--lef", args.lef, "--report", str(work / "report.txt")],
                                    capture_output=True, text=True)
            output = result.stdout + result.stderr
            expected = result.returncode == 0 if message is None else (result.returncode == 1 and message in output)
            print(f"{name}: exit {result.returncode}, {'expected' if expected else 'NOT EXPECTED'}")
            if not expected:
                failures.append(name)
    if failures:
        sys.exit(f"metal_diff_bad: {', '.join(failures)} not as required")
    print("metal diff cases passed: the report fails on a moved M5 wire and on a V1 pad off its pin, and passes as built")


if __name__ == "__main__":
    main()
