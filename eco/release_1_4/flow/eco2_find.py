#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_find.py    Nets of the saturation record change, found by function
# ----------------------------------------------------------------------------

"""Find the nets that the saturation record change taps, by their function.

The routed netlist keeps register names but not the names of the decode
nets, which synthesis and repair renamed, merged and buffered. Each
combinational net is simulated on random register states, with the
captured address drawn mostly from the decoded addresses, and its
signature is compared with that of each wanted function of the registers.
Of the nets that match, the one with a pin nearest the spare group that
uses it is taken. The equivalence checks then prove the result.
"""

import argparse
import collections
import gzip
import random
import re
import sys

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
STATE_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fake)")

# Registers by name, as the routed netlist keeps them
REQUEST = "u_handshake/bus_request$_SDFF_PP0_"
WRITE = "u_handshake/bus_write$_DFFE_PP_"
WRITE_DATA = "u_handshake/bus_write_data[{}]$_DFFE_PP_"
ADDRESS = "u_handshake/bus_address[{}]$_DFFE_PP_"
CORE_RESET = "u_core_reset/rst[4]$_DFF_P_"
RUN = "run_control$_SDFF_PP0_"
FIR_CLIP = "u_lane{}/u_fir/fir_clip$_SDFF_PP0_"
READ_DATA = "u_regs/bus_read_data[{}]$_DFFE_PP_"

# Addresses that the decode distinguishes
ADDRESSES = [0x000, 0x110, 0x210, 0x010, 0x100, 0x200, 0x111, 0x310, 0x001,
             0x002, 0x003, 0x410, 0x810, 0x112, 0x10A, 0x090, 0x118, 0x150]


def liberty_functions(files):
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = pins
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    cells = {}
    for match in instance.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)})
    if not cells:
        sys.exit("eco2_find: no instance read from " + path)
    return cells


def read_places(path):
    places = {}
    inside = False
    row = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = row.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not places:
        sys.exit("eco2_find: no placed component read from " + path)
    return places


