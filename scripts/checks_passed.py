#!/usr/bin/env python3
# ==============================================================================
# checks_passed.py : named checks of a partial sign-off run
# ==============================================================================
"""A run with --only ends PARTIAL, so the checks that it ran are read one by
one from its report.json: exit 1 unless each named check passed, or failed
only in items that the pending list given by --pending names."""

import json
import sys


def main():
    arguments = sys.argv[1:]
    pending = set()
    if arguments[:1] == ["--pending"]:
        for line in open(arguments[1]):
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit("usage: checks_passed.py [--pending FILE] RUN_FOLDER CHECK [CHECK ...]")
    folder, names = arguments[0], arguments[1:]
    try:
        report = json.load(open(f"{folder}/report.json"))
        checks, design = report["checks"], report["name"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"checks passed: {folder}: {error}")
    failed = []
    for name in names:
        check = checks.get(name, {})
        status = check.get("status", "not run")
        open_items = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
        listed = [item for item in open_items if f"{design}:{name}:{item}" in pending]
        if status != "pass" and open_items and len(listed) == len(open_items):
            print(f"{name}: {status}, only in pending items: {' '.join(listed)}")
            continue
        print(f"{name}: {status}")
        if status != "pass":
            failed.append(name)
    if failed:
        sys.exit(f"CHECKS FAIL: {' '.join(failed)} in {folder}")
    print(f"CHECKS PASS: {' '.join(names)} in {folder}")


if __name__ == "__main__":
    main()
