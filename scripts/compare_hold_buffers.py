#!/usr/bin/env python3
"""Compare the hold buffers on register data inputs of two unit reports against a required reduction."""

import argparse
import re
import sys


def count(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"hold buffers: FAIL cannot read {path}: {error}")
        sys.exit(1)
    found = re.findall(r"^flop data input\s+(\d+)\s*$", text, re.MULTILINE)
    if len(found) != 1:
        print(f"hold buffers: FAIL {path} has {len(found)} 'flop data input' lines")
        sys.exit(1)
    return int(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--fewer", type=int, required=True)
    args = parser.parse_args()
    before = count(args.before)
    after = count(args.after)
    verdict = "PASS" if before - after >= args.fewer else "FAIL"
    print(f"hold buffers: {verdict} {after} on register data inputs against {before}, "
          f"{before - after} fewer (at least {args.fewer})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
