#!/usr/bin/env python3
# Threshold flavours of the cell LEFs

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

FLAVOURS = ("R", "L", "SL")
SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
IMPLANT = re.compile(r"^(R|L|SL)VT([NP])$")
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
MACRO_STATEMENTS = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")
SHOWN = 40


class ParseError(Exception):
    pass


def say(message):
    print("vt-lefs: " + message, flush=True)


# Statements of a LEF file, one a line, each with its line number
def statements(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[-1].endswith(";"):
                words[-1] = words[-1][:-1]
                if not words[-1]:
                    words.pop()
                if not words or ";" in " ".join(words):
                    raise ParseError(f"{path} line {number}: '{line.strip()}' not understood")
                yield number, words, True
            elif words[0] in ("MACRO", "PIN", "SITE", "END") and len(words) == 2 or words in (["PORT"], ["OBS"], ["END"]):
                yield number, words, False
            else:
                raise ParseError(f"{path} line {number}: '{line.strip()}' not understood")


def number_text(text, path, line):
    try:
        return str(Decimal(text).normalize())
    except InvalidOperation:
        raise ParseError(f"{path} line {line}: '{text}' is not a number")


# Shapes of a LAYER list, as sorted tuples per layer
def add_shape(shapes, layer, statement, path, line):
    if layer is None:
        raise ParseError(f"{path} line {line}: {statement[0]} before any LAYER")
    kind = statement[0]
    values = statement[1:]
    if kind == "RECT" and len(values) != 4:
        raise ParseError(f"{path} line {line}: RECT needs four numbers: {' '.join(statement)}")
    if kind == "POLYGON" and (len(values) < 6 or len(values) % 2):
        raise ParseError(f"{path} line {line}: POLYGON needs pairs of numbers: {' '.join(statement)}")
    shapes.setdefault(layer, []).append((kind,) + tuple(number_text(value, path, line) for value in values))


def freeze(shapes):
    return tuple(sorted((layer, tuple(sorted(items))) for layer, items in shapes.items()))


def read_lef(path, flavour):
    cells = {}
    macro = None
    pin = None
    block = None
    layer = None
    shapes = None
    site_block = None
    for line, statement, closed in statements(path):
        keyword = statement[0]

        # Top level
        if macro is None:
            if site_block:
                if keyword == "END" and len(statement) == 2 and statement[1] == site_block:
                    site_block = None
                elif not closed:
                    raise ParseError(f"{path} line {line}: '{' '.join(statement)}' inside SITE {site_block}")
                continue
            if keyword == "MACRO":
                match = SUFFIX.match(statement[1])
                if not match:
                    raise ParseError(f"{path} line {line}: macro {statement[1]} has no flavour suffix")
                if match.group(2) != flavour:
                    raise ParseError(f"{path} line {line}: macro {statement[1]} is not of flavour {flavour}")
                macro = statement[1]
                base = match.group(1)
                if base in cells:
                    raise ParseError(f"{path} line {line}: macro {macro} appears twice")
                cells[base] = {"line": line, "pins": {}, "obs": None}
                continue
            if keyword == "SITE" and not closed:
                site_block = statement[1]
                continue
            if keyword in HEADER and closed:
                continue
            if statement == ["END", "LIBRARY"]:
                break
            raise ParseError(f"{path} line {line}: '{' '.join(statement)}' not understood")

        cell = cells[base]

        # Shapes of a port or of the obstruction
        if block in ("PORT", "OBS"):
            if keyword == "END" and len(statement) == 1:
                frozen = freeze(shapes)
                if block == "PORT":
                    cell["pins"][pin]["ports"].append(frozen)
                else:
                    if cell["obs"] is not None:
                        raise ParseError(f"{path} line {line}: {macro} has a second OBS")
                    cell["obs"] = frozen
                block = None
                continue
            if keyword == "LAYER" and closed and len(statement) == 2:
                layer = statement[1]
                implant = IMPLANT.match(layer)
                if implant:
                    if implant.group(1) != flavour:
                        layer = f"implant {layer} in a {flavour} cell"
                    else:
                        layer = "VT" + implant.group(2)
                continue
            if keyword in ("RECT", "POLYGON") and closed:
                add_shape(shapes, layer, statement, path, line)
                continue
            raise ParseError(f"{path} line {line}: '{' '.join(statement)}' not understood in {block} of {macro}")

        # Pin
        if pin is not None:
            if keyword == "END" and len(statement) == 2 and statement[1] == pin:
                pin = None
                continue
            if keyword == "PORT":
                block, layer, shapes = "PORT", None, {}
                continue
            if keyword in PIN_STATEMENTS and closed:
                cell["pins"][pin][keyword] = " ".join(statement[1:])
                continue
            raise ParseError(f"{path} line {line}: '{' '.join(statement)}' not understood in pin {pin} of {macro}")

        # Macro
        if keyword == "END" and len(statement) == 2 and statement[1] == macro:
            macro = None
            continue
        if keyword == "PIN" and not closed:
            pin = statement[1]
            if pin in cell["pins"]:
                raise ParseError(f"{path} line {line}: pin {pin} of {macro} appears twice")
            cell["pins"][pin] = {"ports": []}
            continue
        if keyword == "OBS":
            block, layer, shapes = "OBS", None, {}
            continue
        if keyword in MACRO_STATEMENTS and closed:
            values = statement[1:]
            if keyword == "FOREIGN" and values:
                values = [SUFFIX.sub(r"\1", values[0])] + values[1:]
            if keyword in ("SIZE", "ORIGIN"):
                values = [value if value == "BY" else number_text(value, path, line) for value in values]
            cell[keyword] = " ".join(values)
            continue
        raise ParseError(f"{path} line {line}: '{' '.join(statement)}' not understood in {macro}")

    if macro is not None:
        raise ParseError(f"{path}: macro {macro} has no END")
    if not cells:
        raise ParseError(f"{path}: no macros read")
    return cells


def describe_items(items):
    return ", ".join(" ".join(shape) for shape in items) if items else "no shapes"


def describe_shapes(frozen):
    return "; ".join(f"{layer} {describe_items(items)}" for layer, items in frozen)


# Differences of one cell between the reference flavour and another
def compare(base, reference, other, flavour):
    found = []
    name = f"{base}: R and {flavour}"
    for keyword in MACRO_STATEMENTS:
        if reference.get(keyword) != other.get(keyword):
            found.append(f"{name} differ in {keyword}: {reference.get(keyword)} against {other.get(keyword)}")
    for pin in sorted(set(reference["pins"]) | set(other["pins"])):
        if pin not in other["pins"]:
            found.append(f"{name}: pin {pin} is missing from {flavour}")
            continue
        if pin not in reference["pins"]:
            found.append(f"{name}: pin {pin} is missing from R")
            continue
        first = reference["pins"][pin]
        second = other["pins"][pin]
        for keyword in PIN_STATEMENTS:
            if first.get(keyword) != second.get(keyword):
                found.append(f"{name} differ in {keyword} of pin {pin}: {first.get(keyword)} against "
                             f"{second.get(keyword)}")
        if sorted(first["ports"]) != sorted(second["ports"]):
            found.append(f"{name} differ in the shapes of pin {pin}: "
                         f"{' | '.join(describe_shapes(port) for port in first['ports'])} against "
                         f"{' | '.join(describe_shapes(port) for port in second['ports'])}")
    if reference["obs"] != other["obs"]:
        first = dict(reference["obs"] or ())
        second = dict(other["obs"] or ())
        for layer in sorted(set(first) | set(second)):
            if first.get(layer) != second.get(layer):
                found.append(f"{name} differ in OBS on {layer}: "
                             f"{describe_items(first.get(layer))} against {describe_items(second.get(layer))}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the cell LEFs of the three threshold flavours.")
    parser.add_argument("--rvt", required=True)
    parser.add_argument("--lvt", required=True)
    parser.add_argument("--slvt", required=True)
    arguments = parser.parse_args()
    paths = dict(zip(FLAVOURS, (arguments.rvt, arguments.lvt, arguments.slvt)))

    # Read each flavour
    libraries = {}
    for flavour, path in paths.items():
        say(f"reading {flavour} {path}")
        try:
            libraries[flavour] = read_lef(path, flavour)
        except (ParseError, OSError) as error:
            say(f"FAIL {error}")
            return 1
        cells = libraries[flavour]
        pins = sum(len(cell["pins"]) for cell in cells.values())
        shapes = sum(len(items) for cell in cells.values() for pin in cell["pins"].values()
                     for port in pin["ports"] for _, items in port)
        shapes += sum(len(items) for cell in cells.values() for _, items in cell["obs"] or ())
        say(f"{flavour}: {len(cells)} cells, {pins} pins, {shapes} pin and obstruction shapes")

    # Find cells missing from a flavour
    problems = []
    names = sorted(set().union(*(set(cells) for cells in libraries.values())))
    for base in names:
        missing = [flavour for flavour in FLAVOURS if base not in libraries[flavour]]
        if missing:
            problems.append(f"{base}: missing from {' '.join(missing)}")
    common = [base for base in names if all(base in libraries[flavour] for flavour in FLAVOURS)]

    # Compare each flavour with RVT
    for base in common:
        for flavour in FLAVOURS[1:]:
            problems.extend(compare(base, libraries["R"][base], libraries[flavour][base], flavour))
    say(f"{len(common)} cells compared in all three flavours, implant layers RVT, LVT and SLVT taken as one")

    # Report
    if problems:
        for problem in problems[:SHOWN]:
            say("FAIL " + problem)
        if len(problems) > SHOWN:
            say(f"FAIL and {len(problems) - SHOWN} more")
        say(f"FAIL {len(problems)} differences")
        return 1
    say(f"PASS {len(common)} cells have the same class, size, symmetry, site, pins, pin shapes and obstructions "
        f"in R, L and SL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
