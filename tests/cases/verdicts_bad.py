#!/usr/bin/env python3
# ==============================================================================
# verdicts_bad.py : the verdict check of make signoff against bad reports
# ==============================================================================
"""Feed scripts/signoff_verdicts.py one good report and one bad report of
each kind, and require it to pass only on PASS: OPEN, PARTIAL and FAIL
verdicts, a missing report, a report that is not JSON and one without a
verdict must each fail and be named."""

import json
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "signoff_verdicts.py"
failures = []


def expect(name, folders, passes, says):
    done = subprocess.run([sys.executable, str(SCRIPT)] + [str(f) for f in folders],
                          capture_output=True, text=True, timeout=60)
    output = done.stdout + done.stderr
    ok = (done.returncode == 0) == passes and says in output
    print(f"{'pass' if ok else 'FAIL'} {name}: exit {done.returncode}, {'found' if says in output else 'missing'} '{says}'")
    if not ok:
        print("\n".join("    " + line for line in output.splitlines()))
        failures.append(name)


def report(folder, name, body):
    path = folder / name
    path.mkdir()
    if body is not None:
        (path / "report.json").write_text(body)
    return path


def main():
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        good = report(folder, "good", json.dumps({"name": "good", "verdict": "PASS"}))
        expect("one PASS", [good], True, "VERDICTS PASS: 1 of 1")
        for verdict in ("OPEN", "PARTIAL", "FAIL"):
            bad = report(folder, verdict.lower(), json.dumps({"name": verdict.lower(), "verdict": verdict}))
            expect(f"PASS and {verdict}", [good, bad], False, f"Not signed off: {verdict.lower()}: SIGNOFF {verdict}")
        expect("a missing report", [good, report(folder, "missing", None)], False, "cannot be read")
        expect("a report that is not JSON", [report(folder, "torn", '{"verdict": "PA')], False, "cannot be read")
        expect("a report without a verdict", [report(folder, "bare", json.dumps({"name": "bare"}))], False,
               "has no verdict")
    if failures:
        print(f"verdict cases failed: {', '.join(failures)}")
        sys.exit(1)
    print("verdict cases passed")


if __name__ == "__main__":
    main()
