#!/usr/bin/env python3
# Sign-off DRC windows that an ECO changed
#
# The two GDS files are compared layer by layer (XOR of the flattened shapes), and every window of the
# sign-off DRC grid that a difference touches is listed, with the changed area in it. Given the folders of
# DRC draws on the changed GDS, it also lists which of those windows the draws ran. A window counts as
# touched when a difference overlaps it by more than --margin um on both axes, so that a shape on a shared
# edge counts for both windows it lies in.

import argparse
import os
import sys

import klayout.db as db

import drc_coverage as coverage


def read_top(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise coverage.Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise coverage.Unreadable(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def differences(before_path, after_path, threads):
    """Boxes (um) of the XOR of the two layouts on every layer, and the layers that differ"""
    before, before_top = read_top(before_path)
    after, after_top = read_top(after_path)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise coverage.Unreadable(f"database units differ: {before.dbu} and {after.dbu}")
    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    store.threads = threads
    boxes = []
    changed_layers = {}
    for number, datatype in sorted(layers):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        xor = (regions[0] ^ regions[1]).merged()
        count = xor.count()
        if not count:
            continue
        changed_layers[(number, datatype)] = count
        for polygon in xor.each():
            box = polygon.bbox().to_dtype(before.dbu)
            boxes.append((box.left, box.bottom, box.right, box.top, polygon.area() * before.dbu ** 2))
    return boxes, changed_layers


def windows_of_boxes(boxes, die, columns, rows, margin):
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    touched = {}
    for left, bottom, right, top, area in boxes:
        if left < die[0] - margin or bottom < die[1] - margin or right > die[2] + margin or top > die[3] + margin:
            raise coverage.Unreadable(f"a difference at ({left:.3f}, {bottom:.3f}) lies outside the die")
        first_column = max(0, int((left - die[0] + margin) // pitch_x))
        last_column = min(columns - 1, int((right - die[0] - margin) // pitch_x))
        first_row = max(0, int((bottom - die[1] + margin) // pitch_y))
        last_row = min(rows - 1, int((top - die[1] - margin) // pitch_y))
        # a difference thinner than twice the margin touches the window of its middle
        if last_column < first_column:
            first_column = last_column = min(columns - 1, max(0, int(((left + right) / 2 - die[0]) // pitch_x)))
        if last_row < first_row:
            first_row = last_row = min(rows - 1, max(0, int(((bottom + top) / 2 - die[1]) // pitch_y)))
        cells = [(column, row) for column in range(first_column, last_column + 1)
                 for row in range(first_row, last_row + 1)]
        if not cells:
            raise coverage.Unreadable(f"a difference at ({left:.3f}, {bottom:.3f}) fits no window")
        for cell in cells:
            touched[cell] = touched.get(cell, 0.0) + area / len(cells)
    return touched


def main():
    parser = argparse.ArgumentParser(description="Sign-off DRC windows that an ECO changed")
    parser.add_argument("before", help="GDS before the ECO")
    parser.add_argument("after", help="GDS after the ECO")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the changed design, for the die")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--columns", type=int, default=30)
    parser.add_argument("--rows", type=int, default=21)
    parser.add_argument("--margin", type=float, default=0.05)
    parser.add_argument("--tolerance", type=float, default=1.2)
    parser.add_argument("--draws", nargs="*", default=[], help="folders of DRC draws on the changed GDS")
    parser.add_argument("--write", help="file to write the changed windows to, one 'column row' a line")
    parser.add_argument("--threads", type=int, default=4, help="threads of the layout comparison")
    args = parser.parse_args()

    try:
        die, _ = coverage.read_die_and_macros(args.def_path, args.macro)
        boxes, layers = differences(args.before, args.after, args.threads)
        touched = windows_of_boxes(boxes, die, args.columns, args.rows, args.margin)
        drawn = set()
        for folder in args.draws:
            status, judged, _, _ = coverage.read_report(folder)
            if status != "pass" or judged:
                raise coverage.Unreadable(f"{folder}: drc {status} with {judged} judged violations")
            for path in sorted(os.listdir(coverage.window_folder(folder))):
                if path.startswith("window") and path.endswith(".gds"):
                    drawn.add(coverage.place_window(os.path.join(coverage.window_folder(folder), path), die,
                                                    args.columns, args.rows, args.tolerance))
    except (coverage.Unreadable, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    if not boxes:
        print("FAIL the two layouts have no difference, so no ECO is seen", file=sys.stderr)
        return 1

    print(f"changes: {len(boxes)} shapes on {len(layers)} layers "
          + ", ".join(f"{number}/{datatype}: {count}" for (number, datatype), count in sorted(layers.items())))
    print(f"changes: {len(touched)} of {args.columns * args.rows} windows touched")
    for cell in sorted(touched, key=lambda key: (key[1], key[0])):
        mark = "drawn" if cell in drawn else "not drawn"
        print(f"window column {cell[0]:2d} row {cell[1]:2d}: {touched[cell]:8.3f} um2 changed, {mark}"
              if args.draws else f"window column {cell[0]:2d} row {cell[1]:2d}: {touched[cell]:8.3f} um2 changed")
    if args.draws:
        missed = [cell for cell in touched if cell not in drawn]
        print(f"changes: {len(touched) - len(missed)} of {len(touched)} touched windows drawn by "
              f"{len(args.draws)} draws")
    if args.write:
        with open(args.write, "w") as handle:
            for cell in sorted(touched, key=lambda key: (key[1], key[0])):
                handle.write(f"{cell[0]} {cell[1]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
