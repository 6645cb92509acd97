#!/usr/bin/env python3
"""Next-state cones of changed registers, as edits of a routed design

Reads the netlist synthesized from the patched RTL and the routed netlist of the release, and writes a Tcl
file of the cells, nets and connections that give each named register the next-state cone of the new
netlist. A cone runs back to register outputs, clock-gate outputs, macro outputs and input ports, which
the routed design holds under the same names. Registers that the routed design lacks are created, with
the scan twin of their synthesized cell.
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
SCAN_TWIN = re.compile(r"^DFF([HL])QNx([1-3])_(ASAP7_75t_[A-Z]+)$")
DRIVE = re.compile(r"^(.+)x(\d+)_(ASAP7_75t_[A-Z]+)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"cones: {text}", flush=True)


def plain(name):
    # Drop the escape and keep the name as the database spells it
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_name(name):
    # Registers keep their RTL name up to the synthesis suffix
    return name.split("$", 1)[0]


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise CheckError(f"{path}: cell {name} of unknown master {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise CheckError(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise CheckError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split(");", 1)[1]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire") or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.read_port(words[0], words[1])
                continue
            if words[0] == "assign":
                raise CheckError(f"{path}: assignments are not read: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise CheckError(f"{path}: statement not understood: {statement[:80]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)", connections):
                net = plain(net)
                if not net:
                    continue
                if net.startswith("{") or "'" in net:
                    raise CheckError(f"{path}: {name} pin {pin} has a constant or concatenation: {net}")
                pins[pin] = net
            self.cells[plain(name)] = (master, pins)

    def read_port(self, direction, declaration):
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declaration.strip())
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction
        else:
            self.ports[declaration.strip()] = direction


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the release")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--register", action="append", required=True, help="register whose cone changes")
    parser.add_argument("--prefix", default="eco1", help="start of the new cells' and nets' names")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    say(f"reading {arguments.synth}")
    new = Netlist(arguments.synth, directions)
    say(f"reading {arguments.routed}")
    old = Netlist(arguments.routed, directions)
    say(f"{len(new.cells)} cells in the new netlist, {len(old.cells)} in the routed one")

    # Index the registers of both netlists by their RTL names
    def registers(netlist):
        index = {}
        for name, (master, _) in netlist.cells.items():
            if SEQUENTIAL.match(master) and not master.startswith("fakeram"):
                key = base_name(name)
                if key in index:
                    raise CheckError(f"{netlist.path}: two registers named {key}")
                index[key] = name
        return index

    new_registers = registers(new)
    old_registers = registers(old)

    # Resolve the registers named on the command line
    changed = []
    for wanted in arguments.register:
        key = base_name(wanted)
        if key not in new_registers:
            raise CheckError(f"register {wanted} is not in {arguments.synth}")
        changed.append(key)

    edits_cells = []
    edits_nets = []
    edits_pins = []
    net_map = {}
    cell_map = {}
    counter = {"cell": 0, "net": 0}

    def unit_of(name):
        return name.split(".", 1)[0] + "." if "." in name else ""

    def new_net(unit):
        name = f"{unit}{arguments.prefix}_net{counter['net']}"
        counter["net"] += 1
        edits_nets.append(name)
        return name

    # Create the registers that the routed design lacks
    created = {}
    for key in changed:
        if key in old_registers:
            continue
        name = new_registers[key]
        master, pins = new.cells[name]
        match = SCAN_TWIN.match(master)
        if not match:
            raise CheckError(f"new register {name} is a {master}, which has no scan twin")
        scan_master = f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}"
        clock_driver = new.drivers.get(pins["CLK"])
        if clock_driver is None:
            raise CheckError(f"new register {name} has an undriven clock")
        gate = clock_driver[0] if clock_driver[0] else clock_driver[1]
        edits_cells.append((name, scan_master, "register", gate))
        created[key] = name
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                net_map[net] = new_net(unit_of(name))
                edits_pins.append((name, pin, net_map[net]))
        say(f"new register {name} as {scan_master}, clocked behind {gate}")

    # Map a net of the new netlist to the routed design, copying the logic that drives it
    def map_net(net):
        if net in net_map:
            return net_map[net]
        if net not in new.drivers:
            raise CheckError(f"net {net} of the new netlist has no driver")
        driver, pin = new.drivers[net]
        if driver == "":
            net_map[net] = port_net(net)
            return net_map[net]
        master, pins = new.cells[driver]
        if SEQUENTIAL.match(master):
            key = base_name(driver)
            if master.startswith("ICG") or master.startswith("fakeram"):
                target = driver
                if target not in old.cells:
                    raise CheckError(f"{driver} feeds a cone but is not in the routed design")
            else:
                if key not in old_registers:
                    raise CheckError(f"register {driver} feeds a cone but is not in the routed design")
                target = old_registers[key]
            old_net = old.cells[target][1].get(pin)
            if old_net is None:
                raise CheckError(f"pin {pin} of {target} is not connected in the routed design")
            net_map[net] = old_net
            return old_net
        # A buffer only drives; its copy would load the cone's leaves for nothing
        if master.startswith("BUF"):
            inputs = [net for pin, net in pins.items() if directions[master][pin] != "OUTPUT"]
            net_map[net] = map_net(inputs[0])
            return net_map[net]
        copy_cell(driver)
        return net_map[net]

    def port_net(port):
        if port not in old.ports:
            raise CheckError(f"port {port} is not in the routed design")
        loads = old.loads.get(port, [])
        if len(loads) == 1 and old.cells[loads[0][0]][0].startswith("BUF"):
            buffer_outputs = [net for pin, net in old.cells[loads[0][0]][1].items()
                              if directions[old.cells[loads[0][0]][0]][pin] == "OUTPUT"]
            return buffer_outputs[0]
        return port

    def smallest(master):
        # Copies start at the smallest drive that the flow allows, so that they load the leaves little
        match = DRIVE.match(master)
        if not match:
            return master
        function, suffix = match.group(1), match.group(3)
        drives = [int(other.group(2)) for other in map(DRIVE.match, directions)
                  if other and other.group(1) == function and other.group(3) == suffix]
        return f"{function}x{min(drives)}_{suffix}"

    def copy_cell(name):
        if name in cell_map:
            return
        master, pins = new.cells[name]
        sized = smallest(master)
        if set(directions[sized]) != set(directions[master]):
            raise CheckError(f"{sized} and {master} differ in their pins")
        unit = unit_of(name)
        copy = f"{unit}{arguments.prefix}_cell{counter['cell']}"
        counter["cell"] += 1
        cell_map[name] = copy
        edits_cells.append((copy, sized, "logic", name))
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                if net not in net_map:
                    net_map[net] = new_net(unit)
                edits_pins.append((copy, pin, net_map[net]))
        for pin, net in pins.items():
            if directions[master][pin] != "OUTPUT":
                edits_pins.append((copy, pin, map_net(net)))

    # Give each changed register its new cone
    for key in changed:
        name = new_registers[key]
        master, pins = new.cells[name]
        target = created.get(key, old_registers.get(key))
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT" or pin == "CLK":
                continue
            edits_pins.append((target, pin, map_net(net)))
        say(f"cone of {target}: {pin} from {map_net(pins['D'])}")

    # Write the edits
    logic = [cell for cell in edits_cells if cell[2] == "logic"]
    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {arguments.synth} and {arguments.routed}\n")
        handle.write("# Cells: name master kind source\n")
        handle.write("set eco_cells {\n")
        for cell in edits_cells:
            handle.write("  {" + " ".join("{%s}" % field for field in cell) + "}\n")
        handle.write("}\n# Nets to create\nset eco_nets {\n")
        for net in edits_nets:
            handle.write("  {%s}\n" % net)
        handle.write("}\n# Connections: instance pin net\nset eco_pins {\n")
        for inst, pin, net in edits_pins:
            handle.write("  {{%s} %s {%s}}\n" % (inst, pin, net))
        handle.write("}\n")
    say(f"{len(created)} new registers, {len(logic)} logic cells, {len(edits_nets)} new nets, "
        f"{len(edits_pins)} connections written to {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
