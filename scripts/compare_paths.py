#!/usr/bin/env python3
# Compare one timing path as two timers report it, arc by arc
#
# Each log holds one report_checks path with the slew, load and input pin fields, between the lines
# 'timer: path to PIN' and 'timer: end of path' (scripts/timer_path.tcl). The two paths must pass the same
# pins; the arcs whose delay differs by more than --tolerance are listed with both delays and slews.
# Exit 1 when a log cannot be read that way or the paths differ in their pins.

import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
NETWORK = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


class Unreadable(Exception):
    pass


def read_path(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("timer: path to ")]
    ends = [i for i, line in enumerate(lines) if line.startswith("timer: end of path")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise Unreadable(f"{path}: no single path between 'timer: path to' and 'timer: end of path'")
    arcs, networks, slack = [], [], None
    for line in lines[starts[0] + 1:ends[0]]:
        row = ROW.match(line)
        if row:
            cap, slew, delay, time, edge, pin, cell = row.groups()
            arcs.append({"pin": pin, "cell": cell, "edge": edge, "slew": float(slew), "delay": float(delay),
                         "time": float(time)})
            continue
        network = NETWORK.match(line)
        if network:
            networks.append(float(network.group(1)))
            continue
        found = SLACK.match(line)
        if found:
            slack = float(found.group(1))
    if not arcs or slack is None or len(networks) != 2:
        raise Unreadable(f"{path}: {len(arcs)} pins, {len(networks)} clock network delays, slack "
                         f"{'missing' if slack is None else 'found'}")
    return {"arcs": arcs, "networks": networks, "slack": slack}


def main():
    parser = argparse.ArgumentParser(description="Compare one timing path as two timers report it")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    parser.add_argument("--tolerance", type=float, default=1.0, help="delay difference to list, in ps")
    args = parser.parse_args()
    try:
        first, second = read_path(args.first), read_path(args.second)
    except (OSError, Unreadable) as error:
        print(f"compare_paths: {error}", file=sys.stderr)
        return 1
    pins_first = [(arc["pin"], arc["edge"]) for arc in first["arcs"]]
    pins_second = [(arc["pin"], arc["edge"]) for arc in second["arcs"]]
    if pins_first != pins_second:
        print("compare_paths: the two paths pass different pins", file=sys.stderr)
        return 1
    one, two = args.names
    print(f"paths: {len(pins_first)} pins from {pins_first[0][0]} to {pins_first[-1][0]}")
    print(f"slack: {one} {first['slack']:.1f} ps, {two} {second['slack']:.1f} ps, "
          f"difference {first['slack'] - second['slack']:+.1f} ps")
    print(f"clock network delays: {one} {first['networks'][0]:.1f} and {first['networks'][1]:.1f} ps, "
          f"{two} {second['networks'][0]:.1f} and {second['networks'][1]:.1f} ps")
    listed = 0
    for a, b in zip(first["arcs"], second["arcs"]):
        if abs(a["delay"] - b["delay"]) > args.tolerance:
            listed += 1
            print(f"arc to {a['pin']} ({a['cell']}, {a['edge']}): delay {one} {a['delay']:.1f} ps, "
                  f"{two} {b['delay']:.1f} ps; slew {a['slew']:.1f} and {b['slew']:.1f} ps")
    print(f"arcs differing by more than {args.tolerance:.1f} ps: {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
