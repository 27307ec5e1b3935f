#!/usr/bin/env python3
# ==============================================================================
# reload_sequence_bad.py : the reload test's sequence checks against bad inputs
# ==============================================================================
"""Run the bench's reload test at 0.750 ns and 0.889 ns from scratch copies of
the bench, and require each copy to pass or to stop on its first error as
given below:

* probe: the bench as it is. It must pass at both periods.
* delayed: 8 idle ring cycles queued ahead of the key frame, so that the
  base write ends after the clear at both periods. It must stop on "bench
  sequence: clear over before the key and base writes".
* old opening: the key frame queued only after the main reset has risen, as
  release 1.1's bench did. It must pass at 0.889 ns and stop on the same
  check at 0.750 ns.
* old order: the dropped control write queued behind the status read, as
  release 1.1's bench did. It must pass at 0.889 ns and stop on "bench
  sequence: a write completes as a held table write clears" at 0.750 ns.

Every copy also prints when each ring write of the test ends and when the
status read is decoded, against the rise of the main reset; the figures of
both openings are printed. The simulator's command comes from BENCH_SIMULATOR (set by make). The
arguments are the bench and then the design's sources.
"""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
PERIODS = ("0.750", "0.889")
CLEAR_FIRST = "bench sequence: clear over before the key and base writes"
HELD_FIRST = "bench sequence: a write completes as a held table write clears"
failures = []

OPENING = """      main_reset_assert();
      ring_write(GROUP_KEY, 0, {64'h0, key});
      ring_write(GROUP_BASE, 0, {106'h0, base});
      t_end = main_fall_ps + RESET_RING_CYCLES * RING_PERIOD_PS;
      while (now_ps() < t_end) @(main_tick);
      main_reset_release();
      ring_flush();
"""
OLD_OPENING = """      main_reset(RESET_RING_CYCLES);
      ring_write(GROUP_KEY, 0, {64'h0, key});
      ring_write(GROUP_BASE, 0, {106'h0, base});
      ring_flush();
"""
DELAYED = OPENING.replace("      ring_write(GROUP_KEY", "      void'(ring_push(8));\n      ring_write(GROUP_KEY", 1)
HELD = """      ring_write(GROUP_CONTROL, 0, 128'h0);
      build_frame(1'b0, GROUP_CONTROL, node_id, 0, 0, rand128(), 4);
      frame = ring_push(1);
"""
OLD_HELD = """      build_frame(1'b0, GROUP_CONTROL, node_id, 0, 0, rand128(), 4);
      frame = ring_push(1);
      ring_write(GROUP_CONTROL, 0, 128'h0);
"""
# Probe lines: each write's end and the status read's decode against the rise
WRITE_DONE = """      t     = now_ps();
      cycle = main_cycle;
"""
WRITE_PROBE = WRITE_DONE + """      $display("PROBE write of group %0d ends %0d ps after the main reset rose, clear %0d ps", group,
               t - main_rise_ps, longint'(CLEAR_CYCLES * period_ns * 1000.0));
"""
READ_DONE = """      status = read_results[frame].data[7:0];
      read_results.delete(frame);
      if (!status[5])"""
READ_PROBE = """      status = read_results[frame].data[7:0];
      $display("PROBE status read decoded %0d ps after the main reset rose, status %h",
               read_results[frame].decode_ps - main_rise_ps, status);
      read_results.delete(frame);
      if (!status[5])"""


def edit(text, pairs, name):
    for old, new in pairs:
        if text.count(old) != 1:
            sys.exit(f"reload_sequence_bad: the bench does not hold the text that case {name} changes once")
        text = text.replace(old, new)
    return text


def simulate(command, bench, sources, period):
    words = shlex.split(command) + sources + [str(bench), "+test=reload", f"+period_ns={period}"]
    done = subprocess.run(words, cwd=ROOT, capture_output=True, text=True, timeout=600)
    return done.returncode, done.stdout + done.stderr


def verdict(output):
    lines = [line for line in output.splitlines() if line.strip()]
    passed = "BENCH PASS" in lines and not any("BENCH FAIL" in line or "ERROR" in line for line in lines)
    errors = [line for line in lines if "ERROR" in line]
    return passed, errors[0] if errors else ""


def expect(name, command, bench, sources, period, first):
    status, output = simulate(command, bench, sources, period)
    passed, error = verdict(output)
    if first is None:
        ok = status == 0 and passed
        said = "BENCH PASS" if passed else f"first error: {error or 'none'}"
    else:
        ok = status != 0 and not passed and first in error
        said = f"first error: {error or 'none'}"
    print(f"{'pass' if ok else 'FAIL'} {name} at {period} ns: exit {status}, {said}")
    if not ok:
        print("\n".join("    " + line for line in output.splitlines()[-12:]))
        failures.append(f"{name} at {period} ns")
    return output


def report_probes(period, output, required):
    """Print the figures of both openings: the first two writes (key and base),
    and the writes just before and after the status read (bitmap and control)
    with it.
    A copy that stops early prints what it reached."""
    probes = [line[len("PROBE "):] for line in output.splitlines() if line.startswith("PROBE ")]
    reads = [i for i, line in enumerate(probes) if line.startswith("status read")]
    if required and (len(probes) < 2 or not reads or reads[0] < 1):
        failures.append(f"probe at {period} ns: the probe lines are missing")
        print(f"FAIL probe at {period} ns: the probe lines are missing")
        return
    shown = probes[:2]
    if reads:
        shown += probes[max(reads[0] - 2, 2):reads[0] + 2]
    # Writes more than 300 ns after a rise belong to neither opening
    for line in (line for line in shown if int(line.split(" ps after")[0].split()[-1]) < 300000):
        print(f"    {period} ns: {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bench", help="the bench to copy")
    parser.add_argument("sources", nargs="+", help="the design's sources")
    arguments = parser.parse_args()
    command = os.environ.get("BENCH_SIMULATOR", "")
    if not command:
        sys.exit("reload_sequence_bad: BENCH_SIMULATOR is not set; run it through make reload-bad")
    text = pathlib.Path(arguments.bench).read_text()
    sources = [str(pathlib.Path(source).resolve()) for source in arguments.sources]
    for source in sources:
        if not pathlib.Path(source).is_file():
            sys.exit(f"reload_sequence_bad: {source} is missing")
    cases = [
        ("probe", [], {p: None for p in PERIODS}),
        ("delayed", [(OPENING, DELAYED)], {p: CLEAR_FIRST for p in PERIODS}),
        ("old opening", [(OPENING, OLD_OPENING)], {"0.750": CLEAR_FIRST, "0.889": None}),
        ("old order", [(HELD, OLD_HELD)], {"0.750": HELD_FIRST, "0.889": None}),
    ]
    with tempfile.TemporaryDirectory(prefix="reload_bad_") as name:
        folder = pathlib.Path(name)
        for case, pairs, outcomes in cases:
            bench = folder / f"{case.replace(' ', '_')}.sv"
            bench.write_text(edit(text, pairs + [(WRITE_DONE, WRITE_PROBE), (READ_DONE, READ_PROBE)], case))
            for period, first in outcomes.items():
                output = expect(case, command, bench, sources, period, first)
                report_probes(period, output, case == "probe")
    if failures:
        print(f"reload sequence cases failed: {', '.join(failures)}")
        sys.exit(1)
    print("reload sequence cases passed")


if __name__ == "__main__":
    main()
