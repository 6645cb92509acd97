#!/usr/bin/env python3
"""Cases of scripts/check_spares.py on small DEFs"""

import argparse
import copy
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_spares.py")
LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
UNITS = 1000
SITE = 54
ROW = 270
CHECKS = ("count", "distance", "mix", "state", "place")

# One spare group, as the ECO places it
GROUP = [("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x1"), ("nor2_0", "NOR2x1"), ("nor2_1", "NOR2x1"),
         ("inv_0", "INVx2"), ("inv_1", "INVx2"), ("buf_0", "BUFx4"), ("aoi21_0", "AOI21x1"),
         ("oai21_0", "OAI21x1"), ("xor2_0", "XOR2x1"), ("sdfh_0", "SDFHx1"), ("tielo_0", "TIELOx1"),
         ("tiehi_0", "TIEHIx1")]
GROUP_CENTRES = {1: (35000, 40000), 2: (70000, 40000)}
SRAM_ORIGIN = (100000, 8000)

# Clock tree cells in the spare rows, between the groups
CLOCK_CELLS = [("clkbuf_0_clk", "BUFx4", 50004, 39690, "FS"), ("clkbuf_leaf_0_clk", "BUFx4", 45036, 39960, "N"),
               ("u_icg", "ICGx1", 55026, 39960, "N")]
LEAF_OF_GROUP = {1: "clknet_leaf_0_clk", 2: "clknet_gated_0"}


