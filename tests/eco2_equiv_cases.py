#!/usr/bin/env python3
"""ECO2 equivalence cases"""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_equiv_cases import edit, escape, find_instance  # noqa: E402

RESULTS = ("equivalent", "not-equivalent", "spares-refused")

# One spare group as the ECO2 stage writes it: every input on the group's low tie, the flop's clock on a
# clock leaf, every output open
SPARE_KINDS = (
    ("aoi21_0", "AOI21x1_ASAP7_75t_L", ("A1", "A2", "B"), ("Y",)),
    ("buf_0", "BUFx4_ASAP7_75t_L", ("A",), ("Y",)),
    ("flop_0", "SDFHx1_ASAP7_75t_L", ("CLK", "D", "SE", "SI"), ("QN",)),
    ("inv_0", "INVx2_ASAP7_75t_L", ("A",), ("Y",)),
    ("inv_1", "INVx2_ASAP7_75t_L", ("A",), ("Y",)),
    ("nand2_0", "NAND2x1_ASAP7_75t_L", ("A", "B"), ("Y",)),
    ("nand2_1", "NAND2x1_ASAP7_75t_L", ("A", "B"), ("Y",)),
    ("nor2_0", "NOR2x1_ASAP7_75t_L", ("A", "B"), ("Y",)),
    ("nor2_1", "NOR2x1_ASAP7_75t_L", ("A", "B"), ("Y",)),
    ("oai21_0", "OAI21x1_ASAP7_75t_L", ("A1", "A2", "B"), ("Y",)),
    ("tie_high", "TIEHIx1_ASAP7_75t_L", (), ("H",)),
    ("tie_low", "TIELOx1_ASAP7_75t_L", (), ("L",)),
    ("xor2_0", "XOR2x1_ASAP7_75t_L", ("A", "B"), ("Y",)),
)


def read_cases(path):
    cases = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "case":
            if len(words) != 3 or words[2] not in RESULTS:
                sys.exit(f"{path}:{number}: a case needs a name and one of {', '.join(RESULTS)}")
            cases.append({"name": words[1], "expected": words[2], "held": [], "count": None, "message": None,
                          "edits": []})
        elif not cases:
            sys.exit(f"{path}:{number}: line before the first case")
        elif words[0] == "held":
            cases[-1]["held"] = words[1:]
        elif words[0] == "spare-count":
            cases[-1]["count"] = int(words[1])
        elif words[0] == "message":
            cases[-1]["message"] = line.split(None, 1)[1].strip()
        elif words[0] in ("swap", "connect", "rename", "add", "master", "remove", "spare-group"):
            cases[-1]["edits"].append((number, words))
        else:
            sys.exit(f"{path}:{number}: unknown line {words[0]}")
    return cases


def base(net):
    return net.split("[", 1)[0]


def spare_group(text, words):
    """Add group words[1] with its flop on clock leaf words[2]; KIND.PIN=NET connects an output"""
    group, leaf = words[1], words[2]
    outputs = dict(word.split("=", 1) for word in words[3:])
    tie = f"spare_{group}_tie_low_net"
    wires = [tie] + [net for net in outputs.values()
                     if not re.search(r"\b(wire|input|output)\s+(\[\d+:\d+\]\s*)?%s\s*;" % re.escape(base(net)), text)]
    cells = []
    names = []
    for kind, master, inputs, output_pins in SPARE_KINDS:
        name = f"spare_{group}_{kind}"
        pins = [(pin, leaf if pin == "CLK" else tie) for pin in inputs]
        pins += [(pin, outputs.pop(f"{kind}.{pin}")) for pin in output_pins if f"{kind}.{pin}" in outputs]
        if kind == "tie_low":
            pins.append(("L", tie))
        connections = ",\n    ".join(f".{pin}({escape(net)})" for pin, net in pins)
        cells.append(f" {master} {name} ({connections});\n")
        names.append(name)
    if outputs:
        raise ValueError(f"no spare output {', '.join(outputs)}")
    text = text.replace("\nendmodule", "\n" + "".join(f" wire {net};\n" for net in wires) + "".join(cells)
                        + "endmodule", 1)
    return text, names


