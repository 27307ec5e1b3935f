#!/usr/bin/env python3
# ==============================================================================
# four_state_no_reset.py : four-state check against a dropped register reset
# ==============================================================================
"""Drop the reset of the active register in a copy of the RTL and require the
four-state check to find br_ready unknown after the main reset."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "cunene_fic"
FILE = "fic_cfg_regs.sv"
RESET_LINE = re.compile(r"^\s*active\s*<=\s*1'b0;\n", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=ROOT / "rtl")
    parser.add_argument("--out", default=BUILD / "tests" / "rtl_active_no_reset")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(arguments.rtl, out)
    text = (out / FILE).read_text()
    text, count = RESET_LINE.subn("", text)
    if count != 1:
        print(f"four_state_no_reset: {count} reset lines of active in {FILE}, not 1")
        return 1
    (out / FILE).write_text(text)

    result = subprocess.run([str(ROOT / "scripts" / "four_state.sh"), "--rtl", str(out), "--rtl-only"],
                            capture_output=True, text=True, env=os.environ)
    print(result.stdout, end="")
    print(result.stderr, end="")
    failing = re.findall(r"^FAIL rtl, case (\w+):", result.stdout, re.M)
    expected = ["main", "both"]
    if result.returncode == 0 or "FOUR STATE FAIL" not in result.stdout:
        print(f"four_state_no_reset: the check passed (exit {result.returncode})")
        return 1
    if failing != expected or "unknown: br_ready" not in result.stdout:
        print(f"four_state_no_reset: the failing cases are {failing}, not {expected} with br_ready unknown")
        return 1
    print("four_state_no_reset: the check failed on br_ready after the main reset as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
