#!/usr/bin/env python3
# Cases of the ECO2 comparison scripts

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEAKAGE = os.path.join(ROOT, "scripts", "compare_leakage.py")
HOLD = os.path.join(ROOT, "scripts", "compare_hold_buffers.py")
FROZEN = os.path.join(ROOT, "scripts", "frozen_except.py")
PATHS = os.path.join(ROOT, "scripts", "compare_paths.py")

HEADER = "name,corner,flavour,class,cells,uW\n"

# Leakage tables in the form that scripts/leakage.py writes
LEAKAGE_TABLES = {
    "before.csv": HEADER
    + "1.2,TT,LVT,logic,100,179.0000\n1.2,TT,SLVT,logic,10,142.0000\n1.2,TT,all,all,110,321.0000\n"
    + "1.2,SS,LVT,logic,100,1740.0000\n1.2,SS,SLVT,logic,10,870.0000\n1.2,SS,all,all,110,2610.0000\n",
    "after.csv": HEADER
    + "1.3,TT,LVT,logic,60,80.0000\n1.3,TT,RVT,logic,50,10.0000\n1.3,TT,all,all,110,90.0000\n"
    + "1.3,SS,LVT,logic,60,800.0000\n1.3,SS,RVT,logic,50,100.0000\n1.3,SS,all,all,110,900.0000\n",
    "after_at_bound.csv": HEADER + "1.3,TT,all,all,110,160.5000\n1.3,SS,all,all,110,1305.0000\n",
    "after_over_ss.csv": HEADER + "1.3,TT,all,all,110,90.0000\n1.3,SS,all,all,110,1306.0000\n",
    "after_no_totals.csv": HEADER + "1.3,TT,LVT,logic,60,80.0000\n1.3,SS,LVT,logic,60,800.0000\n",
    "after_tt_only.csv": HEADER + "1.3,TT,all,all,110,90.0000\n",
    "after_empty.csv": "",
    "after_short_total.csv": HEADER + "1.3,TT,all,all,110\n1.3,SS,all,all,110,900.0000\n",
    "after_text_total.csv": HEADER + "1.3,TT,all,all,110,ninety\n1.3,SS,all,all,110,900.0000\n",
    "after_text_flavour_row.csv": HEADER
    + "1.3,TT,LVT,logic,sixty,80.0000\n1.3,TT,all,all,110,90.0000\n1.3,SS,all,all,110,900.0000\n",
    "after_two_tt_totals.csv": HEADER
    + "1.3,TT,all,all,110,400.0000\n1.3,SS,all,all,110,900.0000\n1.3,TT,all,all,110,90.0000\n",
    "after_negative.csv": HEADER + "1.3,TT,all,all,110,-90.0000\n1.3,SS,all,all,110,900.0000\n",
    "after_no_uw_column.csv": "name,corner,flavour,class,cells\n1.3,TT,all,all,110\n1.3,SS,all,all,110\n",
}


# A unit report cut down to the tables that the hold count reads
def unit_report(counts):
    lines = ["Cells by unit in hsinchu_reg, from final.def", "",
             "Group                         Cells    Flops     Area um2",
             "hold repair                    3408        0       202.87", "",
             "Hold buffers by the pin that their chain ends on"]
    lines += [f"flop data input              {count:5d}" for count in counts]
    lines += ["scan input                      645", "logic gate input                583",
              "SRAM input                       60", ""]
    return "\n".join(lines)


HOLD_REPORTS = {
    "before.txt": unit_report([2120]),
    "after_1100.txt": unit_report([1100]),
    "after_1120.txt": unit_report([1120]),
    "after_1121.txt": unit_report([1121]),
    "after_no_line.txt": unit_report([]),
    "after_two_lines.txt": unit_report([1100, 1100]),
    "after_comma.txt": unit_report([]).replace("scan input", "flop data input              1,100\nscan input"),
}

