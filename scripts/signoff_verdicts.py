#!/usr/bin/env python3
# ==============================================================================
# signoff_verdicts.py : the verdict of each sign-off run, PASS or a failure
# ==============================================================================
"""Read the report.json of each sign-off run named, print its verdict, and
exit 1 unless every one is PASS. OPEN, PARTIAL, FAIL and ERROR fail, and so
does a report that is missing, unreadable or without a verdict, since the
sign-off command exits 0 on OPEN and PARTIAL."""

import json
import pathlib
import sys


def verdict(folder):
    report = pathlib.Path(folder) / "report.json"
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        return None, f"{report} cannot be read ({error.__class__.__name__})"
    if not isinstance(data, dict) or not isinstance(data.get("verdict"), str):
        return None, f"{report} has no verdict"
    return data["verdict"], f"{data.get('name', folder)}: SIGNOFF {data['verdict']}"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: signoff_verdicts.py RUN_FOLDER...")
    failed = []
    for folder in sys.argv[1:]:
        value, line = verdict(folder)
        print(("" if value == "PASS" else "Not signed off: ") + line)
        if value != "PASS":
            failed.append(folder)
    if failed:
        print(f"VERDICTS FAIL: {len(failed)} of {len(sys.argv) - 1} runs not signed off")
        sys.exit(1)
    print(f"VERDICTS PASS: {len(sys.argv) - 1} of {len(sys.argv) - 1} runs signed off")


if __name__ == "__main__":
    main()
