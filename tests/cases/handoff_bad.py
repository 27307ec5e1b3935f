#!/usr/bin/env python3
# ==============================================================================
# handoff_bad.py : hand-off checks against faulty constraints and models
# ==============================================================================
"""Write copies of the hand-off constraints and of the SS model with one fault
each and require the hand-off checks to fail on exactly that fault."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
PORT = "br_valid"

# A clocked setup arc on rst_n, which the models must not carry
RESET_ARC = """      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("40");
        }
        fall_constraint(scalar) {
          values("40");
        }
      }
"""


# br_valid given 5 ps more input delay at SS than sign-off reads
def shifted_delay(text):
    pattern = re.compile(r"^(set_input_delay -clock clk -max )(\S+)( )(.*)$", re.M)
    for match in pattern.finditer(text):
        if "$branch_inputs" in match.group(4):
            line = (f"{match.group(0)}\n{match.group(1)}{float(match.group(2)) + 5.0:.3f}"
                    f" [get_ports {PORT}]")
            return text[:match.start()] + line + text[match.end():]
    sys.exit("handoff_bad: no maximum input delay of the branch inputs in the constraints")


# br_valid's setup tables 1 ps below the model's, so 0.75 ps under flat timing
def optimistic_setup(text):
    start = text.find(f'pin("{PORT}")')
    if start < 0:
        sys.exit(f"handoff_bad: no pin {PORT} in the model")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end]
    lowered, count = re.subn(r"(timing_type : setup_rising;.*?)(?=\n      \})",
                             lambda match: re.sub(r'(?<=[",])(-?\d+\.\d+)',
                                                  lambda value: f"{float(value.group()) - 1.0:.2f}", match.group(1)),
                             block, flags=re.S)
    if not count:
        sys.exit(f"handoff_bad: no setup arc on {PORT} in the model")
    return text[:start] + lowered + text[end:]


def reset_arc(text):
    match = re.search(r'(pin\("rst_n"\) \{\n      direction : input;\n)', text)
    if not match:
        sys.exit("handoff_bad: no pin rst_n in the model")
    return text[:match.end()] + RESET_ARC + text[match.end():]


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff/full")
    parser.add_argument("--timer-libs", default="build/timer_lib")
    arguments = parser.parse_args()
    handoff = ROOT / arguments.handoff
    folder = handoff / "checks" / "bad"
    folder.mkdir(parents=True, exist_ok=True)
    failures = []

    sdc = folder / "cunene_fic_func_SS.sdc"
    sdc.write_text(shifted_delay((handoff / "sdc" / "cunene_fic_func_SS.sdc").read_text()))
    code, text = run([sys.executable, str(SCRIPTS / "check_handoff_sdc.py"),
                      "--netlist", str(handoff / "netlist" / "cunene_fic.v"),
                      "--spef", str(handoff / "spef" / "cunene_fic.spef"),
                      "--signoff", arguments.signoff, "--timer-libs", arguments.timer_libs, str(sdc)])
    misses = re.findall(r"^MISS (.*)$", text, re.M)
    print(f"shifted delay: exit {code}, misses {misses}")
    if code == 0 or len(misses) != 1 or not misses[0].startswith(f"func SS {PORT} max:"):
        failures.append("shifted delay")

    model = (handoff / "lib" / "cunene_fic_SS.lib").read_text()
    for name, fault, expected in (("optimistic setup", optimistic_setup, f"SS {PORT} setup"),
                                  ("reset arc", reset_arc, "SS rst_n ")):
        path = folder / f"cunene_fic_SS_{name.replace(' ', '_')}.lib"
        path.write_text(fault(model))
        code, text = run([sys.executable, str(SCRIPTS / "check_timing_model.py"), "--handoff", str(handoff),
                          "--corners", "SS", "--timer-libs", arguments.timer_libs, "--model", str(path)])
        misses = re.findall(r"^MISS (.*)$", text, re.M)
        print(f"{name}: exit {code}, misses {misses}")
        if code == 0 or not misses or not all(miss.startswith(expected) for miss in misses):
            failures.append(name)

    if failures:
        print("handoff_bad: the checks did not fail as required on: " + ", ".join(failures))
        sys.exit(1)
    print("handoff_bad: each check failed on its fault and on nothing else")


if __name__ == "__main__":
    main()
