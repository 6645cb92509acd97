#!/usr/bin/env python3
# DRC window coverage

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = [21, 25, 35, 45, 55, 65, 75, 85]


class Unreadable(Exception):
    pass


def read_die_and_macros(def_path, macro):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{def_path}: no UNITS or DIEAREA line")
    scale = int(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{def_path}: no COMPONENTS section")
    places = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
    for statement in section.group(1).split(";"):
        found = pattern.search(statement)
        if found and found.group(2) == macro:
            name, _, x, y, orient = found.groups()
            places.append((name, int(x) / scale, int(y) / scale, orient))
    if not places:
        raise Unreadable(f"{def_path}: no placed instance of {macro}")
    return die, places


def read_macro_size(lef_path, macro):
    with open(lef_path) as handle:
        text = handle.read()
    body = re.search(rf"MACRO\s+{re.escape(macro)}\b(.*?)END\s+{re.escape(macro)}\b", text, re.S)
    size = body and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1))
    if not size:
        raise Unreadable(f"{lef_path}: no SIZE for {macro}")
    return float(size.group(1)), float(size.group(2))


def macro_boxes(places, size):
    boxes = []
    for name, x, y, orient in places:
        width, height = size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    return boxes


def cells_by_window(def_path, die, columns, rows, skip):
    """Standard cells of each window by their origin, leaving out the masters that match skip"""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Unreadable(f"{def_path}: no UNITS line or COMPONENTS section")
    scale = int(units.group(1))
    section = section.group(1)
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    counts = {}
    for statement in section.split(";"):
        found = pattern.search(statement)
        if not found or re.search(skip, found.group(2)):
            continue
        column = min(int((int(found.group(3)) / scale - die[0]) // pitch_x), columns - 1)
        row = min(int((int(found.group(4)) / scale - die[1]) // pitch_y), rows - 1)
        counts[(column, row)] = counts.get((column, row), 0) + 1
    return counts


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def only_candidate(low, high, pitch, count, tolerance, what):
    found = [index for index in range(count)
             if index * pitch - tolerance <= low and high <= (index + 1) * pitch + tolerance]
    if len(found) != 1:
        raise Unreadable(f"{what}: via extent {low:.3f} to {high:.3f} um fits {len(found)} grid positions")
    return found[0]


def place_window(path, die, columns, rows, tolerance):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    extent = db.Box()
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None:
            extent += tops[0].bbox_per_layer(index)
    if extent.empty():
        raise Unreadable(f"{path}: no via shapes to place the window by")
    box = extent.to_dtype(layout.dbu)
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    column = only_candidate(box.left - die[0], box.right - die[0], pitch_x, columns, tolerance, f"{path} x")
    row = only_candidate(box.bottom - die[1], box.top - die[1], pitch_y, rows, tolerance, f"{path} y")
    return column, row


def window_folder(folder):
    for candidate in (os.path.join(folder, "drc"), folder):
        if glob.glob(os.path.join(candidate, "window*.gds")):
            return candidate
    raise Unreadable(f"{folder}: no window*.gds in it or in its drc folder")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            check = json.load(handle)["checks"]["drc"]
        figures = check["figures"]
        judged = figures["drc_violations"]["value"]
        stock = figures["drc_stock_markers"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no drc check with its figures ({error!r})")
    rules = None
    for note in check.get("notes", []):
        found = re.search(r"lie in (\d+) rules", note)
        if found:
            rules = int(found.group(1))
    return check["status"], judged, stock, rules


def main():
    parser = argparse.ArgumentParser(description="Coverage of the die by sign-off DRC draws")
    parser.add_argument("folders", nargs="+", help="--out folders of the draws, in run order")
    parser.add_argument("--def", dest="def_path", default="build/hsinchu_reg/final.def")
    parser.add_argument("--lef", default="/opt/orfs/flow/platforms/asap7/lef/fakeram_256x128.lef")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--columns", type=int, default=30)
    parser.add_argument("--rows", type=int, default=21)
    parser.add_argument("--tolerance", type=float, default=1.2,
                        help="um that a window's vias may reach past its grid cell")
    parser.add_argument("--missing", action="store_true", help="list the windows never run")
    parser.add_argument("--by-cells", action="store_true",
                        help="print how often windows were drawn, by the standard cells they hold")
    parser.add_argument("--skip", default="^(FILLER|TAPCELL|DECAP)", help="masters left out of --by-cells")
    parser.add_argument("--map", action="store_true", help="print the grid, top row first (# run, . not run, S and s over an SRAM)")
    args = parser.parse_args()

    try:
        die, places = read_die_and_macros(args.def_path, args.macro)
        boxes = macro_boxes(places, read_macro_size(args.lef, args.macro))
        print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
              f"{args.columns} x {args.rows} windows, {len(boxes)} {args.macro}")

        # classify windows by their SRAM overlap
        pitch_x = (die[2] - die[0]) / args.columns
        pitch_y = (die[3] - die[1]) / args.rows
        over_sram = set()
        for column in range(args.columns):
            for row in range(args.rows):
                window = (die[0] + column * pitch_x, die[1] + row * pitch_y,
                          die[0] + (column + 1) * pitch_x, die[1] + (row + 1) * pitch_y)
                covered = sum(overlap(window, box[1:]) for box in boxes)
                if covered > 0.5 * pitch_x * pitch_y:
                    over_sram.add((column, row))
        total = args.columns * args.rows
        others = total - len(over_sram)
        print(f"{len(over_sram)} windows more than half over an SRAM, {others} others")

        # place each draw's windows
        seen = set()
        drawn_count = {}
        print(f"{'folder':32} {'files':>5} {'windows':>7} {'new':>4} {'union':>5} {'union %':>7} "
              f"{'SRAM':>5} {'other':>5} {'status':>6} {'judged':>6} {'stock (rules)':>15}")
        for folder in args.folders:
            files = glob.glob(os.path.join(window_folder(folder), "window*.gds"))
            status, judged, stock, rules = read_report(folder)
            drawn = set()
            for path in sorted(files):
                cell = place_window(path, die, args.columns, args.rows, args.tolerance)
                if cell in drawn:
                    print(f"  note: {path} repeats window {cell} of the same draw")
                drawn.add(cell)
            new = drawn - seen
            seen |= drawn
            for cell in drawn:
                drawn_count[cell] = drawn_count.get(cell, 0) + 1
            sram = len(seen & over_sram)
            print(f"{folder:32} {len(files):>5} {len(drawn):>7} {len(new):>4} {len(seen):>5} "
                  f"{100.0 * len(seen) / total:>7.1f} {sram:>5} {len(seen) - sram:>5} "
                  f"{status:>6} {judged:>6} {stock:>8} ({rules if rules is not None else '?'})")
            if judged:
                print(f"  JUDGED DRC VIOLATIONS in {folder}: {judged}")
    except (Unreadable, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    sram = len(seen & over_sram)
    print(f"covered {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f}%), "
          f"SRAM {sram} of {len(over_sram)} ({100.0 * sram / len(over_sram):.1f}%), "
          f"other {len(seen) - sram} of {others} ({100.0 * (len(seen) - sram) / others:.1f}%)")

    if args.by_cells:
        try:
            counts = cells_by_window(args.def_path, die, args.columns, args.rows, args.skip)
        except (Unreadable, OSError) as error:
            print(f"FAIL {error}", file=sys.stderr)
            return 1
        if not counts:
            print(f"FAIL {args.def_path}: no standard cell outside {args.skip}", file=sys.stderr)
            return 1
        runs = len(args.folders)
        print(f"windows by standard cells held: windows, share of the {runs} runs that drew each, never drawn")
        for low, high in ((0, 1), (1, 50), (50, 150), (150, 250), (250, 350), (350, None)):
            members = [(column, row) for column in range(args.columns) for row in range(args.rows)
                       if counts.get((column, row), 0) >= low and (high is None or counts.get((column, row), 0) < high)]
            if not members:
                continue
            share = sum(drawn_count.get(cell, 0) for cell in members) / (runs * len(members))
            never = sum(1 for cell in members if cell not in drawn_count)
            label = f"{low} to {high - 1}" if high is not None else f"{low} or more"
            print(f"  {label:>12} cells: {len(members):4} windows, {100.0 * share:5.1f}%, {never:4} never")
    if args.map:
        for row in reversed(range(args.rows)):
            marks = ""
            for column in range(args.columns):
                cell = (column, row)
                if cell in over_sram:
                    marks += "S" if cell in seen else "s"
                else:
                    marks += "#" if cell in seen else "."
            print(f"{row:3} {marks}")
    if args.missing:
        for row in range(args.rows):
            for column in range(args.columns):
                if (column, row) not in seen:
                    kind = "SRAM" if (column, row) in over_sram else "other"
                    print(f"not run: column {column} row {row} {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
