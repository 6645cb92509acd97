#!/usr/bin/env python3
"""Compare two releases' standard-cell leakage, as scripts/leakage.py writes it, against a bound."""

import argparse
import csv
import math
import sys

FIELDS = ("name", "corner", "flavour", "class", "cells", "uW")


def fail(message):
    print(f"leakage: FAIL {message}")
    sys.exit(1)


def totals(path):
    found = {}
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for row in rows:
        # Read every row, so that a cut or edited table fails instead of passing on its totals alone
        try:
            if None in row or any(not row[key] for key in FIELDS):
                raise ValueError
            cells = int(row["cells"])
            microwatts = float(row["uW"])
        except (KeyError, ValueError):
            fail(f"{path}: row not understood: {row}")
        if cells < 0 or not math.isfinite(microwatts) or microwatts < 0:
            fail(f"{path}: row not understood: {row}")
        if row["flavour"] == "all" and row["class"] == "all":
            if row["corner"] in found:
                fail(f"{path}: corner {row['corner']} has its total twice")
            found[row["corner"]] = microwatts
    if not found:
        fail(f"{path}: no corner totals")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--ratio", type=float, required=True, help="the after total may be at most this share")
    parser.add_argument("--out", help="write corner,before_uW,after_uW,share here")
    args = parser.parse_args()
    before = totals(args.before)
    after = totals(args.after)
    if set(before) != set(after):
        fail(f"corners differ: {sorted(before)} against {sorted(after)}")
    missed = 0
    lines = ["corner,before_uW,after_uW,share"]
    for corner in sorted(before):
        if before[corner] <= 0:
            fail(f"{corner}: the first design's leakage is {before[corner]}")
        share = after[corner] / before[corner]
        verdict = "PASS" if share <= args.ratio else "FAIL"
        missed += verdict == "FAIL"
        print(f"leakage: {verdict} {corner}: {after[corner]:.2f} uW against {before[corner]:.2f} uW, "
              f"{100 * share:.1f}% (at most {100 * args.ratio:.0f}%)")
        lines.append(f"{corner},{before[corner]:.4f},{after[corner]:.4f},{share:.4f}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
