#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# name_flags.py    RTL register names for the ECO's spare flags
# ----------------------------------------------------------------------------

"""Give the spare flip-flops that hold the ECO's flags their RTL names.

The equivalence checker relates the netlist's registers to the RTL's
through the synthesis stages, by name. The flags of the saturation record
sit in spare flip-flops named after their group, so the proof's copy of the
netlist calls each one by the name that synthesis of the patched RTL gives
the register it holds. Every other line is copied unchanged.
"""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="netlist of the ECO layout")
    parser.add_argument("table", help="the ECO's table of used spare cells")
    parser.add_argument("synthesis", help="netlist of the patched RTL's synthesis")
    parser.add_argument("out", help="netlist to write")
    arguments = parser.parse_args()

    with open(arguments.table, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    flags = {}
    for row in rows:
        match = re.fullmatch(r"flag of lane (\d)", row.get("function", ""))
        if match:
            flags[row["cell"]] = "u_regs/lock_clipped[%s]$_SDFF_PP0_" % match.group(1)
    if len(flags) != 2:
        sys.exit("name_flags: the table names %d flags, not 2" % len(flags))

    with open(arguments.synthesis) as handle:
        synthesis = handle.read()
    for name in flags.values():
        if "\\" + name + " " not in synthesis:
            sys.exit("name_flags: synthesis has no register %s" % name)

    with open(arguments.netlist) as handle:
        text = handle.read()
    for cell, name in flags.items():
        pattern = re.compile(r"^(\s*\S+\s+)%s(\s+\()" % re.escape(cell), re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + name + " " + match.group(2), text)
        if count != 1:
            sys.exit("name_flags: %s appears %d times as an instance" % (cell, count))
        print("%s named %s" % (cell, name))
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
