#!/usr/bin/env python3
# Cases of the scan chain check with spare flops

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_scan_chains.py")
FLOP = "spare_0_sdfhx1"
TIE = "spare_0_tielox1"
TIE_NET = "spare_0_tie_lo"
SPARE_LIST = f"""# instance master group x_um y_um orient
{FLOP} SDFHx1_ASAP7_75t_L 0 20.304 21.6 N
{TIE} TIELOx1_ASAP7_75t_L 0 21.708 21.6 N
"""


# A copy of the netlist with the spare group added before the first wire
def add_spares(text, pins, extra_wires=()):
    wires = "".join(f" wire {name};\n" for name in (TIE_NET,) + tuple(extra_wires))
    connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    cells = (f" SDFHx1_ASAP7_75t_L {FLOP} ({connections});\n"
             f" TIELOx1_ASAP7_75t_L {TIE} (.L({TIE_NET}));\n")
    start = text.index("\n wire ") + 1
    end = text.rindex("endmodule")
    return text[:start] + wires + text[start:end] + cells + text[end:]


# Spare pins: D, SI and SE tied low, CLK on the given net
def tied(clock, **changes):
    pins = {"CLK": clock, "D": TIE_NET, "SE": TIE_NET, "SI": TIE_NET}
    pins.update(changes)
    return pins


# Find an instance in the netlist text, with its cell and pin connections
def find_instance(text, name):
    escaped = r"\\" + re.escape(name) + r"\s" if not re.fullmatch(r"\w+", name) else re.escape(name) + r"\s"
    match = re.search(r"\n (\w+) " + escaped + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"scan-spare-cases: FAIL instance {name} not found in the netlist")
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", match.group(2))}
    return match, pins


# Find the first cell of a kind, away from the clock tree, that drives an internal net
def first_cell(text, pattern):
    for match in re.finditer(r"\n (" + pattern + r"\w*) ((?!clk)\w+) \((.*?)\);", text, re.S):
        output = re.search(r"\.Y\(([^()]*?)\)", match.group(3))
        if output and re.fullmatch(r"_\d+_|net\d+", output.group(1).strip()):
            return match.group(1), match.group(2), output.group(1).strip()
    sys.exit(f"scan-spare-cases: FAIL no cell {pattern} on an internal net in the netlist")


def read_chains(chains):
    with open(chains) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


# Put the spare between the first two flops of chain 0
def into_chain(text, entries, clock):
    second = next(fields[2] for fields in entries if fields[:2] == ["0", "1"])
    name = re.sub(r"\\(.)", r"\1", second)
    match, pins = find_instance(text, name)
    body = match.group(2)
    scan_in = re.search(r"\.SI\(([^()]*?)\s*\)", body)
    edited = body[:scan_in.start()] + ".SI(spare_0_q)" + body[scan_in.end():]
    text = text[:match.start(2)] + edited + text[match.end(2):]
    return add_spares(text, tied(clock, SI=scan_in.group(1).strip() + " ", QN="spare_0_q"), ["spare_0_q"]), name


