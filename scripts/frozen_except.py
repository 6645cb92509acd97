#!/usr/bin/env python3
"""Write, or check, the removed cells of an ECO stage's cell list into a sign-off configuration's except list."""

import argparse
import sys

BEGIN = "# BEGIN removed hold buffers"
END = "# END removed hold buffers"


def fail(message):
    print(f"frozen: FAIL {message}")
    sys.exit(1)


def removed_cells(path):
    names = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] not in ("added", "removed", "swapped", "resized") or len(fields) != 4:
                    fail(f"{path}:{number}: line not understood: {line.strip()}")
                if fields[0] == "removed":
                    name = fields[1].replace("\\", "")
                    if name in names:
                        fail(f"{path}:{number}: {name} removed twice")
                    names.append(name)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="the stage's list of changed cells")
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="only compare, and fail where they differ")
    args = parser.parse_args()
    names = removed_cells(args.cells)
    try:
        with open(args.config) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {args.config}: {error}")
    begin = [index for index, line in enumerate(lines) if line.strip().startswith(BEGIN)]
    end = [index for index, line in enumerate(lines) if line.strip().startswith(END)]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        fail(f"{args.config} needs one '{BEGIN}' line and one '{END}' line after it")
    indent = lines[begin[0]][: len(lines[begin[0]]) - len(lines[begin[0]].lstrip())]
    block = [f'{indent}"{name}",' for name in names]
    listed = [line.strip().rstrip(",").strip('"') for line in lines[begin[0] + 1: end[0]]]
    if args.check:
        if listed != names:
            missing = sorted(set(names) - set(listed))
            extra = sorted(set(listed) - set(names))
            fail(f"{args.config} lists {len(listed)} removed cells, the stage removed {len(names)}: "
                 f"{len(missing)} not listed (first {missing[:1]}), {len(extra)} listed but kept (first {extra[:1]})")

        # Hold the block to the lines that a write gives, so that a lost comma or quote fails here and not in TOML
        for number, (line, written) in enumerate(zip(lines[begin[0] + 1: end[0]], block), begin[0] + 2):
            if line != written:
                fail(f"{args.config}:{number}: '{line}' is not written as '{written}'")
        print(f"frozen: PASS {args.config} lists the {len(names)} cells that the stage removed")
        return
    lines[begin[0] + 1: end[0]] = block
    with open(args.config, "w") as handle:
        handle.write("\n".join(lines))
    print(f"frozen: wrote {len(names)} removed cells into {args.config}")


if __name__ == "__main__":
    main()
