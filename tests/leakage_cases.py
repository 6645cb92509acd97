#!/usr/bin/env python3
# Cases of the leakage script

import argparse
import csv
import gzip
import os
import re
import subprocess
import sys
from decimal import Decimal, ROUND_HALF_EVEN

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "leakage.py")
CASES = os.path.join(ROOT, "tests", "cases", "leakage")
MACRO = "fakeram_256x128"
REPEAT = 1000

# State-independent leakage on VDD in pW, typed in from the kit's NLDM Liberty files at TT and SS
# (the VSS groups of these cells are 0), with the class that the script gives each instance of good.def.
HAND = {
    "u_inv": ("INVx1_ASAP7_75t_L", "LVT", "logic", "503.086", "4831.97"),
    "u_nand": ("NAND2xp5_ASAP7_75t_SL", "SLVT", "logic", "4691.4", "26375.9"),
    "u_ao": ("AO21x1_ASAP7_75t_R", "RVT", "logic", "121.333", "1595.57"),
    "u_oa": ("OA21x2_ASAP7_75t_L", "LVT", "logic", "1673.21", "16836.9"),
    "u_reg": ("DFFHQNx1_ASAP7_75t_L", "LVT", "flop", "2222.82", "21519.4"),
    "u_scan": ("SDFHx1_ASAP7_75t_SL", "SLVT", "flop", "26413.6", "161624"),
    "clkbuf_0": ("BUFx4_ASAP7_75t_SL", "SLVT", "clock tree", "23827.7", "143711"),
    "hold1": ("BUFx2_ASAP7_75t_L", "LVT", "hold buffer", "1341.62", "12891.5"),
    "u_tie": ("TIELOx1_ASAP7_75t_L", "LVT", "tie", "2.12409", "2.29665"),
}
CORNERS = ("TT", "SS")