def main():
    parser = argparse.ArgumentParser(description="Run the scan chain check on netlist copies with a spare flop.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    with open(arguments.netlist) as handle:
        text = handle.read()
    spares = os.path.join(arguments.work, "spares.txt")
    with open(spares, "w") as handle:
        handle.write(SPARE_LIST)
    # Take the clock leaf of the first clk flop of the list, and a leaf of hclk from chain 0
    entries = read_chains(arguments.chains)
    clk_flop = re.sub(r"\\(.)", r"\1", next(fields[2] for fields in entries if fields[3] == "clk"))
    leaf = find_instance(text, clk_flop)[1]["CLK"]
    chained, neighbour = into_chain(text, entries, leaf)
    other_leaf = find_instance(text, neighbour)[1]["CLK"]
    print(f"scan-spare-cases: spare clocked from {leaf}, the leaf of {clk_flop}", flush=True)
    print(f"scan-spare-cases: spare put in chain 0 ahead of {neighbour}, whose clock leaf is {other_leaf}",
          flush=True)

    # Take a data net of a logic gate and one of a buffer
    gate_cell, gate, gate_net = first_cell(text, "NAND2x")
    buffer_cell, buffer, buffer_net = first_cell(text, "BUFx")
    print(f"scan-spare-cases: data nets {gate_net} of {gate_cell} {gate} and {buffer_net} of {buffer_cell} {buffer}",
          flush=True)
    not_leaf = "not by a clock buffer, inverter or clock gate"

    # Each case: name, netlist text, with the spare list, expected exit, expected line
    cases = [
        ("netlist as released", text, False, 0, r"^scan: PASS all \d+ chains match"),
        ("spare on a clk leaf", add_spares(text, tied(leaf)), True, 0, r"^scan: PASS all \d+ chains match"),
        ("spare on a clk leaf, no spare list", add_spares(text, tied(leaf)), False, 1,
         rf"^scan: FAIL 1 scan flops are on no chain, such as {FLOP}$"),
        ("spare CLK tied low", add_spares(text, tied(TIE_NET)), True, 1,
         rf"^scan: FAIL spare {FLOP}: CLK is on net {TIE_NET}, driven by spare TIELOx1_ASAP7_75t_L {TIE} pin L, "
         rf"{not_leaf}$"),
        ("spare CLK on the clock port", add_spares(text, tied("clk")), True, 1,
         rf"^scan: FAIL spare {FLOP}: CLK is on net clk, driven by port clk, {not_leaf}$"),
        ("spare CLK on scan_en", add_spares(text, tied("scan_en")), True, 1,
         rf"^scan: FAIL spare {FLOP}: CLK is on net scan_en, driven by port scan_en, {not_leaf}$"),
        ("spare CLK on a gate's data net", add_spares(text, tied(gate_net)), True, 1,
         rf"^scan: FAIL spare {FLOP}: CLK is on net {re.escape(gate_net)}, driven by {gate_cell} {gate} pin Y, "
         rf"{not_leaf}$"),
        ("spare CLK on a buffer's data net", add_spares(text, tied(buffer_net)), True, 1,
         rf"^scan: FAIL spare {FLOP}: CLK is on net {re.escape(buffer_net)}, whose clock tree starts at "
         rf"(?!port clk,).*, not at port clk$"),
        ("spare CLK on an hclk leaf", add_spares(text, tied(other_leaf)), True, 1,
         rf"^scan: FAIL spare {FLOP}: CLK is on net {re.escape(other_leaf)}, whose clock tree starts at port hclk, "
         rf"not at port clk$"),
        ("spare SE on scan_en", add_spares(text, tied(leaf, SE="scan_en")), True, 1,
         rf"^scan: FAIL spare {FLOP}: SE is on net scan_en, driven by port scan_en, not by a tie cell$"),
        ("spare D on the clk leaf", add_spares(text, tied(leaf, D=leaf)), True, 1,
         rf"^scan: FAIL spare {FLOP}: D is on net {re.escape(leaf)}, driven by \w+ \w+ pin Y, not by a tie cell$"),
        ("spare D open", add_spares(text, tied(leaf, D="spare_0_open"), ["spare_0_open"]), True, 1,
         rf"^scan: FAIL spare {FLOP}: D is on net spare_0_open, driven by nothing, not by a tie cell$"),
        ("spare in chain 0", chained, True, 1, rf"^scan: FAIL spare {FLOP} is reached by chain 0 at position 1$"),
        ("spare list names a missing cell", text, True, 1,
         rf"^scan: FAIL spare {FLOP} of group 0 is not in the netlist$"),
    ]
    misses = 0
    for number, (name, netlist, with_list, expected_exit, expected) in enumerate(cases):
        path = arguments.netlist
        if netlist is not text:
            path = os.path.join(arguments.work, f"case{number}.v")
            with open(path, "w") as handle:
                handle.write(netlist)
        command = [sys.executable, SCRIPT, "--netlist", path, "--chains", arguments.chains, "--top", arguments.top]
        command += [argument for lef in arguments.lef for argument in ("--lef", lef)]
        if with_list:
            command += ["--spares", spares]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        lines = [line for line in output.splitlines() if re.search(expected, line)]
        good = result.returncode == expected_exit and lines
        shown = lines[0] if lines else (output.strip().splitlines() or ["(no output)"])[-1]
        print(f"scan-spare-cases: {'PASS' if good else 'MISS'} {name}: exit {result.returncode}; {shown}", flush=True)
        misses += not good

    print(f"scan-spare-cases: {'PASS' if not misses else 'FAIL'}, {misses} of {len(cases)} cases differ")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
