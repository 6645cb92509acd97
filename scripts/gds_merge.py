# GDS merge

import argparse
import fnmatch
import re
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layout.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True, help="KLayout technology of the kit, for its LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' and macros' LEFs")
parser.add_argument("--gds", action="append", required=True, help="GDS libraries of the cells")
parser.add_argument("--empty", action="append", default=[], help="pattern of masters that have no GDS and stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def say(text):
    print(f"gds: {text}", flush=True)


def fail(text):
    print(f"gds: FAIL {text}", flush=True)
    sys.exit(1)


# Read the DEF with every LEF named in full
# The technology's own list counts LEF paths from the DEF's folder, and a DEF read elsewhere then loses its
# vias with only a warning, so the list is replaced here.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.produce_regions = False
config.produce_placement_blockages = False
pin_suffix = config.pins_suffix
options.lefdef_config = config
layout = db.Layout()
say(f"reading {args.def_file}")
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gave {len(tops)} top cells")
top = tops[0]
say(f"top cell {top.name}, database unit {layout.dbu:g} um")

# Collect the masters that the LEFs define
masters = set()
for lef in args.lef:
    with open(lef) as text:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))

# Replace each master's LEF view by its GDS
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append((path, library))
    say(f"read {path}: {library.cells()} cells")

used = [cell for cell in layout.each_cell() if cell.name in masters]
replaced, emptied = 0, []
for cell in used:
    source = next((library.cell(cell.name) for _, library in libraries if library.has_cell(cell.name)), None)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
        replaced += 1
    elif any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.empty):
        emptied.append(cell.name)
    else:
        fail(f"{cell.name} is in no GDS library and not allowed empty")
say(f"{replaced} masters taken from GDS, {len(emptied)} left empty: {' '.join(emptied) or 'none'}")

# Count the vias that the DEF's wiring places
# A via name follows a point in NETS and SPECIALNETS, optionally repeated by DO and BY.
wanted = Counter()
section = None
via_use = re.compile(r"\)\s+([A-Za-z_][^\s();]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
keywords = {"NEW", "RECT", "VIRTUAL", "MASK"}
with open(args.def_file) as text:
    for line in text:
        if line.startswith(("NETS", "SPECIALNETS")):
            section = line.split()[0]
        elif line.startswith("END ") and section and line.split()[1] == section:
            section = None
        elif section and ")" in line:
            for name, columns, rows in via_use.findall(line):
                if name not in keywords:
                    wanted[name] += int(columns or 1) * int(rows or 1)

# Hold the vias in the GDS to the DEF's
found = Counter()
via_cells = {}
for name in wanted:
    for candidate in (f"VIA_{name}", name):
        if layout.has_cell(candidate):
            via_cells[layout.cell(candidate).cell_index()] = name
            break
for instance in top.each_inst():
    name = via_cells.get(instance.cell_index)
    if name:
        found[name] += instance.size()
missing = {name: count - found[name] for name, count in wanted.items() if found[name] != count}
if missing:
    fail("vias differ from the DEF: " + ", ".join(f"{name} {count:+d}" for name, count in sorted(missing.items())[:10]))
say(f"{sum(found.values())} vias of {len(wanted)} kinds, as in the DEF")

# Copy the port pins to the drawn purpose
# The kit's deck reads only drawn metal, and a port's shape sits on the pin purpose alone.
drawn = {layout.get_info(index).name: index for index in layout.layer_indexes() if layout.get_info(index).name}
copied = 0
for name, index in list(drawn.items()):
    if pin_suffix and name.endswith(pin_suffix) and name[:-len(pin_suffix)] in drawn:
        top.shapes(drawn[name[:-len(pin_suffix)]]).insert(top.shapes(index))
        copied += top.shapes(index).size()
say(f"{copied} port shapes copied to the drawn metal")

# Write the merged GDS
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
say(f"wrote {args.out}")
