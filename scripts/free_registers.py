#!/usr/bin/env python3
"""Free registers of two flat netlists"""

import argparse
import gzip
import re
import sys


class RewriteError(Exception):
    pass


# Liberty pin directions
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    token = re.compile(r'\b(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
                       r'|(\{)|(\})|\bdirection\s*:\s*"?(\w+)')
    stack = []
    cell = None
    for match in token.finditer(text):
        group, name, opening, closing, direction = match.groups()
        if group:
            stack.append((group, name.strip()))
            if group == "cell":
                cell = {"pins": {}, "sequential": False}
                cells[name.strip()] = cell
            elif group in ("ff", "latch", "statetable") and cell is not None:
                cell["sequential"] = True
        elif opening:
            stack.append(("other", ""))
        elif closing:
            if not stack:
                raise RewriteError(f"unbalanced braces in {path}")
            group, name = stack.pop()
            if group == "cell":
                cell = None
        elif direction and stack and cell is not None:
            group, name = stack[-1]
            if group in ("pin", "bus"):
                owner = [entry for entry in stack if entry[0] in ("pin", "bus")][0]
                cell["pins"].setdefault(owner[1], direction)


# Verilog netlist reading
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.)",
                   re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif word:
            tokens.append(("id", word))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", int(number)))
        elif symbol:
            tokens.append(("sym", symbol))
    return tokens


