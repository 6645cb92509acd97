#!/usr/bin/env python3
"""Standard-cell leakage of a placed design, by corner, threshold flavour and cell class."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
UNIT_WATTS = {"1pW": 1e-12, "10pW": 1e-11, "100pW": 1e-10, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}


def fail(message):
    print(f"leakage: FAIL {message}")
    sys.exit(1)


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?([0-9a-zA-Z]+)"?\s*;', text)
    if not unit or unit.group(1) not in UNIT_WATTS:
        fail(f"{path}: no leakage_power_unit that the script knows")
    scale = UNIT_WATTS[unit.group(1)]
    cells = {}
    # Each cell's own value stands ahead of its pins and states
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body_end = text.find("\n  cell (", match.end())
        body = text[match.end(): body_end if body_end > 0 else len(text)]
        value = re.search(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", body)
        if value:
            cells[name] = float(value.group(1)) * scale
            continue
        # Without cell_leakage_power, the groups that carry no 'when' give the state-independent value
        groups = re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body)
        plain = [group for group in groups if "when" not in group]
        if not plain:
            fail(f"{path}: cell {name} has no state-independent leakage")
        total = 0.0
        for group in plain:
            number = re.search(r"value\s*:\s*([-0-9.eE+]+)\s*;", group)
            if not number:
                fail(f"{path}: cell {name}: a leakage group has no value")
            total += float(number.group(1))
        cells[name] = total * scale
    if not cells:
        fail(f"{path}: no cells read")
    return cells


def liberty_files(lib_dir, corner):
    files = []
    for flavour in FLAVOURS.values():
        for family in FAMILIES:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"{len(found)} Liberty files for {family} {flavour} {corner} in {lib_dir}")
            files.append(found[0])
    return files


def read_def(path):
    components = []
    clock_drivers = set()
    section = None
    net_lines = []
    declared = None
    closed = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                fields = stripped.split()
                if len(fields) < 2 or not fields[1].isdigit():
                    fail(f"{path}: component count not understood: {stripped}")
                declared = int(fields[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                closed = True
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                if len(fields) < 3:
                    fail(f"{path}: component line not understood: {stripped}")
                components.append((fields[1], fields[2]))
            elif section == "nets":
                net_lines.append(stripped)
                if stripped.endswith(";"):
                    net = " ".join(net_lines)
                    net_lines = []
                    if "+ USE CLOCK" in net:
                        # The clock net's driver is a tree cell, unless it is a port or a register
                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net):
                            if inst != "PIN" and pin in ("Y", "GCLK"):
                                clock_drivers.add(inst)
    if not components:
        fail(f"{path}: no components read")
    # A file cut inside the section would otherwise give a smaller sum
    if not closed or len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared, "
             f"END COMPONENTS {'seen' if closed else 'missing'}")
    return components, clock_drivers


def cell_class(name, master, clock_drivers, spare_prefix):
    if spare_prefix and name.startswith(spare_prefix):
        return "spare"
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flop"
    if name in clock_drivers or master.startswith("ICG"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffer"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--corner", action="append", default=[], help="TT, SS or FF; repeat")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro to leave out")
    parser.add_argument("--spare-prefix", default="", help="instance names of spare cells start with this")
    parser.add_argument("--name", default="", help="label for the table lines")
    parser.add_argument("--csv", type=Path, help="write name,corner,flavour,class,cells,uW here")
    args = parser.parse_args()
    corners = args.corner or ["TT", "SS"]

    components, clock_drivers = read_def(args.def_file)
    print(f"leakage: {args.def_file}, {len(components)} components, {len(clock_drivers)} clock tree drivers")
    libraries = {}
    for corner in corners:
        cells = {}
        for path in liberty_files(args.lib_dir, corner):
            cells.update(read_liberty(path))
        libraries[corner] = cells
        print(f"leakage: {corner}: {len(cells)} cells read")

    rows = []
    for corner in corners:
        totals = defaultdict(float)
        counts = defaultdict(int)
        skipped = defaultdict(int)
        for name, master in components:
            if master in args.macro or PHYSICAL_ONLY.match(master):
                skipped[master.split("_")[0]] += 1
                continue
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if not match:
                fail(f"instance {name}: master {master} is no standard cell and no listed macro")
            if master not in libraries[corner]:
                fail(f"instance {name}: master {master} has no {corner} leakage")
            flavour = FLAVOURS[match.group(1)]
            kind = cell_class(name, master, clock_drivers, args.spare_prefix)
            totals[(flavour, kind)] += libraries[corner][master]
            counts[(flavour, kind)] += 1
        total = sum(totals.values())
        cell_count = sum(counts.values())
        print(f"leakage: {corner} {args.name}: {cell_count} standard cells, {total * 1e6:.2f} uW "
              f"(left out: {', '.join(f'{key} {value}' for key, value in sorted(skipped.items()))})")
        for flavour in FLAVOURS.values():
            flavour_cells = sum(value for key, value in counts.items() if key[0] == flavour)
            flavour_total = sum(value for key, value in totals.items() if key[0] == flavour)
            print(f"leakage:   {flavour:5s} {flavour_cells:7d} cells {flavour_total * 1e6:9.2f} uW")
            for key in sorted(key for key in counts if key[0] == flavour):
                print(f"leakage:     {key[1]:12s} {counts[key]:7d} cells {totals[key] * 1e6:9.2f} uW")
                rows.append((args.name, corner, flavour, key[1], counts[key], totals[key] * 1e6))
        rows.append((args.name, corner, "all", "all", cell_count, total * 1e6))

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("name,corner,flavour,class,cells,uW\n")
            for row in rows:
                handle.write(f"{row[0]},{row[1]},{row[2]},{row[3]},{row[4]},{row[5]:.4f}\n")


if __name__ == "__main__":
    main()