def run(arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# Expected rows of the CSV, exact in pW and rounded as the script writes them
def hand_rows(repeat):
    rows = {}
    for _, flavour, kind, *values in HAND.values():
        for corner, value in zip(CORNERS, values):
            for key in ((corner, flavour, kind), (corner, "all", "all")):
                cells, total = rows.get(key, (0, Decimal(0)))
                rows[key] = (cells + repeat, total + Decimal(value) * repeat)
    return rows


def rounded(picowatts):
    return str((picowatts / Decimal(10) ** 6).quantize(Decimal("0.0001"), rounding=ROUND_HALF_EVEN))


# A DEF with every component of good.def repeated, under new names
def write_repeated(source, target, repeat):
    with open(source) as handle:
        text = handle.read()
    start = text.index("COMPONENTS ")
    end = text.index("END COMPONENTS")
    lines = [line for line in text[start:end].splitlines()[1:] if line.startswith("- ")]
    copies = [re.sub(r"^- (\S+)", rf"- \g<1>_{index}", line) for index in range(repeat) for line in lines]
    nets = [line for line in text[text.index("NETS "):text.index("END NETS")].splitlines()[1:]
            if line.startswith("- ")]
    net_copies = [re.sub(r"\( (\S+) (\S+) \)", rf"( \g<1>_{index} \g<2> )",
                         re.sub(r"^- (\S+)", rf"- \g<1>_{index}", line)) for index in range(repeat) for line in nets]
    with open(target, "w") as handle:
        handle.write(f"# Leakage cases: good.def with each component {repeat} times, written by tests/leakage_cases.py\n")
        handle.write(text[:start])
        handle.write(f"COMPONENTS {len(copies)} ;\n" + "\n".join(copies) + "\nEND COMPONENTS\n")
        handle.write(f"NETS {len(net_copies)} ;\n" + "\n".join(net_copies) + "\nEND NETS\nEND DESIGN\n")


def check_sums(name, definition, repeat, work, lib_dir):
    table = os.path.join(work, f"{name}.csv")
    status, output = run([definition, "--lib-dir", lib_dir, "--macro", MACRO, "--name", name, "--csv", table])
    if status != 0:
        print(f"leakage-cases: MISS {name}: exit {status}; {output.strip().splitlines()[-1:]}", flush=True)
        return 1
    with open(table) as handle:
        found = {(row["corner"], row["flavour"], row["class"]): (int(row["cells"]), row["uW"])
                 for row in csv.DictReader(handle)}
    expected = hand_rows(repeat)
    misses = 0
    if set(found) != set(expected):
        print(f"leakage-cases: MISS {name}: rows {sorted(set(found) ^ set(expected))} differ", flush=True)
        return 1
    for key in sorted(expected):
        cells, picowatts = expected[key]
        good = found[key] == (cells, rounded(picowatts))
        if key[1] == "all" or not good:
            print(f"leakage-cases: {'PASS' if good else 'MISS'} {name} {' '.join(key)}: by hand {cells} cells "
                  f"{picowatts} pW = {rounded(picowatts)} uW, script {found[key][0]} cells {found[key][1]} uW",
                  flush=True)
        misses += not good
    print(f"leakage-cases: {name}: {len(expected) - misses} of {len(expected)} rows by corner, flavour and class "
          f"match the hand values", flush=True)
    return misses


# A copy of one corner's Liberty folder, with files left out or replaced
def liberty_copy(folder, lib_dir, corner, leave_out=(), replace=None):
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    for name in sorted(os.listdir(lib_dir)):
        if f"_{corner}_" not in name or name in leave_out:
            continue
        if replace and name == replace[0]:
            target = os.path.join(folder, name.removesuffix(".gz"))
            with gzip.open(os.path.join(lib_dir, name), "rt") as handle:
                text = handle.read()
            with open(target, "w") as handle:
                handle.write(replace[1](text))
            continue
        os.symlink(os.path.join(lib_dir, name), os.path.join(folder, name))


# Drop every leakage group without a 'when' from one cell
def without_plain_leakage(cell):
    def change(text):
        start = text.index(f"  cell ({cell})")
        end = text.index("\n  cell (", start + 1)
        body = text[start:end]
        edited = re.sub(r"\n\s*leakage_power \(\) \{[^}]*\}", lambda match: "" if "when" not in match.group(0)
                        else match.group(0), body)
        if edited == body:
            sys.exit(f"leakage-cases: FAIL the edit of {cell} changed nothing")
        return text[:start] + edited + text[end:]
    return change


def main():
    parser = argparse.ArgumentParser(description="Run the leakage script on good and bad inputs.")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    good = os.path.join(CASES, "good.def")
    misses = 0

    # Compare the sums with the hand values
    misses += check_sums("good", good, 1, arguments.work, arguments.lib_dir)
    repeated = os.path.join(arguments.work, "good_repeated.def")
    write_repeated(good, repeated, REPEAT)
    misses += check_sums(f"good_x{REPEAT}", repeated, REPEAT, arguments.work, arguments.lib_dir)

    # Cut good.def inside its components
    cut = os.path.join(arguments.work, "cut.def")
    with open(good) as handle:
        lines = handle.readlines()
    with open(cut, "w") as handle:
        handle.writelines(lines[:lines.index("END COMPONENTS\n") - 5])

    # Build the Liberty copies
    missing_cell = os.path.join(arguments.work, "lib_missing_leakage")
    liberty_copy(missing_cell, arguments.lib_dir, "TT",
                 replace=("asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz", without_plain_leakage("INVx1_ASAP7_75t_L")))
    missing_family = os.path.join(arguments.work, "lib_missing_family")
    liberty_copy(missing_family, arguments.lib_dir, "TT", leave_out=("asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",))

    # Run each bad input
    bad = [
        ("master in no Liberty file", [os.path.join(CASES, "unknown_master.def"), "--lib-dir", arguments.lib_dir,
                                       "--macro", MACRO],
         r"FAIL instance u_mystery: master NAND9x1_ASAP7_75t_L has no TT leakage"),
        ("macro not listed", [good, "--lib-dir", arguments.lib_dir],
         rf"FAIL instance u_ram: master {MACRO} is no standard cell and no listed macro"),
        ("no COMPONENTS", [os.path.join(CASES, "no_components.def"), "--lib-dir", arguments.lib_dir],
         r"FAIL .*no_components\.def: no components read"),
        ("DEF cut inside COMPONENTS", [cut, "--lib-dir", arguments.lib_dir, "--macro", MACRO],
         r"FAIL .*cut\.def: 8 components read, 13 declared, END COMPONENTS missing"),
        ("cell without state-independent leakage", [good, "--lib-dir", missing_cell, "--corner", "TT",
                                                    "--macro", MACRO],
         r"FAIL .*INVBUF_LVT_TT_nldm_220122\.lib: cell INVx1_ASAP7_75t_L has no state-independent leakage"),
        ("Liberty family missing", [good, "--lib-dir", missing_family, "--corner", "TT", "--macro", MACRO],
         r"FAIL 0 Liberty files for OA LVT TT in .*lib_missing_family"),
    ]
    for name, command, expected in bad:
        status, output = run(command)
        lines = [line for line in output.splitlines() if re.search(expected, line)]
        passed = status == 1 and lines
        shown = lines[0] if lines else (output.strip().splitlines() or ["(no output)"])[-1]
        print(f"leakage-cases: {'PASS' if passed else 'MISS'} {name}: exit {status}; {shown}", flush=True)
        misses += not passed

    print(f"leakage-cases: {'PASS' if not misses else 'FAIL'}, {misses} cases differ")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
