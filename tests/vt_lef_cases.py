#!/usr/bin/env python3
# Cases of the flavour LEF check

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_vt_lefs.py")
FLAVOURS = ("R", "L", "SL")


def macro_span(text, name):
    start = text.find(f"\nMACRO {name}\n")
    end = text.find(f"\nEND {name}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"vt-lef-cases: FAIL macro {name} not found in the kit's LEF")
    return start + 1, end + len(f"\nEND {name}\n")


def edit_macro(text, name, change):
    start, end = macro_span(text, name)
    body = text[start:end]
    edited = change(body)
    if edited == body:
        sys.exit(f"vt-lef-cases: FAIL the edit of {name} changed nothing")
    return text[:start] + edited + text[end:]


def move_first_rect(pin):
    def change(body):
        start = body.index(f"  PIN {pin}\n")
        match = re.compile(r"RECT ([0-9.]+) ").search(body, start)
        moved = f"RECT {float(match.group(1)) + 0.018:.3f} "
        return body[:match.start()] + moved + body[match.end():]
    return change


def remove_pin(pin):
    def change(body):
        start = body.index(f"  PIN {pin}\n")
        end = body.index(f"  END {pin}\n", start) + len(f"  END {pin}\n")
        return body[:start] + body[end:]
    return change


def change_size(body):
    return re.sub(r"SIZE ([0-9.]+) BY", lambda match: f"SIZE {float(match.group(1)) + 0.054:.3f} BY", body)


def other_implant(body):
    return body.replace("LAYER LVTN ;", "LAYER SLVTN ;")


# Each case: name, flavour edited, edit of its text, expected fault line
CASES = [
    ("pin rectangle moved", "L",
     lambda text: edit_macro(text, "NAND2x1_ASAP7_75t_L", move_first_rect("A")),
     r"FAIL NAND2x1: R and L differ in the shapes of pin A"),
    ("different SIZE", "SL",
     lambda text: edit_macro(text, "INVx2_ASAP7_75t_SL", change_size),
     r"FAIL INVx2: R and SL differ in SIZE: 0\.216 BY 0\.27 against 0\.27 BY 0\.27"),
    ("missing cell", "SL",
     lambda text: edit_macro(text, "XOR2x1_ASAP7_75t_SL", lambda body: "\n"),
     r"FAIL XOR2x1: missing from SL"),
    ("missing pin", "L",
     lambda text: edit_macro(text, "NOR2x1_ASAP7_75t_L", remove_pin("B")),
     r"FAIL NOR2x1: R and L: pin B is missing from L"),
    ("implant of another flavour", "L",
     lambda text: edit_macro(text, "SDFHx1_ASAP7_75t_L", other_implant),
     r"FAIL SDFHx1: R and L differ in OBS on implant SLVTN in a L cell"),
    ("file cut inside a macro", "R",
     lambda text: text[:macro_span(text, "NAND2x1_ASAP7_75t_R")[0] + 200],
     r"FAIL .*macro NAND2x1_ASAP7_75t_R has no END"),
    ("line not understood", "SL",
     lambda text: edit_macro(text, "INVx2_ASAP7_75t_SL",
                             lambda body: body.replace("    USE SIGNAL ;", "    USE SIGNAL ; ANTENNAGATEAREA", 1)),
     r"FAIL .*line \d+: 'USE SIGNAL ; ANTENNAGATEAREA' not understood"),
]


def run_check(paths):
    result = subprocess.run([sys.executable, SCRIPT, "--rvt", paths["R"], "--lvt", paths["L"], "--slvt", paths["SL"]],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Run the flavour LEF check on the kit's LEFs and on edited copies.")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    kit = {flavour: os.path.join(arguments.lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS}
    misses = 0

    # Run on the kit's own files
    status, output = run_check(kit)
    good = status == 0 and re.search(r"^vt-lefs: PASS 212 cells", output, re.M)
    last = output.strip().splitlines()[-1] if output.strip() else "(no output)"
    print(f"vt-lef-cases: {'PASS' if good else 'MISS'} kit LEFs: exit {status}; {last}", flush=True)
    misses += not good

    # Run on each edited copy
    for number, (name, flavour, edit, expected) in enumerate(CASES):
        with open(kit[flavour]) as handle:
            text = handle.read()
        paths = dict(kit)
        paths[flavour] = os.path.join(arguments.work, f"case{number}_{flavour}.lef")
        with open(paths[flavour], "w") as handle:
            handle.write(edit(text))
        status, output = run_check(paths)
        lines = [line for line in output.splitlines() if re.search(expected, line)]
        good = status == 1 and lines
        shown = lines[0] if lines else (output.strip().splitlines() or ["(no output)"])[-1]
        print(f"vt-lef-cases: {'PASS' if good else 'MISS'} {name} in {os.path.basename(paths[flavour])}: "
              f"exit {status}; {shown}", flush=True)
        misses += not good

    print(f"vt-lef-cases: {'PASS' if not misses else 'FAIL'}, {misses} of {len(CASES) + 1} cases differ")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
