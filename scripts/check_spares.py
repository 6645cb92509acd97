#!/usr/bin/env python3
"""Spare cell check of a routed DEF"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"(?:^|[./])spare_(\d+)_([^./]+)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}

# Each group must hold one cell of every kind below
KINDS = [
    ("NAND2", re.compile(r"^NAND2")),
    ("NOR2", re.compile(r"^NOR2")),
    ("INV", re.compile(r"^INV")),
    ("BUF", re.compile(r"^BUF")),
    ("AOI/OAI", re.compile(r"^(AOI|OAI)")),
    ("XOR2/XNOR2", re.compile(r"^(XOR2|XNOR2)")),
    ("scan flop", re.compile(r"^SDF")),
    ("tie", re.compile(r"^(TIELO|TIEHI)")),
]
TIE = re.compile(r"^(TIELO|TIEHI)")

# Clock tree cells and the pins that carry the clock through them
LEAF_DRIVERS = [(re.compile(r"^(BUF|INV|CKINV)"), "A", "Y"), (re.compile(r"^ICG"), "CLK", "GCLK")]
MAX_TREE_DEPTH = 100

# Fast path for the usual one-line component
COMPONENT_LINE = re.compile(
    r"^- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;$")
COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "HALO", "ROUTEHALO", "PROPERTY",
                      "MASKSHIFT", "GENERATE", "FOREIGN"}


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def base_name(master):
    return FLAVOUR_SUFFIX.sub("", master)


def number(value):
    return f"{value:,}"


# LEF reading

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} not found")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) >= 2:
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[fields[1]] = macro
                    macro_name = fields[1]
                    pin = None
                elif macro is None:
                    continue
                elif fields[0] == "END" and len(fields) >= 2 and fields[1] == macro_name:
                    macro = None
                elif fields[0] == "PIN" and len(fields) >= 2:
                    pin = {"direction": "", "use": "SIGNAL"}
                    macro["pins"][fields[1]] = pin
                    pin_name = fields[1]
                elif pin is not None and fields[0] == "END" and len(fields) >= 2 and fields[1] == pin_name:
                    pin = None
                elif pin is not None and fields[0] == "DIRECTION":
                    pin["direction"] = fields[1]
                elif pin is not None and fields[0] == "USE":
                    pin["use"] = fields[1].rstrip(";")
                elif pin is None and fields[0] == "CLASS":
                    macro["class"] = " ".join(field for field in fields[1:] if field != ";")
                elif pin is None and fields[0] == "SIZE":
                    if len(fields) < 4 or fields[2] != "BY":
                        raise CheckError(f"{path}: SIZE line of {macro_name} not understood: {line.strip()}")
                    macro["size"] = (float(fields[1]), float(fields[3]))
    return masters


# DEF reading

def parse_component(tokens, text):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise CheckError(f"component not understood: {text}")
    component = {"name": tokens[1], "master": tokens[2], "status": None, "x": 0, "y": 0, "orient": "N"}
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise CheckError(f"component not understood: {text}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in PLACEMENTS:
            if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] not in ORIENTATIONS:
                raise CheckError(f"component placement not understood: {text}")
            component["status"] = keyword
            component["x"] = int(tokens[index + 1])
            component["y"] = int(tokens[index + 2])
            component["orient"] = tokens[index + 4]
            index += 5
        elif keyword == "UNPLACED":
            component["status"] = "UNPLACED"
        elif keyword in COMPONENT_KEYWORDS:
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise CheckError(f"component keyword {keyword} not understood: {text}")
    return component


def read_def(path, is_spare):
    """Components in order, the connections of every net that reaches a spare or is marked USE CLOCK,
    and the names of the clock nets"""
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    units = None
    components = []
    spare_names = None
    declared = {}
    nets = {}
    clock_nets = set()
    net_use = None
    net_count = 0
    section = None
    statement = []
    connections = None
    in_attributes = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    declared[section] = int(stripped.split()[1])
                elif stripped.startswith("NETS "):
                    if spare_names is None:
                        raise CheckError(f"{path}:{line_number}: NETS comes ahead of COMPONENTS")
                    section = "NETS"
                    declared[section] = int(stripped.split()[1])
                continue
            if stripped == f"END {section}":
                if statement or connections is not None:
                    raise CheckError(f"{path}:{line_number}: {section} ends inside a statement")
                if section == "COMPONENTS":
                    spare_names = {component["name"] for component in components if is_spare(component["name"])}
                section = None
                continue

            # Components, one statement per line as a rule
            if section == "COMPONENTS":
                if not statement:
                    match = COMPONENT_LINE.match(stripped)
                    if match:
                        components.append({"name": match.group(1), "master": match.group(2),
                                           "status": match.group(3), "x": int(match.group(4)),
                                           "y": int(match.group(5)), "orient": match.group(6)})
                        continue
                    if not stripped.startswith("- "):
                        raise CheckError(f"{path}:{line_number}: line not understood: {stripped}")
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    try:
                        components.append(parse_component(text.split(), text))
                    except (IndexError, ValueError):
                        raise CheckError(f"{path}:{line_number}: component not understood: {text}")
                    except CheckError as error:
                        raise CheckError(f"{path}:{line_number}: {error}")
                continue

            # Nets: the connections stand ahead of the first '+', and the wires after it are skipped
            if connections is None:
                if not stripped.startswith("- "):
                    raise CheckError(f"{path}:{line_number}: line not understood: {stripped}")
                tokens = stripped.split()
                net_name = tokens[1]
                tokens = tokens[2:]
                connections = []
                in_attributes = False
                net_use = None
                net_count += 1
            elif in_attributes:
                if stripped.startswith("+"):
                    net_use = net_use or attribute_use(stripped.split())
                elif not stripped.startswith("NEW"):
                    raise CheckError(f"{path}:{line_number}: line not understood: {stripped}")
                tokens = []
            else:
                tokens = stripped.split()
            index = 0
            while index < len(tokens) and tokens[index] != ";":
                if tokens[index] == "+":
                    in_attributes = True
                    net_use = net_use or attribute_use(tokens[index:])
                    break
                end = index + 3
                if end < len(tokens) and tokens[end] == "+" and tokens[end + 1:end + 2] == ["SYNTHESIZED"]:
                    end += 2
                if tokens[index] != "(" or end >= len(tokens) or tokens[end] != ")":
                    raise CheckError(f"{path}:{line_number}: net connection not understood: {stripped}")
                connections.append((tokens[index + 1], tokens[index + 2]))
                index = end + 1
            if stripped.endswith(";"):
                if net_use == "CLOCK":
                    clock_nets.add(net_name)
                if net_use == "CLOCK" or any(instance in spare_names for instance, pin in connections):
                    nets[net_name] = connections
                connections = None

    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise CheckError(f"{path}: no {name} section")
    if section is not None:
        raise CheckError(f"{path}: {section} section has no END")
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    if len(components) != declared["COMPONENTS"]:
        raise CheckError(f"{path}: COMPONENTS declares {declared['COMPONENTS']}, {len(components)} read")
    if net_count != declared["NETS"]:
        raise CheckError(f"{path}: NETS declares {declared['NETS']}, {net_count} read")
    return units, components, nets, clock_nets, net_count


def attribute_use(tokens):
    """Value of a '+ USE' attribute among a net's attribute tokens"""
    for index in range(len(tokens) - 2):
        if tokens[index] == "+" and tokens[index + 1] == "USE":
            return tokens[index + 2]
    return None


