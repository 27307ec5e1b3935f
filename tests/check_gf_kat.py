#!/usr/bin/env python3
# ==============================================================================
# check_gf_kat.py : known-answer check of the field multiply
# ==============================================================================

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from fic_model import gf_mul  # noqa: E402


def polynomial(text):
    value = int(text, 16)
    if value >> 64 > 1:
        raise argparse.ArgumentTypeError(f"{text} is above degree 64")
    return value | 1 << 64


def polynomial_text(poly):
    terms = [f"x^{bit}" if bit > 1 else ("x" if bit else "1")
             for bit in range(64, -1, -1) if poly >> bit & 1]
    return " + ".join(terms)


def read_products(path):
    products = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 3:
                raise ValueError
            products.append((number, *(int(field, 16) for field in fields)))
        except ValueError:
            raise SystemExit(f"FAIL: {path}:{number}: unparsed line '{line}'")
    return products


def main():
    parser = argparse.ArgumentParser(description="GF(2^64) multiply against known answers")
    parser.add_argument("--kat", type=Path, default=ROOT / "tests" / "cases" / "gf_mul_kat.txt",
                        help="file of a, b, a*b in hex")
    parser.add_argument("--poly", type=polynomial, default=polynomial("1b"),
                        help="field polynomial in hex, x^64 implied (default 1b)")
    args = parser.parse_args()

    try:
        products = read_products(args.kat)
    except OSError as error:
        raise SystemExit(f"FAIL: cannot read {args.kat}: {error.strerror}")
    if not products:
        raise SystemExit(f"FAIL: {args.kat} holds no products")

    misses = []
    for number, a, b, expected in products:
        got = gf_mul(a, b, args.poly)
        if got != expected:
            misses.append(f"  line {number}: {a:016x} * {b:016x} = {got:016x}, expected {expected:016x}")

    name = polynomial_text(args.poly)
    if misses:
        print("\n".join(misses[:8]))
        raise SystemExit(f"FAIL: {len(misses)} of {len(products)} products differ with {name}")
    print(f"PASS: {len(products)} products match with {name}")


if __name__ == "__main__":
    main()
