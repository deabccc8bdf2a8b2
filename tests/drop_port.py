#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_port.py    Copy of a netlist without one output port
# ----------------------------------------------------------------------------

import re
import sys


def drop_port(text, top, port):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {top} has no port {port}")
    names.remove(port)
    new_header = "module %s (%s);" % (top, ",\n    ".join(names))
    text = text[:header.start()] + new_header + text[header.end():]

    # The port becomes a wire, so whatever drives it stays legal.
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: {port} is not declared as an output")
    return text


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py NETLIST TOP PORT OUTPUT")
    netlist, top, port, output = sys.argv[1:]
    with open(netlist) as source:
        text = source.read()
    with open(output, "w") as target:
        target.write(drop_port(text, top, port))