# Geometry

def outline(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    left, bottom = component["x"], component["y"]
    return left, bottom, left + round(width * units), bottom + round(height * units)


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


class CentreGrid:
    """Group centres in square buckets, searched ring by ring outwards"""

    def __init__(self, centres, pitch):
        self.pitch = pitch
        self.buckets = defaultdict(list)
        for group, (x, y) in centres.items():
            self.buckets[(int(x // pitch), int(y // pitch))].append((x, y, group))
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.span = max(max(columns) - min(columns), max(rows) - min(rows)) + 1

    def nearest(self, x, y):
        column, row = int(x // self.pitch), int(y // self.pitch)
        best = (float("inf"), None)
        ring = 0
        while True:
            for key in self.ring_keys(column, row, ring):
                for centre_x, centre_y, group in self.buckets.get(key, ()):
                    distance = abs(centre_x - x) + abs(centre_y - y)
                    if distance < best[0]:
                        best = (distance, group)
            # A centre beyond this ring lies more than ring pitches away in x or y
            if best[0] <= ring * self.pitch or ring > self.span + abs(column) + abs(row):
                return best
            ring += 1

    @staticmethod
    def ring_keys(column, row, ring):
        if ring == 0:
            yield column, row
            return
        for offset in range(-ring, ring + 1):
            yield column + offset, row - ring
            yield column + offset, row + ring
        for offset in range(-ring + 1, ring):
            yield column - ring, row + offset
            yield column + ring, row + offset


# Checks

class Report:
    def __init__(self):
        self.failed = []

    def detail(self, check, lines, limit=20):
        for line in lines[:limit]:
            print(f"{check}: FAIL {line}", flush=True)
        if len(lines) > limit:
            print(f"{check}: FAIL ... and {len(lines) - limit} more", flush=True)

    def result(self, check, passed, text):
        print(f"{check}: {'PASS' if passed else 'FAIL'} {text}", flush=True)
        if not passed:
            self.failed.append(check)


def check_count(report, spares, function_cells, low, high):
    share = 100.0 * len(spares) / function_cells if function_cells else 0.0
    passed = function_cells > 0 and low <= share <= high
    report.result("count", passed, f"{number(len(spares))} spare cells against {number(function_cells)} "
                  f"function cells, {share:.2f}% (bounds {low:.2f}% to {high:.2f}%)")


def check_distance(report, centres, measured, unplaced, units, limit):
    if not centres:
        report.result("distance", False, "no placed spare group to measure from")
        return
    if unplaced:
        report.detail("distance", [f"{name} is not placed, so its distance can't be measured"
                                   for name in unplaced])
    grid = CentreGrid(centres, limit * units)
    worst = (-1.0, None, None)
    beyond = []
    for name, x, y in measured:
        distance, group = grid.nearest(x, y)
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > limit * units:
            beyond.append((distance, name, group))
    if not measured:
        report.result("distance", False, "no placed function cell to measure")
        return
    beyond.sort(reverse=True)
    report.detail("distance", [f"{name} is {distance / units:.2f} um from the nearest group centre "
                               f"(group {group})" for distance, name, group in beyond], limit=10)
    distance, name, group = worst
    report.result("distance", not beyond and not unplaced,
                  f"{number(len(measured))} function cells, {len(centres)} group centres, worst {name} "
                  f"at {distance / units:.2f} um from group {group} (limit {limit:.2f} um, "
                  f"{len(beyond)} beyond)")


def check_mix(report, groups, components):
    if not groups:
        report.result("mix", False, "no spare groups")
        return
    signatures = Counter()
    problems = []
    for group in sorted(groups):
        masters = Counter(base_name(components[index]["master"]) for index in groups[group])
        signatures[tuple(sorted(masters.items()))] += 1
        missing = [kind for kind, pattern in KINDS if not any(pattern.match(master) for master in masters)]
        if missing:
            held = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
            problems.append(f"group {group} has no {' and no '.join(missing)} (holds {held})")
    for signature, count in signatures.most_common():
        held = ", ".join(f"{count} {master}" for master, count in signature)
        print(f"mix: {count} group{'s' if count != 1 else ''} of {held}", flush=True)
    report.detail("mix", problems)
    report.result("mix", not problems, f"{len(groups)} groups, {len(groups) - len(problems)} with every kind "
                  f"({', '.join(kind for kind, pattern in KINDS)})")


def clock_leaf_problem(net, nets, clock_nets, clock_pin_net, master_of_all, masters, spare_group, clock):
    """Why a spare flop's clock net is no clock leaf of the clock port, or None where it is one"""
    leaf = True
    for _ in range(MAX_TREE_DEPTH):
        connections = nets.get(net, [])
        drivers = [(instance, pin) for instance, pin in connections
                   if instance == "PIN" or (instance in master_of_all and masters[master_of_all[instance]]
                                            ["pins"].get(pin, {}).get("direction") == "OUTPUT")]
        described = ", ".join(f"port {pin}" if instance == "PIN"
                              else f"{base_name(master_of_all[instance])} {instance} {pin}"
                              for instance, pin in drivers) or "nothing"
        if net not in clock_nets:
            where = "which" if leaf else f"whose tree reaches net {net}, which"
            return f"{where} is not marked USE CLOCK (driven by {described})"
        if len(drivers) != 1:
            return f"and clock net {net} is driven by {described}"
        instance, pin = drivers[0]
        if instance == "PIN":
            if leaf:
                return f"which is driven by port {pin} directly"
            if pin != clock:
                return f"whose tree reaches port {pin}, not {clock}"
            return None
        master = base_name(master_of_all[instance])
        through = [input_pin for pattern, input_pin, output_pin in LEAF_DRIVERS
                   if pattern.match(master) and pin == output_pin]
        if instance in spare_group or not through:
            kind = "spare " if instance in spare_group else ""
            where = "which" if leaf else f"whose tree reaches net {net}, which"
            return f"{where} is driven by {kind}{master} {instance} {pin}, not by a clock buffer, inverter " \
                   f"or clock gate"
        net = clock_pin_net.get((instance, through[0]))
        if net is None:
            return f"whose tree reaches {master} {instance}, with {through[0]} on no USE CLOCK net"
        leaf = False
    return f"whose tree is deeper than {MAX_TREE_DEPTH} cells"


def check_state(report, spares, components, masters, nets, clock_nets, clock):
    if not spares:
        report.result("state", False, "no spare cells")
        return
    spare_group = {components[index]["name"]: group for index, group in spares.items()}
    master_of = {components[index]["name"]: components[index]["master"] for index in spares}
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spare_group:
                pin_net[(instance, pin)] = net
    clock_pin_net = {connection: name for name in clock_nets for connection in nets[name]}
    members = {instance for connections in nets.values() for instance, pin in connections}
    master_of_all = {component["name"]: component["master"] for component in components
                     if component["name"] in members}

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        if instance not in master_of:
            return "FUNCTION"
        lef_pin = masters[master_of[instance]]["pins"].get(pin)
        return lef_pin["direction"] if lef_pin else "UNKNOWN"

    def describe(instance, pin):
        if instance == "PIN":
            return f"port {pin}"
        if instance in spare_group:
            return f"{instance} {pin} (group {spare_group[instance]})"
        return f"function pin {instance} {pin}"

    problems = []
    for (instance, pin) in pin_net:
        if direction(instance, pin) == "UNKNOWN":
            problems.append(f"net {pin_net[(instance, pin)]} names pin {pin} of {instance}, "
                            f"which {master_of[instance]} does not have")
    tied = open_outputs = clocks = 0
    tie_nets = set()
    for index, group in sorted(spares.items(), key=lambda item: (item[1], components[item[0]]["name"])):
        name = components[index]["name"]
        master = master_of[name]
        is_tie = bool(TIE.match(base_name(master)))
        for pin, lef_pin in sorted(masters[master]["pins"].items()):
            if lef_pin["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            others = [connection for connection in nets.get(net, []) if connection != (name, pin)]
            if lef_pin["direction"] == "OUTPUT":
                if not others:
                    open_outputs += 1
                    continue
                bad = [connection for connection in others
                       if not (is_tie and spare_group.get(connection[0]) == group
                               and direction(*connection) == "INPUT")]
                if not bad:
                    tie_nets.add(net)
                    continue
                function = [describe(*connection) for connection in bad
                            if connection[0] == "PIN" or connection[0] not in spare_group]
                if function:
                    problems.append(f"{name} {pin} drives {', '.join(function[:4])}"
                                    f"{' and more' if len(function) > 4 else ''} on net {net}")
                else:
                    problems.append(f"{name} {pin} is not open: net {net} also holds "
                                    f"{', '.join(describe(*connection) for connection in bad[:4])}")
                continue

            # Inputs, the flop's clock among them
            if net is None:
                problems.append(f"{name} {pin} ({lef_pin['direction'].lower()}) is on no net, so it floats")
                continue

            # Put a flop's clock on a clock leaf, since a tied clock pin leaves an unclocked register
            if lef_pin["use"] == "CLOCK" or pin == "CLK":
                problem = clock_leaf_problem(net, nets, clock_nets, clock_pin_net, master_of_all, masters,
                                             spare_group, clock)
                if problem:
                    problems.append(f"{name} {pin} is on net {net}, {problem}, so it is on no clock leaf "
                                    f"of {clock}")
                else:
                    clocks += 1
                continue
            drivers = [connection for connection in others if direction(*connection) == "OUTPUT"]
            by_tie = len(drivers) == 1 and spare_group.get(drivers[0][0]) == group \
                and TIE.match(base_name(master_of[drivers[0][0]]))
            if not by_tie:
                sources = [describe(*connection) for connection in others
                           if direction(*connection) in ("OUTPUT", "FUNCTION", "PORT")]
                problems.append(f"{name} {pin} is on net {net}, which no tie cell of group {group} drives "
                                f"alone (drivers and other cells: {', '.join(sources[:4]) or 'none'})")
                continue
            tied += 1
    report.detail("state", problems)
    report.result("state", not problems,
                  f"{number(tied)} spare inputs on their group's tie nets, {clocks} flop clock pins on clock "
                  f"leaf nets of {clock}, {number(open_outputs)} outputs open, {len(tie_nets)} tie nets")


def check_place(report, spares, components, masters, units, macro_names, halo):
    if not spares:
        report.result("place", False, "no spare cells")
        return
    halo_dbu = round(halo * units)
    macros = []
    for component in components:
        if component["master"] in macro_names and component["status"] in PLACEMENTS:
            left, bottom, right, top = outline(component, masters, units)
            macros.append((component["name"], (left - halo_dbu, bottom - halo_dbu,
                                               right + halo_dbu, top + halo_dbu)))
    problems = []
    if not macros:
        problems.append(f"no placed instance of {' or '.join(sorted(macro_names))} in the DEF")
    placed = 0
    for index in sorted(spares, key=lambda index: components[index]["name"]):
        component = components[index]
        if component["status"] not in PLACEMENTS:
            problems.append(f"{component['name']} is not placed")
            continue
        placed += 1
        box = outline(component, masters, units)
        for macro, keep_out in macros:
            if box[0] < keep_out[2] and box[2] > keep_out[0] and box[1] < keep_out[3] and box[3] > keep_out[1]:
                problems.append(f"{component['name']} at ({box[0] / units:.3f}, {box[1] / units:.3f}) um "
                                f"overlaps {macro} grown by {halo:.2f} um")
    report.detail("place", problems)
    report.result("place", not problems, f"{number(placed)} of {number(len(spares))} spares placed, "
                  f"checked against {len(macros)} macro{'s' if len(macros) != 1 else ''} grown by {halo:.2f} um")


def write_list(path, spares, components, units):
    with open(path, "w") as handle:
        handle.write("# instance master group x_um y_um orientation\n")
        for index, group in sorted(spares.items(), key=lambda item: (item[1], components[item[0]]["name"])):
            component = components[index]
            handle.write(f"{unescape(component['name'])} {component['master']} {group} "
                         f"{component['x'] / units:.3f} {component['y'] / units:.3f} {component['orient']}\n")


def run(args):
    masters = read_lefs(args.lef)
    print(f"check_spares: {len(masters)} masters read from {len(args.lef)} LEF files", flush=True)

    def is_spare(name):
        return bool(SPARE_NAME.search(unescape(name)))

    units, components, nets, clock_nets, net_count = read_def(args.def_file, is_spare)
    print(f"check_spares: {args.def_file}: {number(len(components))} components, {number(net_count)} nets, "
          f"{number(len(clock_nets))} of them marked USE CLOCK, {number(len(nets))} read on spare pins or clock "
          f"nets", flush=True)

    # Sort the cells into spares, function cells and the rest
    spares = {}
    groups = defaultdict(list)
    measured = []
    unplaced = []
    function_cells = 0
    left_out = Counter()
    for index, component in enumerate(components):
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"master {component['master']} of {component['name']} is in no LEF given")
        if master["size"] is None:
            raise CheckError(f"master {component['master']} has no SIZE in the LEF files")
        cell_class = master["class"]
        if not cell_class.startswith("CORE") or component["master"] in args.macro:
            left_out["macro or block"] += 1
            continue
        if any(word in cell_class for word in ("SPACER", "WELLTAP", "ANTENNACELL")) \
                or PHYSICAL_ONLY.match(component["master"]):
            left_out["fill, tap or decap"] += 1
            continue
        match = SPARE_NAME.search(unescape(component["name"]))
        if match:
            group = int(match.group(1))
            spares[index] = group
            groups[group].append(index)
            continue
        if component["status"] in PLACEMENTS:
            function_cells += 1
            measured.append((component["name"],) + centre(outline(component, masters, units)))
        else:
            unplaced.append(component["name"])
    print(f"check_spares: {number(len(spares))} spares in {len(groups)} groups, {number(function_cells)} placed "
          f"function cells, {len(unplaced)} unplaced; left out: "
          f"{', '.join(f'{number(count)} {kind}' for kind, count in sorted(left_out.items())) or 'none'}",
          flush=True)

    centres = {}
    for group, members in groups.items():
        boxes = [outline(components[index], masters, units) for index in members
                 if components[index]["status"] in PLACEMENTS]
        if boxes:
            points = [centre(box) for box in boxes]
            centres[group] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    report = Report()
    check_count(report, spares, function_cells, args.min_share, args.max_share)
    check_distance(report, centres, measured, unplaced, units, args.max_distance)
    check_mix(report, groups, components)
    check_state(report, spares, components, masters, nets, clock_nets, args.clock)
    check_place(report, spares, components, masters, units, set(args.macro), args.halo)

    if report.failed:
        print(f"check_spares: FAIL {len(report.failed)} of 5 checks failed ({', '.join(report.failed)})")
        return 1
    if args.list:
        write_list(args.list, spares, components, units)
        print(f"check_spares: spare list of {number(len(spares))} cells written to {args.list}")
    print("check_spares: PASS all 5 checks")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF; repeat")
    parser.add_argument("--macro", action="append", default=[], help="SRAM master; repeat")
    parser.add_argument("--halo", type=float, default=1.08, help="um added to each side of an SRAM")
    parser.add_argument("--min-share", type=float, default=0.8, help="percent of function cells")
    parser.add_argument("--max-share", type=float, default=1.2, help="percent of function cells")
    parser.add_argument("--max-distance", type=float, default=25.0, help="um, Manhattan")
    parser.add_argument("--clock", default="clk", help="clock port whose leaf nets take the spare flops' clocks")
    parser.add_argument("--list", help="spare list written when every check passes")
    args = parser.parse_args()
    args.macro = args.macro or ["fakeram_256x128"]

    # Remove a list left by an earlier run, so that a failed run leaves no stale hand-off view
    if args.list and os.path.exists(args.list):
        os.remove(args.list)
    if not args.lef:
        print("check_spares: FAIL no --lef given")
        return 1
    try:
        return run(args)
    except CheckError as error:
        print(f"check_spares: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
