#!/usr/bin/env python3
# Stage that placed each hold buffer of a hold trace
#
# Reads the report of scripts/hold_trace.tcl and the DEF of each layout stage in flow order. A buffer
# belongs to the first stage whose DEF holds it. Prints, by stage, the buffers on the traced chains and
# those on chains whose path would keep less than the margin without them.

import argparse
import re
import sys


def hold_buffers(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                found = re.match(r"\s*-\s+(hold\S*)\s", line)
                if found:
                    names.add(found.group(1))
    raise ValueError(f"{path}: no END COMPONENTS")


def main():
    parser = argparse.ArgumentParser(description="Stage that placed each hold buffer of a hold trace")
    parser.add_argument("--trace", required=True, help="report of scripts/hold_trace.tcl")
    parser.add_argument("--margin", type=float, default=4.0, help="hold margin of the last repair, ps")
    parser.add_argument("defs", nargs="+", help="STAGE=DEF, in flow order")
    args = parser.parse_args()

    try:
        stages = []
        for entry in args.defs:
            stage, _, path = entry.partition("=")
            if not path:
                raise ValueError(f"{entry}: not STAGE=DEF")
            stages.append((stage, hold_buffers(path)))
        traced, needed = set(), set()
        with open(args.trace) as handle:
            rows = [line.split() for line in handle if not line.startswith("#")]
        if not rows:
            raise ValueError(f"{args.trace}: no endpoints")
        for fields in rows:
            if len(fields) != 13:
                raise ValueError(f"{args.trace}: unread line {' '.join(fields)}")
            chain = fields[12].split(",")
            traced.update(chain)
            if float(fields[7]) < args.margin:
                needed.update(chain)
        counts = {stage: [0, 0] for stage, _ in stages}
        for name in traced:
            stage = next((stage for stage, names in stages if name in names), None)
            if stage is None:
                raise ValueError(f"{name}: in no stage's DEF")
            counts[stage][0] += 1
            counts[stage][1] += name in needed
    except (OSError, ValueError) as error:
        print(f"stages: FAIL {error}", file=sys.stderr)
        return 1

    print(f"stages: {len(traced)} hold buffers on traced chains, {len(needed)} on chains whose path keeps under "
          f"{args.margin:g} ps without them")
    for stage, _ in stages:
        print(f"stages:   {stage:10} {counts[stage][0]:6} placed, {counts[stage][1]:6} of them on such chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