class Netlist:
    def __init__(self, path, top):
        self.path = path
        with open(path) as handle:
            tokens = tokenize(handle.read())
        self.position = 0
        self.tokens = tokens
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.wires = set()
        self.cells = {}
        self.order = []
        self.find_top(top)
        self.read_body()

    def error(self, message):
        raise RewriteError(f"{self.path}: {message}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            self.error(f"expected {value or kind}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token[1]

    def find_top(self, top):
        while self.position < len(self.tokens):
            if self.peek() == ("id", "module") and self.tokens[self.position + 1] == ("id", top):
                self.position += 2
                self.take("sym", "(")
                while self.peek() != ("sym", ")"):
                    self.ports.append(self.take("id"))
                    if self.peek() == ("sym", ","):
                        self.take()
                self.take("sym", ")")
                self.take("sym", ";")
                return
            self.position += 1
        self.error(f"module {top} not found")

    def read_range(self):
        if self.peek() != ("sym", "["):
            return None
        self.take()
        msb = self.take("num")
        self.take("sym", ":")
        lsb = self.take("num")
        self.take("sym", "]")
        return (msb, lsb)

    def read_body(self):
        while True:
            kind, value = self.peek()
            if (kind, value) == ("id", "endmodule"):
                return
            if kind != "id":
                self.error(f"unexpected {value!r} at token {self.position}")
            if value in ("input", "output", "inout", "wire"):
                self.read_declaration()
            elif value in ("assign", "module", "reg", "parameter", "localparam", "generate", "always"):
                self.error(f"statement '{value}' is not supported in a flat netlist")
            else:
                self.read_instance()

    def read_declaration(self):
        keyword = self.take("id")
        if keyword != "wire" and self.peek() == ("id", "wire"):
            self.take()
        width = self.read_range()
        while True:
            name = self.take("id")
            if keyword == "wire":
                self.wires.add(name)
            else:
                self.directions[name] = keyword
            if width:
                self.ranges[name] = width
            if self.peek() != ("sym", ","):
                break
            self.take()
        self.take("sym", ";")

    def read_reference(self):
        kind, value = self.peek()
        if kind == "const":
            self.take()
            return [("const", value)]
        if (kind, value) == ("sym", "{"):
            self.take()
            bits = []
            while True:
                bits += self.read_reference()
                if self.peek() != ("sym", ","):
                    break
                self.take()
            self.take("sym", "}")
            return bits
        name = self.take("id")
        if self.peek() == ("sym", "["):
            self.take()
            first = self.take("num")
            if self.peek() == ("sym", ":"):
                self.take()
                last = self.take("num")
                self.take("sym", "]")
                step = -1 if first >= last else 1
                return [(name, index) for index in range(first, last + step, step)]
            self.take("sym", "]")
            return [(name, first)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def read_instance(self):
        kind = self.take("id")
        if self.peek() == ("sym", "#"):
            self.error(f"parameters on instance of {kind} are not supported")
        name = self.take("id")
        self.take("sym", "(")
        pins = []
        while self.peek() != ("sym", ")"):
            self.take("sym", ".")
            pin = self.take("id")
            self.take("sym", "(")
            bits = [] if self.peek() == ("sym", ")") else self.read_reference()
            self.take("sym", ")")
            pins.append((pin, bits))
            if self.peek() == ("sym", ","):
                self.take()
        self.take("sym", ")")
        self.take("sym", ";")
        if name in self.cells:
            self.error(f"instance {name} appears twice")
        self.cells[name] = (kind, pins)
        self.order.append(name)


# Netlist writing
PLAIN = re.compile(r"[A-Za-z_][\w$]*\Z")


def identifier(name):
    return name if PLAIN.match(name) else "\\" + name + " "


def bit_text(bit):
    name, index = bit
    if name == "const":
        return index
    return identifier(name) if index is None else f"{identifier(name)}[{index}]"


def write_netlist(netlist, top, path, header):
    lines = [f"// {header}", f"module {identifier(top)} ("]
    lines.append(",\n".join("    " + identifier(port) for port in netlist.ports) + ");")
    for port in netlist.ports:
        width = netlist.ranges.get(port)
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f" {netlist.directions[port]}{span} {identifier(port)};")
    used = set()
    for name in netlist.order:
        for pin, bits in netlist.cells[name][1]:
            used.update(bit[0] for bit in bits if bit[0] != "const")
    for name in sorted(used - set(netlist.directions)):
        width = netlist.ranges.get(name)
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f" wire{span} {identifier(name)};")
    for name in netlist.order:
        kind, pins = netlist.cells[name]
        connections = []
        for pin, bits in pins:
            if len(bits) == 1:
                text = bit_text(bits[0])
            else:
                text = "{" + ", ".join(bit_text(bit) for bit in bits) + "}"
            connections.append(f".{pin}({text})")
        lines.append(f" {kind} {identifier(name)} (" + ",\n    ".join(connections) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Rewrite steps
def pin_direction(netlist, cells, kind, name, pin):
    if kind not in cells:
        netlist.error(f"cell type {kind} of {name} is in no library")
    direction = cells[kind]["pins"].get(pin)
    if direction is None:
        netlist.error(f"pin {pin} of {name} ({kind}) is in no library")
    return direction


def find_register(netlist, cells, register):
    # Match the name as written or with a suffix after '$', and take registers only, because tie cells
    # made for a register carry its name too
    found = [name for name in netlist.cells if name == register or name.startswith(register + "$")]
    registers = [name for name in found
                 if netlist.cells[name][0] in cells and cells[netlist.cells[name][0]]["sequential"]]
    if len(registers) > 1:
        netlist.error(f"register {register} matches {len(registers)} registers: {', '.join(registers)}")
    if found and not registers:
        netlist.error(f"{register} names no register: {', '.join(found)}")
    return registers[0] if registers else None


def remove_output(netlist, port):
    match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", port)
    name, index = match.group(1), match.group(2)
    if netlist.directions.get(name) != "output" or name not in netlist.ports:
        netlist.error(f"{name} is not an output port")
    width = netlist.ranges.get(name)
    if index is None:
        netlist.ports.remove(name)
        del netlist.directions[name]
        netlist.ranges.pop(name, None)
        renamed = {}
        bits = [(name, bit) for bit in range(min(width), max(width) + 1)] if width else [(name, None)]
        for bit in bits:
            renamed[bit] = (f"{name}.removed" if bit[1] is None else f"{name}[{bit[1]}].removed", None)
    else:
        index = int(index)
        if not width or index not in width:
            netlist.error(f"{port} is not the most or least significant bit of {name}")
        if width[0] == width[1]:
            netlist.error(f"{port} is the only bit of {name}; remove the port as a whole")
        step = -1 if width[0] > width[1] else 1
        netlist.ranges[name] = (width[0] + step, width[1]) if index == width[0] else (width[0], width[1] - step)
        renamed = {(name, index): (f"{name}[{index}].removed", None)}
    for new in renamed.values():
        if new[0] in netlist.wires or new[0] in netlist.directions:
            netlist.error(f"net name {new[0]} is taken")
    for cell in netlist.cells:
        kind, pins = netlist.cells[cell]
        netlist.cells[cell] = (kind, [(pin, [renamed.get(bit, bit) for bit in bits]) for pin, bits in pins])


def free_register(netlist, cells, instance, register):
    kind, pins = netlist.cells.pop(instance)
    netlist.order.remove(instance)
    freed = {}
    for pin, bits in pins:
        if pin_direction(netlist, cells, kind, instance, pin) != "output" or not bits:
            continue
        if len(bits) != 1 or bits[0][1] is not None or bits[0][0] in netlist.directions:
            netlist.error(f"output {pin} of {instance} is not a plain internal net")
        freed[bits[0]] = (f"{register}.{pin}", None)
    for cell in netlist.cells:
        cell_kind, cell_pins = netlist.cells[cell]
        netlist.cells[cell] = (cell_kind, [(pin, [freed.get(bit, bit) for bit in bits])
                                           for pin, bits in cell_pins])
    return sorted(port for port, index in freed.values())


def drop_unloaded(netlist, cells):
    drivers = {}
    loads = {}
    for name in netlist.cells:
        for pin, bits in netlist.cells[name][1]:
            direction = pin_direction(netlist, cells, netlist.cells[name][0], name, pin)
            table = drivers if direction == "output" else loads
            for bit in bits:
                if bit[0] != "const":
                    table.setdefault(bit, set()).add(name)
    observed = set()
    for port in netlist.ports:
        if netlist.directions[port] == "output":
            width = netlist.ranges.get(port)
            if width:
                observed.update((port, index) for index in range(min(width), max(width) + 1))
            else:
                observed.add((port, None))

    outputs_of = {}
    for bit, owners in drivers.items():
        for owner in owners:
            outputs_of.setdefault(owner, []).append(bit)
    pending = [name for name in netlist.cells if name in outputs_of]
    dropped = set()
    while pending:
        name = pending.pop()
        if name in dropped:
            continue
        if all(bit not in observed and not loads.get(bit) for bit in outputs_of[name]):
            dropped.add(name)
            for pin, bits in netlist.cells[name][1]:
                if pin_direction(netlist, cells, netlist.cells[name][0], name, pin) != "output":
                    for bit in bits:
                        if bit in loads:
                            loads[bit].discard(name)
                            pending.extend(drivers.get(bit, ()))
    # Name the registers among them, since a register without loads is left out of the proof
    for name in sorted(dropped):
        if cells[netlist.cells[name][0]]["sequential"]:
            print(f"free_registers: {netlist.path}: register {name} has no loads and is dropped", flush=True)
    for name in dropped:
        del netlist.cells[name]
    netlist.order = [name for name in netlist.order if name not in dropped]
    return len(dropped)


def main():
    parser = argparse.ArgumentParser(description="Replace named registers of two flat netlists by free inputs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--register", action="append", default=[],
                        help="a register of both netlists whose outputs become free inputs")
    parser.add_argument("--new-register", action="append", default=[],
                        help="a register of the second netlist alone whose outputs become free inputs")
    parser.add_argument("--remove-output", action="append", default=[],
                        help="an output port, or the end bit of an output bus, to remove")
    parser.add_argument("first_in")
    parser.add_argument("first_out")
    parser.add_argument("second_in")
    parser.add_argument("second_out")
    options = parser.parse_args()

    try:
        # Read the libraries and both netlists
        cells = {}
        for path in options.liberty:
            read_liberty(path, cells)
        print(f"free_registers: {len(cells)} library cells from {len(options.liberty)} files", flush=True)
        first = Netlist(options.first_in, options.top)
        second = Netlist(options.second_in, options.top)
        for netlist in (first, second):
            print(f"free_registers: read {netlist.path}: {len(netlist.cells)} cells", flush=True)

        # Find every named register
        found = {}
        for register in options.register:
            for netlist in (first, second):
                instance = find_register(netlist, cells, register)
                if instance is None:
                    netlist.error(f"register {register} not found")
                found.setdefault(register, []).append((netlist, instance))
        for register in options.new_register:
            if find_register(first, cells, register) is not None:
                first.error(f"new register {register} is already present")
            instance = find_register(second, cells, register)
            if instance is None:
                second.error(f"new register {register} not found")
            found[register] = [(second, instance)]

        # Replace each register by free inputs named after it
        free_ports = set()
        for register, places in found.items():
            for netlist, instance in places:
                ports = free_register(netlist, cells, instance, register)
                free_ports.update(ports)
                print(f"free_registers: {netlist.path}: {instance} freed as {', '.join(ports)}", flush=True)
        for netlist in (first, second):
            for port in sorted(free_ports):
                if port in netlist.directions or port in netlist.wires:
                    netlist.error(f"name {port} is taken")
                netlist.ports.append(port)
                netlist.directions[port] = "input"

        # Require the same register names elsewhere, so that no register is added, lost or renamed
        names = [{name for name, (kind, pins) in netlist.cells.items() if cells[kind]["sequential"]}
                 for netlist in (first, second)]
        for netlist, extra in ((first, names[0] - names[1]), (second, names[1] - names[0])):
            if extra:
                shown = ", ".join(sorted(extra)[:10])
                netlist.error(f"{len(extra)} registers are not in the other netlist: {shown}")
        print(f"free_registers: {len(names[0])} other registers named alike in both netlists", flush=True)

        # Remove the outputs and the logic left without loads
        for netlist in (first, second):
            for port in options.remove_output:
                remove_output(netlist, port)
            dropped = drop_unloaded(netlist, cells)
            print(f"free_registers: {netlist.path}: removed {', '.join(options.remove_output) or 'no output'}, "
                  f"dropped {dropped} cells without loads, {len(netlist.cells)} cells left", flush=True)

        # Write both netlists
        header = (f"{options.top} with {len(found)} registers freed and {len(options.remove_output)} outputs "
                  f"removed by free_registers.py")
        write_netlist(first, options.top, options.first_out, header)
        write_netlist(second, options.top, options.second_out, header)
        print(f"free_registers: wrote {options.first_out} and {options.second_out}", flush=True)
    except (RewriteError, OSError) as error:
        sys.exit(f"free_registers: {error}")


if __name__ == "__main__":
    main()