# Cell lists of the stage, one change a line
CELLS = """# change instance start_master master
added spare_0_nand2 - NAND2xp5_ASAP7_75t_L
swapped u_solver/mac0/_123_ AND2x2_ASAP7_75t_SL AND2x2_ASAP7_75t_L
resized u_rf/_456_ BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R
removed hold30 BUFx2_ASAP7_75t_L -

removed hold12 BUFx2_ASAP7_75t_L -
removed u_lane\\[0\\]/hold7 BUFx2_ASAP7_75t_L -
"""
REMOVED = ["hold12", "hold30", "u_lane[0]/hold7"]

CELL_LISTS = {
    "cells.txt": CELLS,
    "cells_unknown_kind.txt": CELLS + "moved hold12 BUFx2_ASAP7_75t_L -\n",
    "cells_short_line.txt": CELLS + "removed hold44 BUFx2_ASAP7_75t_L\n",
    "cells_removed_twice.txt": CELLS + "removed hold12 BUFx2_ASAP7_75t_L -\n",
}


# A sign-off configuration with the frozen table of the ECO2 configuration
def config(block, begin="    # BEGIN removed hold buffers, written by scripts/frozen_except.py",
           end="    # END removed hold buffers"):
    lines = ['include = "limits.toml"', "", "[frozen]", 'start = "final.def"', 'keep = ["pins", "placement"]',
             "except = [", "    # New cells", '    "spare_*",', "    # Removed"]
    lines += [begin] if begin else []
    lines += block
    lines += [end] if end else []
    lines += ["]", 'reason = "spares added, hold buffers removed"', "", "[[goal]]", 'figure = "cells_moved"',
              "max = 0", ""]
    return "\n".join(lines)


def quoted(names):
    return [f'    "{name}",' for name in names]


CONFIGS = {
    "empty.toml": config([]),
    "stale.toml": config(quoted(["hold1", "hold2"])),
    "listed.toml": config(quoted(REMOVED)),
    "one_extra.toml": config(quoted(sorted(REMOVED + ["hold99"]))),
    "one_missing.toml": config(quoted(REMOVED[1:])),
    "one_swapped.toml": config(quoted(["hold12", "hold31", "u_lane[0]/hold7"])),
    "missing_comma.toml": config(['    "hold12"', '    "hold30",', '    "u_lane[0]/hold7",']),
    "unquoted.toml": config(['    "hold12",', "    hold30,", '    "u_lane[0]/hold7",']),
    "no_markers.toml": config(quoted(REMOVED), begin=None, end=None),
    "no_end.toml": config(quoted(REMOVED), end=None),
    "two_begins.toml": config(["    # BEGIN removed hold buffers"] + quoted(REMOVED)),
    "end_first.toml": config(quoted(REMOVED), begin="    # END removed hold buffers",
                             end="    # BEGIN removed hold buffers"),
}


