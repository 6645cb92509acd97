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


def tied(**changes):
    pins = {"CLK": TIE_NET, "D": TIE_NET, "SE": TIE_NET, "SI": TIE_NET}
    pins.update(changes)
    return pins


# Put the spare between the first two flops of chain 0
def into_chain(text, chains):
    with open(chains) as handle:
        entries = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    second = next(fields[2] for fields in entries if fields[:2] == ["0", "1"])
    name = re.sub(r"\\(.)", r"\1", second)
    match = re.search(r"\\" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"scan-spare-cases: FAIL flop {name} not found in the netlist")
    body = match.group(1)
    scan_in = re.search(r"\.SI\(([^()]*?)\s*\)", body)
    edited = body[:scan_in.start()] + ".SI(spare_0_q)" + body[scan_in.end():]
    text = text[:match.start(1)] + edited + text[match.end(1):]
    return add_spares(text, tied(SI=scan_in.group(1).strip() + " ", QN="spare_0_q"), ["spare_0_q"]), name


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
    chained, neighbour = into_chain(text, arguments.chains)
    print(f"scan-spare-cases: spare put in chain 0 ahead of {neighbour}", flush=True)

    # Each case: name, netlist text, with the spare list, expected exit, expected line
    cases = [
        ("netlist as released", text, False, 0, r"^scan: PASS all \d+ chains match"),
        ("spare tied low", add_spares(text, tied()), True, 0, r"^scan: PASS all \d+ chains match"),
        ("spare tied low, no spare list", add_spares(text, tied()), False, 1,
         rf"^scan: FAIL 1 scan flops are on no chain, such as {FLOP}$"),
        ("spare SE on scan_en", add_spares(text, tied(SE="scan_en")), True, 1,
         rf"^scan: FAIL spare {FLOP}: SE is on net scan_en, driven by port scan_en, not by a tie cell$"),
        ("spare CLK on the clock port", add_spares(text, tied(CLK="clk")), True, 1,
         rf"^scan: FAIL spare {FLOP}: CLK is on net clk, driven by port clk, not by a tie cell$"),
        ("spare D open", add_spares(text, tied(D="spare_0_open"), ["spare_0_open"]), True, 1,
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
