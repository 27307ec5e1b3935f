#!/usr/bin/env python3
# ==============================================================================
# tap_violations.py : router violations of a held route, against its taps
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--taps", required=True, help="tap net, host net, pin, layer and window, a line each")
    parser.add_argument("--margin", type=int, default=80, help="nm round a window")
    args = parser.parse_args()

    taps = {}
    for line in open(args.taps):
        fields = line.split()
        if len(fields) != 9:
            sys.exit(f"tap violations: unparsed tap: {line.strip()}")
        tap, host, inst, pin, layer, *window = fields
        taps[tap] = (host, layer, [int(value) for value in window])

    text = open(args.drc).read()
    violations = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                            r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
    if text.count("violation type:") != len(violations):
        sys.exit("tap violations: unparsed violation in the report")

    # A violation is the session's own only when it lies at a tap's window
    # and involves nothing but that tap and its host
    real = []
    for kind, sources, *box, layer in violations:
        nets = {source.split(":", 1)[1] for source in sources.split()}
        owners = {source.split(":", 1)[0] for source in sources.split()}
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in box)
        artefact = False
        for tap, (host, tap_layer, (wx1, wy1, wx2, wy2)) in taps.items():
            if owners == {"net"} and nets <= {tap, host} and layer == tap_layer and \
               x1 >= wx1 - args.margin and x2 <= wx2 + args.margin and \
               y1 >= wy1 - args.margin and y2 <= wy2 + args.margin:
                artefact = True
                break
        if not artefact:
            real.append(f"{kind} on {layer} at {box}: {sources}")
    for line in real:
        print(f"violation: {line}")
    print(f"tap violations: {len(violations)} in the report, {len(violations) - len(real)} at tap windows, "
          f"{len(real)} others")
    sys.exit(1 if real else 0)


if __name__ == "__main__":
    main()
