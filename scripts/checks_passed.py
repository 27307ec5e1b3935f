#!/usr/bin/env python3
# ==============================================================================
# checks_passed.py : named checks of a partial sign-off run
# ==============================================================================
"""A run with --only ends PARTIAL, so the checks that it ran are read one by
one from its report.json: exit 1 unless each named check passed."""

import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: checks_passed.py RUN_FOLDER CHECK [CHECK ...]")
    folder, names = sys.argv[1], sys.argv[2:]
    try:
        checks = json.load(open(f"{folder}/report.json"))["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"checks passed: {folder}: {error}")
    failed = []
    for name in names:
        status = checks.get(name, {}).get("status", "not run")
        print(f"{name}: {status}")
        if status != "pass":
            failed.append(name)
    if failed:
        sys.exit(f"CHECKS FAIL: {' '.join(failed)} in {folder}")
    print(f"CHECKS PASS: {' '.join(names)} in {folder}")


if __name__ == "__main__":
    main()