def write_inputs(folder, files):
    os.makedirs(folder, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def run(script, arguments):
    result = subprocess.run([sys.executable, script, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# Run one case, which passes when the exit status and a line of the output are as expected
def case(name, script, arguments, status, pattern, extra=None):
    code, output = run(script, arguments)
    lines = [line for line in output.splitlines() if re.search(pattern, line)]
    passed = code == status and bool(lines)
    shown = lines[0] if lines else (output.strip().splitlines() or ["(no output)"])[-1]
    if passed and extra:
        problem = extra()
        if problem:
            passed = False
            shown = problem
    print(f"eco2-script-cases: {'PASS' if passed else 'MISS'} {name}: exit {code}; {shown}", flush=True)
    return not passed


def read(path):
    with open(path, "rb") as handle:
        return handle.read()


# Outside the block, a written file must keep every byte of the configuration it started from
def same_outside_block(original, written):
    def compare():
        before = read(original).split(b"\n")
        after = read(written).split(b"\n")
        begin = [index for index, line in enumerate(before) if b"# BEGIN removed" in line][0]
        end = [index for index, line in enumerate(before) if b"# END removed" in line][0]
        tail = len(before) - end
        if after[:begin + 1] != before[:begin + 1] or after[-tail:] != before[-tail:]:
            return f"{written} differs from {original} outside the block"
        block = after[begin + 1:len(after) - tail]
        if block != [line.encode() for line in quoted(REMOVED)]:
            return f"{written} has the block {block}"
        return None
    return compare


def same_file(original, written):
    def compare():
        if read(original) != read(written):
            return f"{written} differs from {original}"
        return None
    return compare


def leakage_cases(work):
    folder = os.path.join(work, "leakage")
    write_inputs(folder, LEAKAGE_TABLES)

    def path(name):
        return os.path.join(folder, name)

    def compare(after, out=None):
        arguments = ["--before", path("before.csv"), "--after", path(after), "--ratio", "0.5"]
        return arguments + (["--out", path(out)] if out else [])

    def out_table():
        with open(path("share.csv")) as handle:
            text = handle.read()
        expected = "corner,before_uW,after_uW,share\nSS,2610.0000,900.0000,0.3448\nTT,321.0000,90.0000,0.2804\n"
        return None if text == expected else f"share.csv reads {text!r}"

    misses = 0
    misses += case("leakage: half or less at both corners", LEAKAGE, compare("after.csv", "share.csv"), 0,
                   r"^leakage: PASS TT: 90\.00 uW against 321\.00 uW, 28\.0%", out_table)
    misses += case("leakage: exactly half at both corners", LEAKAGE, compare("after_at_bound.csv"), 0,
                   r"^leakage: PASS SS: 1305\.00 uW against 2610\.00 uW, 50\.0%")
    misses += case("leakage: over half at SS only", LEAKAGE, compare("after_over_ss.csv"), 1,
                   r"^leakage: FAIL SS: 1306\.00 uW against 2610\.00 uW, 50\.0% \(at most 50%\)")
    misses += case("leakage: no corner totals", LEAKAGE, compare("after_no_totals.csv"), 1,
                   r"^leakage: FAIL .*after_no_totals\.csv: no corner totals")
    misses += case("leakage: empty table", LEAKAGE, compare("after_empty.csv"), 1,
                   r"^leakage: FAIL .*after_empty\.csv: no corner totals")
    misses += case("leakage: corners differ", LEAKAGE, compare("after_tt_only.csv"), 1,
                   r"^leakage: FAIL corners differ: \['SS', 'TT'\] against \['TT'\]")
    misses += case("leakage: missing file", LEAKAGE, compare("after_missing.csv"), 1,
                   r"^leakage: FAIL cannot read .*after_missing\.csv")
    misses += case("leakage: total row without its uW field", LEAKAGE, compare("after_short_total.csv"), 1,
                   r"^leakage: FAIL .*after_short_total\.csv: row not understood")
    misses += case("leakage: total row with text for uW", LEAKAGE, compare("after_text_total.csv"), 1,
                   r"^leakage: FAIL .*after_text_total\.csv: row not understood.*ninety")
    misses += case("leakage: flavour row with text for cells", LEAKAGE, compare("after_text_flavour_row.csv"), 1,
                   r"^leakage: FAIL .*after_text_flavour_row\.csv: row not understood.*sixty")
    misses += case("leakage: two TT totals", LEAKAGE, compare("after_two_tt_totals.csv"), 1,
                   r"^leakage: FAIL .*after_two_tt_totals\.csv: .*TT.*twice")
    misses += case("leakage: negative total", LEAKAGE, compare("after_negative.csv"), 1,
                   r"^leakage: FAIL .*after_negative\.csv: row not understood.*-90")
    misses += case("leakage: no uW column", LEAKAGE, compare("after_no_uw_column.csv"), 1,
                   r"^leakage: FAIL .*after_no_uw_column\.csv: ")
    return misses


def hold_cases(work):
    folder = os.path.join(work, "hold_buffers")
    write_inputs(folder, HOLD_REPORTS)

    def compare(after):
        return ["--before", os.path.join(folder, "before.txt"), "--after", os.path.join(folder, after),
                "--fewer", "1000"]

    misses = 0
    misses += case("hold buffers: 1,020 fewer", HOLD, compare("after_1100.txt"), 0,
                   r"^hold buffers: PASS 1100 on register data inputs against 2120, 1020 fewer \(at least 1000\)")
    misses += case("hold buffers: exactly 1,000 fewer", HOLD, compare("after_1120.txt"), 0,
                   r"^hold buffers: PASS 1120 .* 1000 fewer")
    misses += case("hold buffers: 999 fewer", HOLD, compare("after_1121.txt"), 1,
                   r"^hold buffers: FAIL 1121 on register data inputs against 2120, 999 fewer \(at least 1000\)")
    misses += case("hold buffers: no flop data input line", HOLD, compare("after_no_line.txt"), 1,
                   r"^hold buffers: FAIL .*after_no_line\.txt has 0 'flop data input' lines")
    misses += case("hold buffers: two flop data input lines", HOLD, compare("after_two_lines.txt"), 1,
                   r"^hold buffers: FAIL .*after_two_lines\.txt has 2 'flop data input' lines")
    misses += case("hold buffers: count with a thousands comma", HOLD, compare("after_comma.txt"), 1,
                   r"^hold buffers: FAIL .*after_comma\.txt has 0 'flop data input' lines")
    misses += case("hold buffers: missing file", HOLD, compare("after_missing.txt"), 1,
                   r"^hold buffers: FAIL cannot read .*after_missing\.txt")
    return misses


def frozen_cases(work):
    folder = os.path.join(work, "frozen")
    write_inputs(folder, CELL_LISTS)
    write_inputs(folder, CONFIGS)

    def path(name):
        return os.path.join(folder, name)

    def frozen(cells, configuration, check=True):
        return ["--cells", path(cells), "--config", path(configuration)] + (["--check"] if check else [])

    # Write into copies, so that each write starts from the configuration above
    for source, copy in (("empty.toml", "written_empty.toml"), ("stale.toml", "written_stale.toml"),
                         ("listed.toml", "written_listed.toml")):
        shutil.copyfile(path(source), path(copy))

    misses = 0
    misses += case("frozen: write into an empty block", FROZEN, frozen("cells.txt", "written_empty.toml", False), 0,
                   r"^frozen: wrote 3 removed cells into .*written_empty\.toml",
                   same_outside_block(path("empty.toml"), path("written_empty.toml")))
    misses += case("frozen: check after the write", FROZEN, frozen("cells.txt", "written_empty.toml"), 0,
                   r"^frozen: PASS .*written_empty\.toml lists the 3 cells that the stage removed")
    misses += case("frozen: write over a stale block", FROZEN, frozen("cells.txt", "written_stale.toml", False), 0,
                   r"^frozen: wrote 3 removed cells into .*written_stale\.toml",
                   same_outside_block(path("stale.toml"), path("written_stale.toml")))
    misses += case("frozen: write over the same block", FROZEN, frozen("cells.txt", "written_listed.toml", False), 0,
                   r"^frozen: wrote 3 removed cells",
                   same_file(path("listed.toml"), path("written_listed.toml")))
    misses += case("frozen: check of a listed configuration", FROZEN, frozen("cells.txt", "listed.toml"), 0,
                   r"^frozen: PASS .*listed\.toml lists the 3 cells")
    misses += case("frozen: one cell too many", FROZEN, frozen("cells.txt", "one_extra.toml"), 1,
                   r"^frozen: FAIL .*one_extra\.toml lists 4 removed cells, the stage removed 3: 0 not listed "
                   r".*1 listed but kept \(first \['hold99'\]\)")
    misses += case("frozen: one cell too few", FROZEN, frozen("cells.txt", "one_missing.toml"), 1,
                   r"^frozen: FAIL .*one_missing\.toml lists 2 removed cells, the stage removed 3: "
                   r"1 not listed \(first \['hold12'\]\), 0 listed but kept")
    misses += case("frozen: one cell named wrong", FROZEN, frozen("cells.txt", "one_swapped.toml"), 1,
                   r"^frozen: FAIL .*1 not listed \(first \['hold30'\]\), 1 listed but kept \(first \['hold31'\]\)")
    misses += case("frozen: block line without its comma", FROZEN, frozen("cells.txt", "missing_comma.toml"), 1,
                   r"^frozen: FAIL .*missing_comma\.toml.*\"hold12\"")
    misses += case("frozen: block line without quotes", FROZEN, frozen("cells.txt", "unquoted.toml"), 1,
                   r"^frozen: FAIL .*unquoted\.toml.*hold30,")
    misses += case("frozen: check on the empty block", FROZEN, frozen("cells.txt", "empty.toml"), 1,
                   r"^frozen: FAIL .*empty\.toml lists 0 removed cells, the stage removed 3")
    misses += case("frozen: unknown change kind", FROZEN, frozen("cells_unknown_kind.txt", "listed.toml"), 1,
                   r"^frozen: FAIL .*cells_unknown_kind\.txt:9: line not understood: moved hold12")
    misses += case("frozen: short line", FROZEN, frozen("cells_short_line.txt", "listed.toml"), 1,
                   r"^frozen: FAIL .*cells_short_line\.txt:9: line not understood: removed hold44 BUFx2_ASAP7_75t_L$")
    misses += case("frozen: cell removed twice", FROZEN, frozen("cells_removed_twice.txt", "listed.toml"), 1,
                   r"^frozen: FAIL .*cells_removed_twice\.txt:9: hold12 removed twice")
    misses += case("frozen: no BEGIN and END markers", FROZEN, frozen("cells.txt", "no_markers.toml"), 1,
                   r"^frozen: FAIL .*no_markers\.toml needs one '# BEGIN removed hold buffers' line")
    misses += case("frozen: no END marker", FROZEN, frozen("cells.txt", "no_end.toml"), 1,
                   r"^frozen: FAIL .*no_end\.toml needs one")
    misses += case("frozen: two BEGIN markers", FROZEN, frozen("cells.txt", "two_begins.toml"), 1,
                   r"^frozen: FAIL .*two_begins\.toml needs one")
    misses += case("frozen: END before BEGIN", FROZEN, frozen("cells.txt", "end_first.toml"), 1,
                   r"^frozen: FAIL .*end_first\.toml needs one")

    # Write must refuse a configuration without markers and leave it as it was
    shutil.copyfile(path("no_markers.toml"), path("written_no_markers.toml"))
    misses += case("frozen: write without markers", FROZEN, frozen("cells.txt", "written_no_markers.toml", False), 1,
                   r"^frozen: FAIL .*written_no_markers\.toml needs one",
                   same_file(path("no_markers.toml"), path("written_no_markers.toml")))
    misses += case("frozen: missing cell list", FROZEN, frozen("cells_missing.txt", "listed.toml"), 1,
                   r"^frozen: FAIL cannot read .*cells_missing\.txt")
    misses += case("frozen: missing configuration", FROZEN, frozen("cells.txt", "missing.toml"), 1,
                   r"^frozen: FAIL cannot read .*missing\.toml")
    return misses


# One path in the form of report_checks with the slew, load and input pin fields, between the markers that
# scripts/timer_path.tcl prints; the second timer's copy differs in one arc
def timing_path(or22_delay=61.6, slack=14.1, first_pin="u_solver.rf_raddr1[10]$_SDFF_PP0_/CLK", markers=True,
                networks=2):
    time = 631.6 - 75.7 + or22_delay
    lines = ["timer: path to u_solver.operand_b0[17]$_DFF_P_/D"] if markers else []
    lines += ["Startpoint: u_solver.rf_raddr1[10]$_SDFF_PP0_", "",
              "   Cap   Slew  Delay   Time   Description",
              "-------------------------------------------------------------------",
              "                 0.0    0.0   clock clk (rise edge)"]
    if networks >= 1:
        lines.append("               320.3  320.3   clock network delay (propagated)")
    lines += [f"         34.8    0.0  320.3 ^ {first_pin} (SDFHx2_ASAP7_75t_R)",
              "  12.1  112.5  141.5  461.8 ^ u_solver.rf_raddr1[10]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)",
              "        114.4   10.3  555.9 ^ u_solver._10955_/A1 (OA22x2_ASAP7_75t_R)",
              f"   1.0   20.6   {or22_delay:.1f}  {time:.1f} ^ u_solver._10955_/Y (OA22x2_ASAP7_75t_R)",
              f"         29.6    0.7 {time + 10:.1f} v u_solver.operand_b0[17]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)",
              f"                     {time + 10:.1f}   data arrival time", "",
              "               741.0  741.0   clock clk (rise edge)"]
    if networks >= 2:
        lines.append("               272.5 1013.5   clock network delay (propagated)")
    lines += ["               -22.0  991.5   clock uncertainty"]
    if slack is not None:
        lines.append(f"                       {slack:.1f}   slack ({'MET' if slack >= 0 else 'VIOLATED'})")
    if markers:
        lines.append("timer: end of path")
    return "\n".join(lines) + "\n"


PATH_LOGS = {
    "router.log": timing_path(75.7, -0.5),
    "openroad.log": timing_path(),
    "no_markers.log": timing_path(markers=False),
    "no_slack.log": timing_path(slack=None),
    "other_start.log": timing_path(first_pin="u_solver.rf_raddr1[11]$_SDFF_PP0_/CLK"),
    "one_network.log": timing_path(networks=1),
    "two_paths.log": timing_path() + timing_path(),
}


def path_cases(work):
    folder = os.path.join(work, "paths")
    write_inputs(folder, PATH_LOGS)

    def compare(first, second):
        return ["--names", "router", "OpenROAD", os.path.join(folder, first), os.path.join(folder, second)]

    misses = 0
    misses += case("paths: one arc differs", PATHS, compare("router.log", "openroad.log"), 0,
                   r"^arc to u_solver\._10955_/Y \(OA22x2_ASAP7_75t_R, \^\): delay router 75\.7 ps, OpenROAD 61\.6 ps")
    misses += case("paths: slack difference", PATHS, compare("router.log", "openroad.log"), 0,
                   r"^slack: router -0\.5 ps, OpenROAD 14\.1 ps, difference -14\.6 ps")
    misses += case("paths: same path twice", PATHS, compare("openroad.log", "openroad.log"), 0,
                   r"^arcs differing by more than 1\.0 ps: 0")
    misses += case("paths: no markers", PATHS, compare("no_markers.log", "openroad.log"), 1,
                   r"no single path between")
    misses += case("paths: two paths in one log", PATHS, compare("router.log", "two_paths.log"), 1,
                   r"two_paths\.log: no single path between")
    misses += case("paths: no slack line", PATHS, compare("router.log", "no_slack.log"), 1,
                   r"no_slack\.log: .* slack missing")
    misses += case("paths: one clock network delay", PATHS, compare("router.log", "one_network.log"), 1,
                   r"one_network\.log: .* 1 clock network delays")
    misses += case("paths: different pins", PATHS, compare("router.log", "other_start.log"), 1,
                   r"the two paths pass different pins")
    misses += case("paths: missing file", PATHS, compare("router.log", "missing.log"), 1,
                   r"missing\.log")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Run the ECO2 comparison scripts on good and bad inputs.")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    if os.path.isdir(arguments.work):
        shutil.rmtree(arguments.work)
    os.makedirs(arguments.work)

    misses = (leakage_cases(arguments.work) + hold_cases(arguments.work) + frozen_cases(arguments.work)
              + path_cases(arguments.work))

    print(f"eco2-script-cases: {'PASS' if not misses else 'FAIL'}, {misses} cases differ")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
