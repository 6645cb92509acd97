#!/usr/bin/env python3
"""Remove spare cells from a netlist"""

import argparse
import collections
import gzip
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")


def fail(message):
    print(f"remove_spares: FAIL {message}", flush=True)
    sys.exit(1)


# Pin directions of every macro in the LEFs
def read_lefs(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


# Statements of the netlist, each as its tokens and its span in the text
def statements(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            fail(f"line {line}: cannot read '{match.group()}'")
        tokens.append((kind, match.group(), match.start(), match.end()))
        if match.group() == "endmodule" or (kind == "mark" and match.group() == ";"):
            yield tokens
            tokens = []
    if tokens:
        fail("the netlist ends inside a statement")


def net_key(tokens, index):
    """The net that starts at tokens[index], and the index after it"""
    name = tokens[index][1].rstrip()
    index += 1
    if index < len(tokens) and tokens[index][1] == "[":
        end = index
        while tokens[end][1] != "]":
            end += 1
        name += "".join(token[1] for token in tokens[index:end + 1])
        index = end + 1
    return name, index


def nets_in(tokens):
    """Every net named in an expression, leaving out constants"""
    nets = []
    index = 0
    while index < len(tokens):
        if tokens[index][0] == "name":
            name, index = net_key(tokens, index)
            nets.append(name)
        else:
            index += 1
    return nets


def base(net):
    return net.split("[", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist without its spare cells.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pattern", default=r"^spare_\d+_", help="instance names of the spares")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF with the pin directions")
    parser.add_argument("--expect", type=int, help="number of spare instances that must be found; 0 lets a netlist without spares pass")
    options = parser.parse_args()

    if not options.lef:
        fail("no --lef given, so the spares' output pins are unknown")
    directions = read_lefs(options.lef)
    pattern = re.compile(options.pattern)
    text = open(options.netlist).read()
    print(f"remove_spares: reading {options.netlist}", flush=True)

    # Sort the statements into ports, wires, spares and the rest
    ports = set()
    wires = []
    spares = []
    users = collections.defaultdict(list)
    for tokens in statements(text):
        word = tokens[0][1]
        if word in ("module", "endmodule"):
            if word == "module":
                ports.update(net_key(tokens, index)[0] for index, token in enumerate(tokens)
                             if index > 1 and token[0] == "name" and tokens[index - 1][1] in ("(", ","))
            continue
        if word in DECLARATIONS:
            names = [net_key(tokens, index)[0] for index, token in enumerate(tokens)
                     if token[0] == "name" and tokens[index - 1][1] in (word, ",", "]")]
            if word == "wire":
                wires.append((tokens, names))
            else:
                ports.update(names)
            continue
        if word == "assign":
            for net in nets_in(tokens[1:]):
                users[net].append("an assign statement")
            continue

        # Instance: master, parameters, name and named connections
        master = word
        index = 1
        if tokens[index][1] == "#":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[index][1], 0)
                index += 1
                if depth == 0:
                    break
        name = tokens[index][1].rstrip()
        body = tokens[index + 2:-2]
        connections = []
        position = 0
        while position < len(body):
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != "." or body[position + 2][1] != "(":
                fail(f"instance {name} has a connection by position, which this script does not read")
            pin = body[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[end][1], 0)
                if depth == 0:
                    break
                end += 1
            connections.append((pin, nets_in(body[position + 3:end])))
            position = end + 1
        if pattern.search(name):
            spares.append((name, master, connections, tokens))
        else:
            for pin, nets in connections:
                for net in nets:
                    users[net].append(f"{master} {name} pin {pin}")

    if not spares and options.expect != 0:
        fail(f"no instance matches '{options.pattern}'")
    if options.expect is not None and len(spares) != options.expect:
        fail(f"{len(spares)} instances match '{options.pattern}', where {options.expect} were expected")

    # Users by the net's base name, so that a whole bus meets its bits
    bus_users = collections.defaultdict(list)
    for net, where in users.items():
        bus_users[base(net)].extend(where)
    for port in ports:
        users[port].append(f"port {port}")
        bus_users[base(port)].append(f"port {port}")

    # Refuse a spare output on a net that the rest of the design uses
    spare_nets = set()
    faults = 0
    for name, master, connections, _ in spares:
        if master not in directions:
            fail(f"spare {name}: master {master} is in none of the LEFs")
        for pin, nets in connections:
            if pin not in directions[master]:
                fail(f"spare {name}: {master} has no pin {pin} in the LEFs")
            spare_nets.update(nets)
            if directions[master][pin] == "INPUT":
                continue
            for net in nets:
                where = users.get(net) or ([] if "[" in net else bus_users.get(net)) or users.get(base(net))
                if where:
                    print(f"remove_spares: FAIL spare {name} ({master}) output {pin} is on net {net}, "
                          f"which {where[0]} uses", flush=True)
                    faults += 1
    if faults:
        sys.exit(1)

    # Drop the spares and the wires that only they used
    removed = [(tokens[0][2], tokens[-1][3]) for _, _, _, tokens in spares]
    dropped = 0
    for tokens, names in wires:
        if names and all(name in spare_nets and name not in users and base(name) not in bus_users
                         for name in names):
            removed.append((tokens[0][2], tokens[-1][3]))
            dropped += len(names)
    removed.sort()
    pieces = []
    last = 0
    for start, end in removed:
        line_start = text.rfind("\n", 0, start) + 1
        if not text[line_start:start].strip():
            start = line_start
        if text[end:end + 1] == "\n":
            end += 1
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    with open(options.output, "w") as output:
        output.write("".join(pieces))

    # Report
    masters = collections.Counter(master for _, master, _, _ in spares)
    groups = {pattern.search(name).group() for name, _, _, _ in spares}
    print(f"remove_spares: removed {len(spares)} instances in {len(groups)} groups and {dropped} wires "
          f"that only they used, wrote {options.output}", flush=True)
    for master, count in sorted(masters.items()):
        print(f"remove_spares: {count:6d} {master}", flush=True)


if __name__ == "__main__":
    main()
