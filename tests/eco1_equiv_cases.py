#!/usr/bin/env python3
"""ECO1 equivalence cases"""

import argparse
import os
import re
import subprocess
import sys
import time


def read_cases(path):
    cases = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "case":
            if len(words) != 3 or words[2] not in ("equivalent", "not-equivalent", "refused"):
                sys.exit(f"{path}:{number}: a case needs a name and equivalent, not-equivalent or refused")
            cases.append({"name": words[1], "expected": words[2], "new_registers": None, "edits": []})
        elif not cases:
            sys.exit(f"{path}:{number}: edit before the first case")
        elif words[0] == "new-registers":
            cases[-1]["new_registers"] = "" if words[1:] == ["none"] else " ".join(words[1:])
        elif words[0] in ("swap", "connect", "rename", "add"):
            cases[-1]["edits"].append((number, words))
        else:
            sys.exit(f"{path}:{number}: unknown line {words[0]}")
    return cases


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


# Netlist edits
def find_instance(text, name):
    match = re.search(r"\s%s\s*\((.*?)\);" % re.escape(escape(name).rstrip()), text, re.S)
    if not match:
        raise ValueError(f"instance {name} not found")
    return match


def pin_pattern(pin):
    return re.compile(r"\.%s\((\s*[^()]*?\s*)\)" % re.escape(pin))


def edit(text, words):
    operation = words[0]
    if operation == "add":
        kind, name, connections = words[1], words[2], [word.split("=", 1) for word in words[3:]]
        wires = "".join(f" wire {escape(net)};\n" for pin, net in connections
                        if not re.search(r"\b(wire|input|output)\s+%s\s*;" % re.escape(escape(net).rstrip()), text))
        pins = ",\n    ".join(f".{pin}({escape(net)})" for pin, net in connections)
        return text.replace("\nendmodule", f"\n{wires} {kind} {escape(name)} ({pins});\nendmodule", 1)
    instance = find_instance(text, words[1])
    body = instance.group(1)
    if operation == "rename":
        start = instance.start() + 1
        return text[:start] + escape(words[2]) + text[start + len(escape(words[1])):]
    if operation == "swap":
        first, second = pin_pattern(words[2]).search(body), pin_pattern(words[3]).search(body)
        if not first or not second:
            raise ValueError(f"pins {words[2]} and {words[3]} not both on {words[1]}")
        swapped = {words[2]: second.group(1), words[3]: first.group(1)}
        body = re.sub(r"\.(%s|%s)\(([^()]*)\)" % (re.escape(words[2]), re.escape(words[3])),
                      lambda match: f".{match.group(1)}({swapped[match.group(1)]})", body)
    elif operation == "connect":
        if not pin_pattern(words[2]).search(body):
            raise ValueError(f"pin {words[2]} not on {words[1]}")
        body = pin_pattern(words[2]).sub(lambda match: f".{words[2]}({escape(words[3])})", body)
    return text[:instance.start(1)] + body + text[instance.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases/eco1_equiv/cases.txt")
    parser.add_argument("--netlist", default="build/hsinchu_reg/final.v")
    parser.add_argument("--work", default="build/hsinchu_reg_eco1/equiv_cases")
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
        print(f"eco1-equiv-cases: {case['name']}: {len(case['edits'])} edits, expecting {case['expected']}",
              flush=True)

        # Write the edited netlist
        text = original
        try:
            for number, words in case["edits"]:
                changed = edit(text, words)
                if changed == text:
                    raise ValueError(f"line {number} changed nothing")
                text = changed
        except ValueError as error:
            print(f"eco1-equiv-cases: {case['name']}: edit failed: {error}", flush=True)
            results.append((case, "edit failed", 0, False))
            continue
        netlist = os.path.join(folder, "final.v")
        open(netlist, "w").write(text)

        # Run the proof on it
        command = [options.make, "--no-print-directory", "eco1-equiv-release",
                   f"ECO1_RELEASE_NETLIST={options.netlist}", f"ECO1_NETLIST={netlist}",
                   f"ECO1_EQUIV_DIR={folder}/equiv"]
        if case["new_registers"] is not None:
            command.append(f"ECO1_EQUIV_NEW_REGISTERS={case['new_registers']}")
        began = time.time()
        with open(os.path.join(folder, "make.log"), "w") as log:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - began
        output = open(os.path.join(folder, "make.log")).read()
        verdict = re.search(r"^eco1-equiv: result: (.*) \(exit (\d+)\)", output, re.M)
        if verdict:
            outcome = verdict.group(1).replace(" ", "-")
        elif re.search(r"^free_registers: .*(not found|already present|not in the other netlist)", output, re.M):
            outcome = "refused"
        else:
            outcome = "no result"
        passed = outcome == case["expected"] and (status == 0) == (case["expected"] == "equivalent")
        results.append((case, outcome, seconds, passed))
        print(f"eco1-equiv-cases: {case['name']}: {outcome}, make exit {status}, {seconds:.0f} s, "
              f"{'as expected' if passed else 'NOT AS EXPECTED'}", flush=True)

    # Summary
    print(f"{'case':34} {'expected':16} {'result':16} {'time':>6}")
    for case, outcome, seconds, passed in results:
        print(f"{case['name']:34} {case['expected']:16} {outcome:16} {seconds:5.0f}s {'' if passed else 'MISS'}")
    misses = sum(1 for result in results if not result[3])
    print(f"eco1-equiv-cases: {len(results) - misses} of {len(results)} cases as expected")
    sys.exit(1 if misses or not results else 0)


if __name__ == "__main__":
    main()
