#!/usr/bin/env python3
# Scan chain list check

import argparse
import os
import re
import sys
import traceback

TOKEN = re.compile(r"\s*(//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S)", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
SCAN_FLOP = re.compile(r"SDF([HL])")
BUFFER = re.compile(r"(BUF|HB|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
SCAN_PINS = ("SI", "SE", "D", "CLK", "QN")
SPARE_PINS = ("SI", "SE", "D", "CLK")
TIE_CELL = re.compile(r"TIE(LO|HI)")
LEAF_DRIVERS = ((re.compile(r"(BUF|INV|CKINV)"), "Y"), (re.compile(r"ICG"), "GCLK"))
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW", "R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90")
MAX_DEPTH = 10000
SHOWN = 4


class CheckError(Exception):
    pass


def say(message):
    print("scan: " + message, flush=True)


# Cell pin directions
def read_lefs(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    if words[1] == pin:
                        pin = None
    return directions


# Flat netlist
class Netlist:

    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.index = 0
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.name = None
        found = False
        while self.index < len(self.tokens):
            self.expect("module")
            name = self.identifier()
            if top is None or name == top:
                if found:
                    raise CheckError(f"{path} holds module {name} twice")
                found = True
                self.name = name
                self.module_body(keep=True)
            else:
                self.module_body(keep=False)
        if not found:
            raise CheckError(f"{path} holds no module {top}")
        del self.tokens

    def error(self, message):
        start = max(0, self.index - 3)
        near = " ".join(self.tokens[start:self.index + 3])
        raise CheckError(f"netlist not understood at token {self.index} ({near}): {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.error("unexpected end")
        return self.tokens[self.index]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def expect(self, token):
        if self.take() != token:
            self.index -= 1
            self.error(f"expected '{token}'")

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if SIMPLE_NAME.match(token):
            return token
        self.index -= 1
        self.error("expected a name")

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.index -= 1
            self.error("expected a number")
        return int(token)

    # Skip the port list, which the declarations repeat
    def module_body(self, keep):
        while self.take() != ";":
            pass
        while True:
            token = self.peek()
            if token == "endmodule":
                self.index += 1
                return
            if not keep:
                self.index += 1
            elif token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif token == "assign":
                self.assignment()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.index += 1
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            step = 1 if low <= high else -1
            bits = list(range(high, low - step, -step))
        while True:
            name = self.identifier()
            if bits is not None:
                self.vectors[name] = bits
            if kind in ("input", "output", "inout"):
                keys = [f"{name}[{bit}]" for bit in bits] if bits is not None else [self.key(name)]
                for key in keys:
                    self.ports[key] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.index -= 1
                self.error("expected ',' or ';' in a declaration")

    def assignment(self):
        self.expect("assign")
        while True:
            left = self.expression()
            self.expect("=")
            right = self.expression()
            if len(left) != len(right):
                self.error("assignment of unequal widths")
            self.assigns.extend(zip(left, right))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.index -= 1
                self.error("expected ',' or ';' in an assignment")

    def instance(self):
        cell = self.identifier()
        if self.peek() == "#":
            self.index += 1
            self.skip_group()
        name = self.identifier()
        pins = {}
        self.expect("(")
        if self.peek() != ")":
            while True:
                self.expect(".")
                pin = self.identifier()
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if self.peek() == ")":
                    break
                self.expect(",")
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            self.error(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    # Key a net so that an escaped name never meets a bit select
    def key(self, name):
        return name if SIMPLE_NAME.match(name) else "\\" + name

    def expression(self):
        token = self.peek()
        if token == "{":
            self.index += 1
            bits = self.expression()
            while self.peek() == ",":
                self.index += 1
                bits = bits + self.expression()
            self.expect("}")
            return bits
        if token[0].isdigit():
            self.index += 1
            width = int(token.split("'")[0]) if "'" in token else 32
            return ["constant " + token] * width
        name = self.identifier()
        if self.peek() != "[":
            if name in self.vectors:
                return [f"{name}[{bit}]" for bit in self.vectors[name]]
            return [self.key(name)]
        self.index += 1
        high = self.number()
        low = high
        if self.peek() == ":":
            self.index += 1
            low = self.number()
        self.expect("]")
        step = 1 if low <= high else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]


# Chain list written at placement
def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            try:
                if len(fields) != 5:
                    raise ValueError
                chain = int(fields[0])
                position = int(fields[1])
                inverted = int(fields[4])
                if inverted not in (0, 1) or chain < 0:
                    raise ValueError
            except ValueError:
                raise CheckError(f"line {number} of {path} not understood: {text}")
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                raise CheckError(f"line {number} of {path} gives position {position} of chain {chain}, "
                                 f"expected {len(entries)}")
            entries.append((unescape(fields[2]), fields[3], inverted, fields[2]))
    if not chains:
        raise CheckError(f"{path} lists no scan flop")
    return chains


# Spare cell list of the ECO stage
def read_spare_list(path):
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            try:
                if len(fields) != 6 or fields[5] not in ORIENTS:
                    raise ValueError
                float(fields[3])
                float(fields[4])
            except ValueError:
                raise CheckError(f"line {number} of {path} not understood: {text}")
            name = unescape(fields[0])
            if name in spares:
                raise CheckError(f"line {number} of {path} lists {name} a second time")
            spares[name] = (fields[1], fields[2])
    if not spares:
        raise CheckError(f"{path} lists no spare cell")
    return spares


# Remove the backslash that the layout database puts before brackets
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Design:

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.instances = netlist.instances
        self.drivers = {}
        missing = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                missing.add(cell)
                continue
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise CheckError(f"pin {pin} of {name} is not a pin of {cell} in the LEFs")
                if direction == "OUTPUT" and not net.startswith("constant"):
                    self.drivers.setdefault(net, []).append((name, pin))
        if missing:
            raise CheckError(f"{len(missing)} cells are in no LEF, such as {sorted(missing)[0]}")
        for port, kind in netlist.ports.items():
            if kind == "input":
                self.drivers.setdefault(port, []).append((None, port))
        for left, right in netlist.assigns:
            self.drivers.setdefault(left, []).append(("assign", right))
        self.traced = {}

    # Follow a net back through buffers and inverters to its source
    def trace(self, net, through_clock_gates=False):
        memo = (net, through_clock_gates)
        if memo in self.traced:
            return self.traced[memo]
        start = net
        inversions = 0
        for _ in range(MAX_DEPTH):
            sources = self.drivers.get(net, [])
            if len(sources) != 1:
                result = ("open" if not sources else "multiple", net, None, inversions)
                break
            name, pin = sources[0]
            if name is None:
                result = ("port", pin, None, inversions)
                break
            if name == "assign":
                net = pin
                continue
            cell, pins = self.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions ^= 1 if INVERTER.match(cell) else 0
                net = pins.get("A")
            elif through_clock_gates and CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            else:
                result = ("cell", name, pin, inversions)
                break
            if net is None:
                result = ("open", name, None, inversions)
                break
        else:
            result = ("loop", start, None, inversions)
        self.traced[memo] = result
        return result

    def describe(self, source):
        kind, name, pin, _ = source
        if kind == "port":
            return f"port {name}"
        if kind == "cell":
            return f"{self.instances[name][0]} {name} pin {pin}"
        if kind == "open":
            return f"nothing (net {name} has no driver)"
        if kind == "multiple":
            return f"several drivers on net {name}"
        return f"a loop from net {name}"


def main():
    parser = argparse.ArgumentParser(description="Hold the scan chain list to the routed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", help="test mode port and its shift value, as PORT=VALUE")
    parser.add_argument("--view", help="write the hand-off chain list here")
    parser.add_argument("--spares", help="spare cell list; its scan flops must be tied, clocked from a leaf of "
                        "--clock and on no chain")
    parser.add_argument("--clock", default="clk", help="clock port whose tree takes the spare flops' clocks")
    arguments = parser.parse_args()

    # Require every input
    inputs = [arguments.netlist, arguments.chains] + arguments.lef
    if arguments.spares:
        inputs.append(arguments.spares)
    for path in inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"missing or empty input {path}")
    test_mode = None
    if arguments.view:
        if not arguments.test_mode or not re.fullmatch(r"\w+=[01]", arguments.test_mode):
            raise CheckError("the view needs --test-mode PORT=0 or PORT=1")
        test_mode = arguments.test_mode.split("=")

    # Read the inputs
    say(f"reading {arguments.chains}")
    listed = read_chain_list(arguments.chains)
    say(f"{sum(len(entries) for entries in listed.values())} flops listed in {len(listed)} chains")
    directions = read_lefs(arguments.lef)
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.top)
    design = Design(netlist, directions)
    instances = design.instances
    flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    say(f"module {netlist.name}: {len(instances)} instances, {len(flops)} scan flops")
    problems = []

    # Hold each listed spare to the netlist, and its scan flops to their ties
    spares = {}
    if arguments.spares:
        say(f"reading {arguments.spares}")
        spares = read_spare_list(arguments.spares)
        spare_flops = []
        for name, (master, group) in sorted(spares.items()):
            if name not in instances:
                problems.append(f"spare {name} of group {group} is not in the netlist")
            elif instances[name][0] != master:
                problems.append(f"spare {name} is listed as {master}, the netlist has {instances[name][0]}")
            elif SCAN_FLOP.match(master):
                spare_flops.append(name)
                pins = instances[name][1]
                for pin in SPARE_PINS:
                    net = pins.get(pin)
                    if net is None:
                        problems.append(f"spare {name}: {pin} is not connected")
                        continue
                    sources = design.drivers.get(net, [])
                    if len(sources) == 1 and sources[0][0] in instances:
                        driver, output = sources[0]
                        driver_cell = instances[driver][0]

                        # Put the clock on a leaf of the clock tree, since a tied clock leaves an unclocked register
                        if pin == "CLK":
                            leaf = driver not in spares and any(pattern.match(driver_cell) and output == leaf_pin
                                                                for pattern, leaf_pin in LEAF_DRIVERS)
                            root = design.trace(net, through_clock_gates=True)
                            if not leaf:
                                kind = "spare " if driver in spares else ""
                                problems.append(f"spare {name}: CLK is on net {net}, driven by {kind}{driver_cell} "
                                                f"{driver} pin {output}, not by a clock buffer, inverter or clock gate")
                            elif root[0] != "port" or root[1] != arguments.clock:
                                problems.append(f"spare {name}: CLK is on net {net}, whose clock tree starts at "
                                                f"{design.describe(root)}, not at port {arguments.clock}")
                            continue
                        if TIE_CELL.match(driver_cell):
                            continue
                        source = f"{driver_cell} {driver} pin {output}"
                    elif len(sources) == 1:
                        kind = "port" if sources[0][0] is None else "an assign from"
                        source = f"{kind} {sources[0][1]}"
                    elif net.startswith("constant"):
                        source = "a constant of the netlist"
                    else:
                        source = "several drivers" if sources else "nothing"
                    wanted = "a clock buffer, inverter or clock gate" if pin == "CLK" else "a tie cell"
                    problems.append(f"spare {name}: {pin} is on net {net}, driven by {source}, not by {wanted}")
        say(f"{len(spares)} spare cells listed, {len(spare_flops)} of them scan flops")

    # Find each flop's predecessor, clock and scan enable
    heads = {}
    successors = {}
    clocks = {}
    enable_inversions = set()
    for flop in flops:
        cell, pins = instances[flop]

        # Link a spare only where its scan input joins a chain, which the walk then reports
        if flop in spares:
            kind, name, pin, inversions = design.trace(pins["SI"]) if "SI" in pins else ("open", flop, None, 0)
            if kind == "port" and name.startswith(arguments.scan_in + "["):
                heads.setdefault(name, []).append((flop, inversions))
            elif kind == "cell" and pin == "QN" and SCAN_FLOP.match(instances[name][0]):
                successors.setdefault(name, []).append((flop, inversions))
            continue
        absent = [pin for pin in SCAN_PINS if pin not in pins]
        if absent:
            problems.append(f"{flop} has no connection on {' '.join(absent)}")
            continue
        source = design.trace(pins["SI"])
        kind, name, pin, inversions = source
        if kind == "port" and name.startswith(arguments.scan_in + "["):
            heads.setdefault(name, []).append((flop, inversions))
        elif kind == "cell" and pin == "QN" and SCAN_FLOP.match(instances[name][0]):
            successors.setdefault(name, []).append((flop, inversions))
            if name in spares:
                problems.append(f"SI of {flop} comes from spare {name}")
        else:
            problems.append(f"SI of {flop} comes from {design.describe(source)}")
        source = design.trace(pins["SE"])
        if source[0] == "port" and source[1] == arguments.scan_enable:
            enable_inversions.add(source[3])
        else:
            problems.append(f"SE of {flop} comes from {design.describe(source)}")
        source = design.trace(pins["CLK"], through_clock_gates=True)
        if source[0] == "port":
            falling = (SCAN_FLOP.match(cell).group(1) == "L") ^ bool(source[3])
            clocks[flop] = (source[1], "fall" if falling else "rise")
        else:
            problems.append(f"CLK of {flop} comes from {design.describe(source)}")
    if len(enable_inversions) > 1:
        problems.append(f"{arguments.scan_enable} reaches SE pins both inverted and not inverted")
    enable_value = 1 ^ min(enable_inversions, default=0)

    # Walk each chain from its scan input
    count = len(netlist.vectors.get(arguments.scan_in, []))
    if count == 0 or count != len(netlist.vectors.get(arguments.scan_out, [])):
        raise CheckError(f"ports {arguments.scan_in} and {arguments.scan_out} are missing or differ in width")
    chains = {}
    seen = set()
    for chain in range(count):
        port = f"{arguments.scan_in}[{chain}]"
        entries = heads.get(port, [])
        if len(entries) != 1:
            problems.append(f"chain {chain}: {port} reaches {len(entries)} scan inputs")
            continue
        order = []
        flop, inversions = entries[0]
        state = inversions
        while True:
            if flop in seen:
                problems.append(f"chain {chain}: {flop} is reached a second time")
                break
            seen.add(flop)
            order.append((flop, state))
            if flop in spares:
                problems.append(f"spare {flop} is reached by chain {chain} at position {len(order) - 1}")
            following = successors.get(flop, [])
            if len(following) > 1:
                problems.append(f"chain {chain}: QN of {flop} feeds {len(following)} scan inputs")
            if not following:
                break
            flop, inversions = following[0]
            state ^= 1 ^ inversions

        # Find the flop that drives the scan output
        port = f"{arguments.scan_out}[{chain}]"
        source = design.trace(port)
        kind, name, pin, inversions = source
        last = order[-1][0]
        if kind != "cell" or name != last or pin != "QN":
            problems.append(f"chain {chain}: {port} comes from {design.describe(source)}, "
                            f"not from the chain's last flop {last}")
        output_inversion = order[-1][1] ^ 1 ^ inversions
        domains = sorted({clocks.get(flop, ("unknown", "")) for flop, _ in order})
        if len(domains) != 1:
            problems.append(f"chain {chain}: flops clocked from {' '.join(' '.join(item) for item in domains)}")
        chains[chain] = (order, output_inversion, domains[0])
        say(f"chain {chain}: {len(order)} flops from {arguments.scan_in}[{chain}] to {port}, "
            f"clock {domains[0][0]} {domains[0][1]}, inversion {output_inversion}")
    unchained = [flop for flop in flops if flop not in seen and flop not in spares]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")

    # Compare the list with the netlist, entry by entry
    for chain in sorted(set(listed) - set(chains)):
        problems.append(f"chain {chain} is listed, but the netlist has no such chain")
    unknown = [(chain, position, entry[3]) for chain, entries in listed.items()
               for position, entry in enumerate(entries) if entry[0] not in instances]
    if unknown:
        chain, position, name = unknown[0]
        problems.append(f"{len(unknown)} listed instances are not in the netlist, "
                        f"first chain {chain} position {position}: {name}")
    matched = 0
    for chain, (order, _, _) in sorted(chains.items()):
        if chain not in listed:
            problems.append(f"chain {chain} of the netlist is missing from the list")
            continue
        entries = listed[chain]
        mismatch = None
        for position in range(max(len(order), len(entries))):
            if position >= len(entries):
                mismatch = f"position {position}: listed nothing, netlist {order[position][0]}"
            elif position >= len(order):
                mismatch = f"position {position}: listed {entries[position][0]}, netlist nothing"
            else:
                name, domain, inverted, _ = entries[position]
                flop, state = order[position]
                if name != flop:
                    mismatch = f"position {position}: listed {name}, netlist {flop}"
                elif inverted != state:
                    mismatch = f"position {position}: {flop} listed with inversion {inverted}, netlist {state}"
                elif domain != clocks.get(flop, ("unknown",))[0]:
                    mismatch = (f"position {position}: {flop} listed in domain {domain}, "
                                f"netlist {clocks.get(flop, ('unknown',))[0]}")
            if mismatch:
                break
        if mismatch:
            problems.append(f"chain {chain} {mismatch}")
        else:
            matched += 1

    # Report
    if problems:
        for problem in problems[:SHOWN * 4]:
            say("FAIL " + problem)
        if len(problems) > SHOWN * 4:
            say(f"FAIL and {len(problems) - SHOWN * 4} more")
        say(f"FAIL chain list differs from the netlist, {matched} of {count} chains match")
        return 1
    total = sum(len(order) for order, _, _ in chains.values())
    say(f"PASS all {count} chains match the list, {total} flops in order, "
        f"{arguments.scan_enable} active at {enable_value}")

    # Write the hand-off chain list
    if arguments.view:
        partial = arguments.view + ".partial"
        with open(partial, "w") as handle:
            handle.write(f"# Scan chains of {netlist.name}\n")
            handle.write(f"design {netlist.name}\n")
            handle.write(f"scan_enable {arguments.scan_enable} {enable_value}\n")
            handle.write(f"test_mode {test_mode[0]} {test_mode[1]}\n")
            handle.write("# chain index scan_in scan_out clock edge length inversion\n")
            for chain, (order, output_inversion, domain) in sorted(chains.items()):
                handle.write(f"chain {chain} {arguments.scan_in}[{chain}] {arguments.scan_out}[{chain}] "
                             f"{domain[0]} {domain[1]} {len(order)} {output_inversion}\n")
            handle.write("# flop chain position instance inversion\n")
            for chain, (order, _, _) in sorted(chains.items()):
                for position, (flop, state) in enumerate(order):
                    handle.write(f"flop {chain} {position} {flop} {state}\n")
        os.replace(partial, arguments.view)
        say(f"wrote {arguments.view}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        say(f"FAIL check stopped on {type(error).__name__}: {error}")
        sys.exit(1)
