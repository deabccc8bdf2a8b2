#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_chains.py    Scan chain lengths traced through a netlist
# ----------------------------------------------------------------------------

import re
import sys

CHAINS = 17
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"SDF[HL]x\d")
BUFFER = re.compile(r"(BUF|HB)\w*x\d")
INVERTER = re.compile(r"(INV|CKINV)\w*x\d")

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(%s)\s*\((.*)\)\s*$" % NAME, re.S)
PIN = re.compile(r"\.(\w+)\(\s*(%s)?\s*\)" % NAME)
ASSIGN = re.compile(r"^\s*assign\s+(%s)\s*=\s*(%s)\s*$" % (NAME, NAME), re.S)


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]

    cells = {}
    aliases = {}
    for statement in body.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            aliases[assign.group(1).strip()] = assign.group(2).strip()
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(instance.group(3)) if net}
        cells[instance.group(2).strip()] = (instance.group(1), pins)
    return cells, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def trace(chain, cells, aliases, drivers):
    start = resolve(f"scan_in[{chain}]", aliases)
    net = resolve(f"scan_out[{chain}]", aliases)
    flops = []
    inversions = 0
    visited = set()
    while net != start:
        if net in visited:
            sys.exit(f"chain {chain}: loop at net {net}")
        visited.add(net)
        if net not in drivers:
            sys.exit(f"chain {chain}: net {net} after {len(flops)} flops has no driver, "
                     f"so the chain does not reach scan_in[{chain}]")
        name, pin = drivers[net]
        master, pins = cells[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            net = pins.get("SI")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A")
        else:
            sys.exit(f"chain {chain}: net {net} is driven by {master} {name}, not by a scan path")
        if net is None:
            sys.exit(f"chain {chain}: {name} has an open input")
        net = resolve(net, aliases)
    return flops, inversions


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: trace_chains.py NETLIST CHAINS_FILE")
    cells, aliases = read_netlist(sys.argv[1])

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[resolve(net, aliases)] = (name, pin)

    chained = set()
    rows = []
    for chain in range(CHAINS):
        flops, inversions = trace(chain, cells, aliases, drivers)
        chained.update(flops)
        # Each scan flop's QN inverts once, as does every inverter on the way.
        inverts = (len(flops) + inversions) % 2
        rows.append((chain, len(flops), inverts))
        print(f"chain {chain:2d}: {len(flops):5d} flops, {inversions} inverters, output inverted {inverts}")

    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    unchained = sorted(scan_flops - chained)
    print(f"{len(chained)} of {len(scan_flops)} scan flops on the {CHAINS} chains")
    if unchained:
        sys.exit(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")

    with open(sys.argv[2], "w") as out:
        for row in rows:
            out.write("%d %d %d\n" % row)


if __name__ == "__main__":
    main()