def read_lef_cells(lef_dir):
    """Size and signal pin directions of each master"""
    cells = {}
    for file_name in LEF_FILES:
        path = os.path.join(lef_dir, file_name)
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    cells[macro] = {"size": None, "pins": {}}
                elif macro and fields[0] == "SIZE":
                    cells[macro]["size"] = (round(float(fields[1]) * UNITS), round(float(fields[3]) * UNITS))
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                elif macro and pin and fields[0] == "DIRECTION":
                    if pin not in ("VDD", "VSS"):
                        cells[macro]["pins"][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return cells


def lvt(master):
    return f"{master}_ASAP7_75t_L"


def spare_name(group, cell):
    # Group 2's inverters carry bracketed names, which DEF escapes
    if group == 2 and cell.startswith("inv_"):
        return f"spare_2_inv\\[{cell[-1]}\\]"
    return f"spare_{group}_{cell}"


def base_design(cells):
    components = []
    nets = {}

    # Place the SRAM, its keep-out to the east of the logic
    components.append({"name": "u_sram0", "master": "fakeram_256x128", "status": "FIXED",
                       "x": SRAM_ORIGIN[0], "y": SRAM_ORIGIN[1], "orient": "N"})

    # Fill the function rows, leaving the two spare rows free
    index = 0
    for row in range(126, 171):
        y = row * ROW
        if 39420 <= y < 40770:
            continue
        for column in range(62):
            master = lvt("INVx1") if (row + column) % 2 else lvt("NAND2xp5")
            components.append({"name": f"f_{index}", "master": master, "status": "PLACED",
                               "x": 27000 + column * 810, "y": y, "orient": "N" if row % 2 else "FS"})
            index += 1

    # Add fill, tap and decap cells far from every group
    for offset, master in enumerate(["TAPCELL_ASAP7_75t_L", "FILLER_ASAP7_75t_L", "DECAPx1_ASAP7_75t_L"]):
        components.append({"name": f"phys_{offset}", "master": master, "status": "PLACED",
                           "x": 5022 + offset * 540, "y": 90180, "orient": "N", "source": "DIST"})

    # Chain the first function cells so that the nets section has function nets
    nets["in_data"] = [("PIN", "in_data"), ("f_0", "A")]
    for number in range(40):
        nets[f"f_net_{number}"] = [(f"f_{number}", "Y"), (f"f_{number + 1}", "A")]

    # Build a clock tree with a buffered leaf and a gated leaf
    for name, master, x, y, orient in CLOCK_CELLS:
        components.append({"name": name, "master": lvt(master), "status": "PLACED", "x": x, "y": y,
                           "orient": orient})
    nets["clk"] = [("PIN", "clk"), ("clkbuf_0_clk", "A")]
    nets["clknet_0_clk"] = [("clkbuf_0_clk", "Y"), ("clkbuf_leaf_0_clk", "A"), ("u_icg", "CLK")]
    nets["clknet_leaf_0_clk"] = [("clkbuf_leaf_0_clk", "Y")]
    nets["clknet_gated_0"] = [("u_icg", "GCLK")]
    nets["clock_enable"] = [("PIN", "clock_enable"), ("u_icg", "ENA")]
    nets["scan_en"] = [("PIN", "scan_en"), ("u_icg", "SE")]

    # Place each group in two rows around its centre and tie every input to the group's TIELO
    # The flop's clock goes to a clock leaf instead.
    for group, (centre_x, centre_y) in GROUP_CENTRES.items():
        tie_net = [(spare_name(group, "tielo_0"), "L")]
        rows = [GROUP[:7], GROUP[7:]]
        for row_index, row_cells in enumerate(rows):
            width = sum(cells[lvt(master)]["size"][0] for cell, master in row_cells)
            x = (centre_x - width // 2) // SITE * SITE
            y = 39690 + row_index * ROW
            for cell, master in row_cells:
                name = spare_name(group, cell)
                components.append({"name": name, "master": lvt(master), "status": "PLACED", "x": x, "y": y,
                                   "orient": "FS" if row_index == 0 else "N"})
                x += cells[lvt(master)]["size"][0]
                if master.startswith("SDF"):
                    nets[LEAF_OF_GROUP[group]].append((name, "CLK"))
                if not master.startswith("TIE"):
                    tie_net += [(name, pin) for pin, direction in sorted(cells[lvt(master)]["pins"].items())
                                if direction == "INPUT" and not (master.startswith("SDF") and pin == "CLK")]
        nets[f"spare_{group}_tie_lo"] = tie_net
    return components, nets


def group_centre(components, cells, group):
    points = []
    for component in components:
        if re.match(rf"spare_{group}_", component["name"].replace("\\", "")):
            width, height = cells[component["master"]]["size"]
            points.append((component["x"] + width / 2, component["y"] + height / 2))
    return sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)


def write_def(path, components, nets, garbage=None, without_nets=False):
    """garbage: (section, line) written ahead of that section's sixth statement"""
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN hsinchu_reg ;\n")
        handle.write(f"UNITS DISTANCE MICRONS {UNITS} ;\nDIEAREA ( 0 0 ) ( 140000 100000 ) ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for number, component in enumerate(components):
            if garbage and garbage[0] == "COMPONENTS" and number == 5:
                handle.write(garbage[1] + "\n")
            source = f"+ SOURCE {component['source']} " if "source" in component else ""
            if component["status"] == "UNPLACED":
                placement = "+ UNPLACED"
            else:
                placement = f"+ {component['status']} ( {component['x']} {component['y']} ) {component['orient']}"
            handle.write(f"    - {component['name']} {component['master']} {source}{placement} ;\n")
        handle.write("END COMPONENTS\n")
        ports = sorted({pin for connections in nets.values() for instance, pin in connections if instance == "PIN"})
        handle.write(f"PINS {len(ports)} ;\n")
        for port in ports:
            handle.write(f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL ;\n")
        handle.write("END PINS\n")
        if not without_nets:
            handle.write(f"NETS {len(nets)} ;\n")
            for number, (name, connections) in enumerate(nets.items()):
                if garbage and garbage[0] == "NETS" and number == 5:
                    handle.write(garbage[1] + "\n")
                pins = [f"( {instance} {pin} )" for instance, pin in connections]
                handle.write(f"    - {name} {' '.join(pins[:4])}")
                for start in range(4, len(pins), 4):
                    handle.write(f"\n      {' '.join(pins[start:start + 4])}")
                # Give the tie nets wires, as the router leaves them
                if name.endswith("tie_lo"):
                    handle.write(" + USE SIGNAL\n      + ROUTED M2 ( 30000 39825 ) ( 31000 * )\n"
                                 "      NEW M1 ( 30000 39825 ) VIA12 ;\n")

                # Mark the clock nets both on the connection line and on a line of their own
                elif name in ("clk", "hclk") or name.startswith("clknet_0"):
                    handle.write(" + USE CLOCK + NONDEFAULTRULE CTS_NDR_0\n      + ROUTED M2 ( 50000 39825 ) "
                                 "( 51000 * )\n      NEW M1 ( 50000 39825 ) VIA12 ;\n")
                elif name.startswith("clknet_"):
                    handle.write("\n      + ROUTED M2 ( 45000 40095 ) ( 46000 * )\n      + USE CLOCK ;\n")
                else:
                    handle.write(" + USE SIGNAL ;\n")
            handle.write("END NETS\n")
        handle.write("END DESIGN\n")


def move_pin(nets, connection, target):
    for connections in nets.values():
        if connection in connections:
            connections.remove(connection)
    if target:
        nets.setdefault(target, []).append(connection)


def find(components, name):
    return next(component for component in components if component["name"] == name)


def cases(cells):
    """name, edit of the design, expected failing check (None for a pass), expected line"""

    def too_few(components, nets):
        extra = [dict(component, name=f"x_{number}") for number, component in
                 enumerate(c for c in components if c["name"].startswith("f_"))][:1000]
        components.extend(extra)
    yield "too few spares", too_few, "count", r"26 spare cells against 3,483 function cells, 0\.75%"

    def far_cell(components, nets):
        centre_x, centre_y = group_centre(components, cells, 1)
        width, height = cells[lvt("INVx1")]["size"]
        components.append({"name": "f_far", "master": lvt("INVx1"), "status": "PLACED",
                           "x": round(centre_x - 30000 - width / 2), "y": round(centre_y - height / 2),
                           "orient": "N"})
    yield "cell 30 um from every group", far_cell, "distance", r"worst f_far at 30\.0\d um from group 1"

    def no_xor(components, nets):
        components.remove(find(components, "spare_2_xor2_0"))
        for pin in ("A", "B"):
            move_pin(nets, ("spare_2_xor2_0", pin), None)
    yield "group without an XOR", no_xor, "mix", r"group 2 has no XOR2/XNOR2"

    def input_open(components, nets):
        move_pin(nets, ("spare_1_nand2_0", "B"), None)
    yield "spare input unconnected", input_open, "state", r"spare_1_nand2_0 B \(input\) is on no net"

    def input_on_function_net(components, nets):
        move_pin(nets, ("spare_1_nor2_0", "A"), "f_net_5")
    yield "spare input on a function net", input_on_function_net, "state", \
        r"spare_1_nor2_0 A is on net f_net_5, which no tie cell of group 1 drives"

    def input_other_group(components, nets):
        move_pin(nets, ("spare_2_oai21_0", "B"), "spare_1_tie_lo")
    yield "spare input tied by another group", input_other_group, "state", \
        r"spare_2_oai21_0 B is on net spare_1_tie_lo, which no tie cell of group 2 drives"

    def clock_on_clock_port(components, nets):
        move_pin(nets, ("spare_1_sdfh_0", "CLK"), "clk")
    yield "spare flop clock on the clock port", clock_on_clock_port, "state", \
        r"spare_1_sdfh_0 CLK is on net clk, which is driven by port clk directly, so it is on no clock leaf of clk"

    def clock_tied_low(components, nets):
        move_pin(nets, ("spare_1_sdfh_0", "CLK"), "spare_1_tie_lo")
    yield "spare flop clock tied low", clock_tied_low, "state", \
        r"spare_1_sdfh_0 CLK is on net spare_1_tie_lo, which is not marked USE CLOCK " \
        r"\(driven by TIELOx1 spare_1_tielo_0 L\)"

    # Net f_net_5 is driven by an inverter, so only its USE SIGNAL mark tells it from a clock leaf
    def clock_on_data_net(components, nets):
        move_pin(nets, ("spare_2_sdfh_0", "CLK"), "f_net_5")
    yield "spare flop clock on a data net", clock_on_data_net, "state", \
        r"spare_2_sdfh_0 CLK is on net f_net_5, which is not marked USE CLOCK \(driven by INVx1 f_5 Y\)"

    def clock_of_other_port(components, nets):
        components.append({"name": "clkbuf_leaf_0_hclk", "master": lvt("BUFx4"), "status": "PLACED",
                           "x": 40014, "y": 39960, "orient": "N"})
        nets["hclk"] = [("PIN", "hclk"), ("clkbuf_leaf_0_hclk", "A")]
        nets["clknet_leaf_0_hclk"] = [("clkbuf_leaf_0_hclk", "Y")]
        move_pin(nets, ("spare_1_sdfh_0", "CLK"), "clknet_leaf_0_hclk")
    yield "spare flop clock on a leaf of another clock", clock_of_other_port, "state", \
        r"spare_1_sdfh_0 CLK is on net clknet_leaf_0_hclk, whose tree reaches port hclk, not clk"

    def clock_from_spare(components, nets):
        move_pin(nets, ("spare_1_sdfh_0", "CLK"), "clknet_spare_1")
        nets["clknet_spare_1"].insert(0, ("spare_1_buf_0", "Y"))
    yield "spare flop clock from a spare buffer", clock_from_spare, "state", \
        r"spare_1_sdfh_0 CLK is on net clknet_spare_1, which is driven by spare BUFx4 spare_1_buf_0 Y"

    def enable_on_clock(components, nets):
        move_pin(nets, ("spare_2_sdfh_0", "SE"), "clknet_gated_0")
    yield "spare flop SE on a clock leaf", enable_on_clock, "state", \
        r"spare_2_sdfh_0 SE is on net clknet_gated_0, which no tie cell of group 2 drives"

    def output_drives_function(components, nets):
        nets["spare_fix"] = [("spare_2_buf_0", "Y"), ("f_100", "A")]
    yield "spare output drives a function cell", output_drives_function, "state", \
        r"spare_2_buf_0 Y drives function pin f_100 A"

    def tie_drives_function(components, nets):
        nets["spare_1_tie_lo"].append(("f_101", "B"))
    yield "tie net reaches a function cell", tie_drives_function, "state", \
        r"spare_1_tielo_0 L drives function pin f_101 B"

    def over_sram(components, nets):
        find(components, "spare_2_tiehi_0").update(x=108000, y=40230)
    yield "spare over the SRAM", over_sram, "place", r"spare_2_tiehi_0 at \(108\.000, 40\.230\) um overlaps u_sram0"

    def in_halo(components, nets):
        width = cells[lvt("TIEHIx1")]["size"][0]
        find(components, "spare_2_tiehi_0").update(x=SRAM_ORIGIN[0] - 540 - width)
    yield "spare in the SRAM halo", in_halo, "place", r"spare_2_tiehi_0 at \(99\.298, .*overlaps u_sram0 grown by 1\.08 um"

    def unplaced(components, nets):
        find(components, "spare_1_inv_0").update(status="UNPLACED")
    yield "spare not placed", unplaced, "place", r"spare_1_inv_0 is not placed"

    yield "component line not understood", ("COMPONENTS", "    PLACED ( 1 2 ) N ;"), "check_spares", \
        r"line not understood: PLACED \( 1 2 \) N"
    yield "net line not understood", ("NETS", "      ( f_7 A ) + USE SIGNAL ;"), "check_spares", \
        r"line not understood: \( f_7 A \)"
    yield "no nets section", "without_nets", "check_spares", r"no NETS section"
    yield "missing DEF", "missing", "check_spares", r"DEF .*missing\.def not found"


def run_case(folder, lef_dir, name):
    list_path = os.path.join(folder, f"{name}.list")
    command = [sys.executable, CHECK, "--def", os.path.join(folder, f"{name}.def"), "--list", list_path]
    for file_name in LEF_FILES:
        command += ["--lef", os.path.join(lef_dir, file_name)]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, f"{name}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result, list_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "spare_cases"), help="folder for the DEFs")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
    args = parser.parse_args()
    for file_name in LEF_FILES:
        if not os.path.isfile(os.path.join(args.lef_dir, file_name)):
            print(f"spare_cases: FAIL LEF {file_name} not found in {args.lef_dir}")
            return 1
    os.makedirs(args.build, exist_ok=True)
    cells = read_lef_cells(args.lef_dir)
    base = base_design(cells)

    misses = 0
    all_cases = [("good design", None, None, r"check_spares: PASS all 5 checks")] + list(cases(cells))
    for title, edit, expected_check, expected_line in all_cases:
        name = re.sub(r"\W+", "_", title)
        components, nets = copy.deepcopy(base)
        garbage = None
        without_nets = False
        if callable(edit):
            edit(components, nets)
        elif isinstance(edit, tuple):
            garbage = edit
        elif edit == "without_nets":
            without_nets = True
        if edit != "missing":
            write_def(os.path.join(args.build, f"{name}.def"), components, nets, garbage, without_nets)
        else:
            name = "missing"
        result, list_path = run_case(args.build, args.lef_dir, name)
        lines = result.stdout.splitlines()

        # Compare the exit status, the named line and the set of failed checks
        failed = {line.split(":")[0] for line in lines if re.match(rf"({'|'.join(CHECKS)}): FAIL", line)}
        if expected_check is None:
            matched = [line for line in lines if re.search(expected_line, line)]
            good = result.returncode == 0 and matched and not failed and os.path.isfile(list_path)
        else:
            matched = [line for line in lines
                       if line.startswith(f"{expected_check}: FAIL") and re.search(expected_line, line)]
            expected_failed = set() if expected_check == "check_spares" else {expected_check}
            good = result.returncode == 1 and matched and failed == expected_failed \
                and not os.path.exists(list_path)
        shown = matched[0] if matched else (lines[-1] if lines else result.stderr.strip()[-200:])
        print(f"{'PASS' if good else 'MISS'} {title}: exit {result.returncode}; {shown}", flush=True)
        misses += not good
    print(f"spare_cases: {'PASS' if not misses else 'FAIL'} {len(all_cases)} cases, {misses} differ")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
