#!/usr/bin/env python3
"""Remove output ports from the top module of a structural netlist"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_output_ports.py IN.v OUT.v TOP PORT [PORT...]")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\)\s*)?\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"remove_output_ports: module {top} not found in {source}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Drop each port from the list and make its declaration a wire
    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"remove_output_ports: {port} is not a port of {top}")
        names.remove(port)
        body, count = re.subn(r"\boutput(\s+wire)?(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                              lambda match: "wire%s %s;" % (match.group(2) or "", port), body)
        if count != 1:
            sys.exit(f"remove_output_ports: no single output declaration of {port} in {top}")
    new_header = text[header.start():header.start(2)] + ", ".join(names) + ");"
    text = text[:header.start()] + new_header + body + text[end:]

    open(target, "w").write(text)
    print(f"remove_output_ports: {', '.join(ports)} removed from {top}, written to {target}")


if __name__ == "__main__":
    main()
