#!/usr/bin/env python3
"""Cases of scripts/gds_change_windows.py: small layouts written here, good and bad

Each case writes two GDS files (and, for some, a DRC draw folder) into a scratch folder, runs the script
and compares its exit status and its window lines with what the case expects. The die and the SRAM
placement come from tests/cases/drc_windows/die.def. Exits 1 if any case differs.
"""

import json
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "gds_change_windows.py")
DIE_DEF = os.path.join(ROOT, "tests", "cases", "drc_windows", "die.def")
M2 = (20, 0)
V1 = (21, 0)


def write_gds(path, boxes):
    """boxes: (layer, datatype, left, bottom, right, top) in um"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hsinchu_reg")
    for number, datatype, left, bottom, right, top_edge in boxes:
        index = layout.layer(number, datatype)
        top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(path)


def write_draw(folder, status, judged, windows):
    """A draw folder as the DRC check leaves it: report.json and one GDS per window, placed by a via"""
    os.makedirs(os.path.join(folder, "drc"))
    report = {"checks": {"drc": {"status": status, "notes": [],
                                 "figures": {"drc_violations": {"value": judged},
                                             "drc_stock_markers": {"value": 0}}}}}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle)
    pitch_x, pitch_y = 298.62 / 30, 200.61 / 21
    for number, (column, row) in enumerate(windows):
        left, bottom = column * pitch_x, row * pitch_y
        write_gds(os.path.join(folder, "drc", f"window{number}.gds"),
                  [V1 + (left + 0.5, bottom + 0.5, left + pitch_x - 0.5, bottom + pitch_y - 0.5)])


BASE = [M2 + (1.0, 1.0, 2.0, 1.1), M2 + (100.0, 100.0, 101.0, 100.1)]


def cases(scratch):
    """name, arguments, expected exit, expected window lines"""
    plain = os.path.join(scratch, "plain.gds")
    write_gds(plain, BASE)

    # one M2 shape added inside window (1, 1), one removed from window (10, 10)
    changed = os.path.join(scratch, "changed.gds")
    write_gds(changed, [BASE[0], M2 + (12.0, 12.0, 13.0, 12.1)])
    yield "added and removed", [plain, changed], 0, {(1, 1), (10, 10)}

    # a shape across the grid line between columns 2 and 3 (x = 19.908 um) counts for both
    across = os.path.join(scratch, "across.gds")
    write_gds(across, BASE + [M2 + (19.5, 12.0, 20.5, 12.1)])
    yield "across a grid line", [plain, across], 0, {(1, 1), (2, 1)}

    # a draw that ran window (1, 1) and not (2, 1)
    draw = os.path.join(scratch, "draw_pass")
    write_draw(draw, "pass", 0, [(1, 1), (5, 5)])
    yield "with a passed draw", [plain, across, "--draws", draw], 0, {(1, 1, "drawn"), (2, 1, "not drawn")}

    # bad inputs
    yield "same layout twice", [plain, plain], 1, None
    outside = os.path.join(scratch, "outside.gds")
    write_gds(outside, BASE + [M2 + (310.0, 12.0, 311.0, 12.1)])
    yield "difference outside the die", [plain, outside], 1, None
    cut = os.path.join(scratch, "cut.gds")
    with open(changed, "rb") as source, open(cut, "wb") as target:
        target.write(source.read()[:200])
    yield "truncated GDS", [plain, cut], 1, None
    failed = os.path.join(scratch, "draw_failed")
    write_draw(failed, "fail", 3, [(1, 1)])
    yield "draw with judged violations", [plain, changed, "--draws", failed], 1, None
    empty = os.path.join(scratch, "draw_empty")
    os.makedirs(empty)
    yield "draw folder without a report", [plain, changed, "--draws", empty], 1, None


def main():
    misses = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, arguments, expected_exit, expected_windows in cases(scratch):
            result = subprocess.run([sys.executable, SCRIPT, *arguments, "--def", DIE_DEF],
                                    capture_output=True, text=True)
            found = {(int(column), int(row)) for column, row in
                     re.findall(r"^window column\s+(\d+) row\s+(\d+):", result.stdout, re.M)}
            if expected_windows and len(next(iter(expected_windows))) == 3:
                found = {(int(column), int(row), mark) for column, row, mark in
                         re.findall(r"^window column\s+(\d+) row\s+(\d+):.*changed, (drawn|not drawn)$",
                                    result.stdout, re.M)}
            good = result.returncode == expected_exit
            if expected_windows is not None:
                good = good and found == expected_windows
            else:
                good = good and "FAIL" in result.stderr
            last = (result.stderr.strip() or result.stdout.strip()).splitlines()[-1:] or ["(no output)"]
            print(f"{'PASS' if good else 'MISS'} {name}: exit {result.returncode}, windows {sorted(found)}; {last[0]}")
            misses += not good
    print(f"gds-change-windows: {'PASS' if not misses else 'FAIL'}, {misses} cases differ")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