def apply(text, words):
    operation = words[0]
    if operation == "master":
        instance = find_instance(text, words[1])
        start = text.rfind("\n", 0, instance.start()) + 1
        old = text[start:instance.start()].split()
        if len(old) != 1:
            raise ValueError(f"master of {words[1]} not found")
        return text[:start] + f" {words[2]}" + text[instance.start():]
    if operation == "remove":
        instance = find_instance(text, words[1])
        start = text.rfind("\n", 0, instance.start()) + 1
        return text[:start] + text[instance.end() + 1:]
    return edit(text, words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases/eco2_equiv/cases.txt")
    parser.add_argument("--netlist", default="build/hsinchu_reg_eco1/final.v")
    parser.add_argument("--work", default="build/hsinchu_reg_eco2/equiv_cases")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()

    cases = read_cases(options.cases)
    if options.names:
        cases = [case for case in cases if case["name"] in options.names]
    original = open(options.netlist).read()
    results = []
    for case in cases:
        folder = os.path.join(options.work, case["name"])
        os.makedirs(folder, exist_ok=True)
        print(f"eco2-equiv-cases: {case['name']}: {len(case['edits'])} edits, expecting {case['expected']}",
              flush=True)

        # Write the edited netlist and its spare list
        text = original
        spares = []
        try:
            for number, words in case["edits"]:
                if words[0] == "spare-group":
                    changed, names = spare_group(text, words)
                    spares += names
                else:
                    changed = apply(text, words)
                if changed == text:
                    raise ValueError(f"line {number} changed nothing")
                text = changed
        except ValueError as error:
            print(f"eco2-equiv-cases: {case['name']}: edit failed: {error}", flush=True)
            results.append((case, "edit failed", 0, False))
            continue
        netlist = os.path.join(folder, "final.v")
        open(netlist, "w").write(text)
        spare_list = os.path.join(folder, "spares.txt")
        count = len(spares) if case["count"] is None else case["count"]
        with open(spare_list, "w") as listing:
            listing.write("# instance\n" + "".join(f"{name}\n" for name in spares[:count]))
            listing.write("".join(f"spare_missing_{index}\n" for index in range(count - len(spares))))

        # Run the proof on it
        command = [options.make, "--no-print-directory", "eco2-equiv-release",
                   f"ECO2_RELEASE_NETLIST={options.netlist}", f"ECO2_NETLIST={netlist}",
                   f"ECO2_EQUIV_DIR={folder}/equiv", f"ECO2_EQUIV_SPARE_LIST={spare_list}",
                   f"ECO2_EQUIV_HELD={' '.join(case['held'])}"]
        began = time.time()
        with open(os.path.join(folder, "make.log"), "w") as log:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - began
        output = open(os.path.join(folder, "make.log")).read()
        verdict = re.search(r"^eco2-equiv: result: (.*) \(exit (\d+)\) after (\d+) s", output, re.M)
        refusal = re.search(r"^remove_spares: FAIL .*", output, re.M)
        if verdict:
            outcome = verdict.group(1).replace(" ", "-")
            shown = verdict.group(0)
        elif refusal:
            outcome = "spares-refused"
            shown = refusal.group(0)
        else:
            outcome = "no result"
            shown = output.strip().splitlines()[-1] if output.strip() else ""
        passed = outcome == case["expected"] and (status == 0) == (case["expected"] == "equivalent")
        if case["message"] and not re.search(case["message"], output, re.M):
            passed = False
            shown += f"; no line matches {case['message']}"
        results.append((case, outcome, seconds, passed))
        print(f"eco2-equiv-cases: {case['name']}: {outcome}, make exit {status}, {seconds:.0f} s, "
              f"{'as expected' if passed else 'NOT AS EXPECTED'}", flush=True)
        print(f"eco2-equiv-cases:   {shown}", flush=True)

    # Summary
    print(f"{'case':34} {'expected':16} {'result':16} {'time':>6}")
    for case, outcome, seconds, passed in results:
        print(f"{case['name']:34} {case['expected']:16} {outcome:16} {seconds:5.0f}s {'' if passed else 'MISS'}")
    misses = sum(1 for result in results if not result[3])
    print(f"eco2-equiv-cases: {len(results) - misses} of {len(results)} cases as expected")
    sys.exit(1 if misses or not results else 0)


if __name__ == "__main__":
    main()