class Simulation:
    def __init__(self, cells, functions, seed):
        self.cells = cells
        self.functions = functions
        self.random = random.Random(seed)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.value = {}
        self.state = {}
        self.compiled = {}

    def set_register(self, name, bits):
        if name not in self.cells:
            sys.exit("eco2_find: no register " + name)
        self.state[name] = bits

    def register(self, name):
        master, pins = self.cells[name]
        if "QN" not in pins:
            sys.exit("eco2_find: register %s has no QN" % name)
        return ~self.evaluate(pins["QN"]) & MASK, pins["QN"]

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = self.random.getrandbits(PATTERNS)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            function = self.functions.get(master, {}).get(pin)
            if STATE_CELL.match(master) or function is None or "IQ" in function:
                state = self.state.get(name)
                if state is None:
                    state = self.random.getrandbits(PATTERNS)
                self.value[current] = ~state & MASK if pin == "QN" else state
                stack.pop()
                continue
            if function in ("0", "1"):
                self.value[current] = MASK if function == "1" else 0
                stack.pop()
                continue
            names = [symbol for symbol in re.findall(r"[A-Za-z_]\w*", function) if symbol in pins]
            missing = [pins[symbol] for symbol in names if pins[symbol] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            if function not in self.compiled:
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                self.compiled[function] = compile(expression, "<liberty>", "eval")
            values = {symbol: self.value[pins[symbol]] for symbol in names}
            self.value[current] = eval(self.compiled[function], {}, values) & MASK
            stack.pop()
        return self.value[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=14)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    places = read_places(arguments.def_file)
    simulation = Simulation(cells, liberty_functions(arguments.liberty), arguments.seed)

    # Captured address, mostly decoded values
    addresses = [simulation.random.choice(ADDRESSES) if simulation.random.random() < 0.85
                 else simulation.random.getrandbits(12) for _ in range(PATTERNS)]
    for bit in range(12):
        bits = 0
        for index, address in enumerate(addresses):
            if address >> bit & 1:
                bits |= 1 << index
        simulation.set_register(ADDRESS.format(bit), bits)

    def register(name):
        return simulation.register(name)[0]

    def inverse(value):
        return ~value & MASK

    def address_is(value, bits):
        result = MASK
        for bit in bits:
            address = register(ADDRESS.format(bit))
            result &= address if value >> bit & 1 else inverse(address)
        return result

    request = register(REQUEST)
    write = register(WRITE)
    write_data2 = register(WRITE_DATA.format(2))
    core_reset = register(CORE_RESET)
    run = register(RUN)
    clip = [register(FIR_CLIP.format(lane)) for lane in (0, 1)]
    lane_block = [address_is(0x100, range(8, 12)), address_is(0x200, range(8, 12))]
    lock_offset = address_is(0x10, range(8))
    id_read = request & inverse(write) & address_is(0x000, range(12))
    register_block = address_is(0x000, range(8, 12))
    offset_zero = address_is(0x000, range(8))

    # Wanted functions: name, signature, spare group that takes it
    wanted = [
        ("request", request, "loop0"),
        ("request_n", inverse(request), "loop0"),
        ("write", write, "loop0"),
        ("write_data2", write_data2, "loop0"),
        ("core_reset_n_regs", inverse(core_reset), "regs"),
        ("core_reset_n_loop1", inverse(core_reset), "loop1"),
        ("run_n_regs", inverse(run), "regs"),
        ("run_n_loop1", inverse(run), "loop1"),
        ("clip_n0", inverse(clip[0]), "regs"),
        ("clip_n1", inverse(clip[1]), "loop1"),
        ("lane_block0", lane_block[0], "regs"),
        ("lane_block1", lane_block[1], "loop1"),
        ("lock_offset_regs", lock_offset, "regs"),
        ("lock_offset_loop1", lock_offset, "loop1"),
        ("register_block", register_block, "regs"),
        ("offset_zero", offset_zero, "regs"),
    ]

    for net in list(simulation.driver):
        simulation.evaluate(net)
    by_signature = collections.defaultdict(list)
    for net, value in simulation.value.items():
        if net in simulation.driver:
            by_signature[value].append(net)

    def centre(group):
        members = [place for name, place in places.items() if name.startswith("spare_%s_" % group)]
        if not members:
            sys.exit("eco2_find: no spare group " + group)
        return (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))

    def distance(net, point):
        pins = [simulation.driver[net]] + simulation.loads.get(net, [])
        best = None
        for name, _ in pins:
            if name in places:
                x, y = places[name]
                length = abs(x - point[0]) + abs(y - point[1])
                best = length if best is None else min(best, length)
        return best

    # The adc_clip registers drive west ports with little of the period
    # left inside the block, so no net they drive is taken.
    avoided = {pins["QN"] for name, (master, pins) in cells.items() if name.startswith("adc_clip[")}

    found = {}
    lines = ["function\tnet\tdriver\tcandidates\tdistance_um"]
    for name, signature, group in wanted:
        candidates = [net for net in by_signature.get(signature, []) if net not in avoided]
        candidates = [net for net in candidates if not simulation.cells[simulation.driver[net][0]][0].startswith("TIE")]
        if not candidates:
            sys.exit("eco2_find: no net has the function " + name)
        point = centre(group)
        candidates.sort(key=lambda net: (distance(net, point) is None, distance(net, point) or 0, net))
        net = candidates[0]
        found[name] = net
        lines.append("%s\t%s\t%s\t%d\t%.1f" % (name, net, simulation.driver[net][0], len(candidates),
                                              (distance(net, point) or 0) / 1000))

    # Read data bit 2 takes the read term at its register's D pin
    name = READ_DATA.format(2)
    if name not in cells:
        sys.exit("eco2_find: no register " + name)
    found["read_data_d2"] = cells[name][1]["D"]
    lines.append("read_data_d2\t%s\t%s\t1\t0.0" % (cells[name][1]["D"], name))

    # ID revision. The D pins of read data bits 0 and 1 end long read
    # paths, so the revision may enter further up: every gate input in the
    # three levels before each D pin is tried, and an input qualifies when
    # clearing it (bit 0) or setting it (bit 1) on an ID read gives exactly
    # the new next state. The connection stage chooses among them by
    # timing.
    def cone_value(net, override, depth):
        if net not in simulation.driver or depth == 0:
            return simulation.value[net]
        name, pin = simulation.driver[net]
        master, pins = cells[name]
        function = simulation.functions.get(master, {}).get(pin)
        if STATE_CELL.match(master) or function is None or "IQ" in function or function in ("0", "1"):
            return simulation.value[net]
        values = {}
        for symbol in set(re.findall(r"[A-Za-z_]\w*", function)):
            if symbol not in pins:
                continue
            value = cone_value(pins[symbol], override, depth - 1)
            if (name, symbol) in override:
                value = override[(name, symbol)](value)
            values[symbol] = value
        return eval(simulation.compiled[function], {}, values) & MASK

    def cone_pins(net, depth):
        result = []
        if depth == 0 or net not in simulation.driver:
            return result
        name, pin = simulation.driver[net]
        master, pins = cells[name]
        function = simulation.functions.get(master, {}).get(pin)
        if STATE_CELL.match(master) or function is None or "IQ" in function or function in ("0", "1"):
            return result
        for symbol in sorted(set(re.findall(r"[A-Za-z_]\w*", function))):
            if symbol in pins:
                result.append((name, symbol))
                # A gate further up is changed for every load of its net,
                # so the search climbs only where this gate is the one load.
                if all(load == name for load, _ in simulation.loads.get(pins[symbol], [])):
                    result.extend(cone_pins(pins[symbol], depth - 1))
        return result

    for bit, change in ((0, lambda value: value & inverse(id_read)), (1, lambda value: value | id_read)):
        name = READ_DATA.format(bit)
        if name not in cells:
            sys.exit("eco2_find: no register " + name)
        d_net = cells[name][1]["D"]
        old = simulation.value[d_net]
        target = change(old)
        if target == old:
            sys.exit("eco2_find: ID reads do not reach read data bit %d" % bit)
        candidates = [(name, "D")]
        for pair in cone_pins(d_net, 3):
            if cone_value(d_net, {pair: change}, 4) == target and pair not in candidates:
                candidates.append(pair)
        # For bit 1 a product term of the D pin's own gate may take the
        # revision on all of its inputs at once, which keeps it off the
        # term that carries the late read data.
        terms = []
        if bit == 1:
            gate, output = simulation.driver[d_net]
            function = simulation.functions[cells[gate][0]][output]
            for term in function.split("+"):
                term_pins = tuple(sorted(set(re.findall(r"[A-Za-z_]\w*", term))))
                override = {(gate, pin): change for pin in term_pins}
                if cone_value(d_net, override, 4) == target:
                    terms.append("{%s {%s}}" % (gate, " ".join(term_pins)))
        found["id_bit%d_terms" % bit] = " ".join(terms)
        found["id_bit%d_pins" % bit] = " ".join("{%s %s}" % pair for pair in candidates)
        lines.append("id_bit%d_pins\t%s\t-\t%d\t-" % (bit, " ".join("%s/%s" % pair for pair in candidates),
                                                        len(candidates)))

    with open(arguments.out, "w") as handle:
        handle.write("# Nets of the saturation record change, written by flow/eco2_find.py\n")
        handle.write("set eco2_nets [dict create]\n")
        for name, net in found.items():
            handle.write("dict set eco2_nets %-20s {%s}\n" % (name, net))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
