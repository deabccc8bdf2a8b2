#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py    Spare cell groups in the final layout
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys

# Bounds in um. A leaf's sinks should lie within the clock tree's cluster
# span of 20 um. A group is set in a 3 um square, and 10 um leaves room for
# legal placement to spread it. A group stands among its unit's cells when
# at least MIN_NEAR of them lie within NEAR_UM of its centre; a unit in two
# clusters can have its mean place where none of its cells are.
MIN_GROUPS = 8
LEAF_DISTANCE_UM = 20.0
BOX_SIDE_UM = 10.0
NEAR_UM = 10.0
MIN_NEAR = 10
SCAN_ENABLE = "scan_en"
TRACE_DEPTH = 64

# Repair builds the scan enable tree and the chains from buffers and pairs
# of inverters, so a trace through them counts the inverters. A clock leaf
# must be a buffer.
BUFFER_PATTERN = re.compile(r"^(BUF|HB)")
INVERTER_PATTERN = re.compile(r"^(INV|CKINV)")
FLOP_PATTERN = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
ICG_PATTERN = re.compile(r"^ICG")


class Failure(Exception):
    pass


# ============================================================================
# Settings
# ============================================================================

def tcl_commands(text):
    """Commands of a Tcl file of plain words and braced words."""
    commands = []
    words = []
    position = 0
    at_start = True
    while position < len(text):
        char = text[position]
        if char == "\n" or char == ";":
            if words:
                commands.append(words)
            words = []
            at_start = True
            position += 1
        elif char.isspace():
            position += 1
        elif char == "#" and at_start:
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
        elif char == "{":
            depth = 1
            end = position + 1
            while end < len(text) and depth:
                if text[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise Failure("unbalanced braces")
            words.append(text[position + 1:end - 1])
            at_start = False
            position = end
        elif char in "\"[$\\":
            raise Failure(f"unsupported Tcl at: {text[position:position + 40]!r}")
        else:
            end = position
            while end < len(text) and not text[end].isspace() and text[end] != ";":
                end += 1
            words.append(text[position:end])
            at_start = False
            position = end
    if words:
        commands.append(words)
    return commands


def tcl_list(text):
    commands = tcl_commands(text.replace("\n", " "))
    return commands[0] if commands else []


def read_settings(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    values = {}
    for words in tcl_commands(text):
        if len(words) != 3 or words[0] != "set":
            raise Failure(f"{path}: only plain set commands are read, found: {' '.join(words)[:60]}")
        values[words[1]] = words[2]
    needed = ["spare_groups", "spare_gates", "spare_flop", "spare_tie", "spare_share_max"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)}")

    fields = tcl_list(values["spare_groups"])
    if len(fields) % 3:
        raise Failure(f"{path}: spare_groups is not a list of name, expression and clocks")
    groups = []
    for index in range(0, len(fields), 3):
        name, pattern, clocks = fields[index:index + 3]
        # Python reads the anchors and lookahead of these expressions as
        # Tcl does. Other Tcl classes would need translating.
        try:
            expression = re.compile(pattern)
        except re.error as error:
            raise Failure(f"{path}: expression of group {name}: {error}")
        clocks = tcl_list(clocks)
        if len(clocks) != 2:
            raise Failure(f"{path}: group {name} does not give two clocks")
        groups.append({"name": name, "pattern": pattern, "expression": expression, "clocks": clocks})

    fields = tcl_list(values["spare_gates"])
    if len(fields) % 2 or not fields:
        raise Failure(f"{path}: spare_gates is not a list of kind and cell")
    gates = [(fields[index], fields[index + 1]) for index in range(0, len(fields), 2)]
    try:
        share = float(values["spare_share_max"])
    except ValueError:
        raise Failure(f"{path}: spare_share_max is not a number")
    return groups, gates, values["spare_flop"], values["spare_tie"], share


# ============================================================================
# LEF
# ============================================================================

def read_lefs(paths):
    """Cell name -> class, size in um and pin directions."""
    cells = {}
    for path in paths:
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise Failure(f"{path}: {error.strerror}")
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise Failure(f"{path}: cell {name} has no CLASS or SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            cells[name] = {"class": " ".join(kind.group(1).split()),
                           "size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if not cells:
        raise Failure("no cells in the LEF files")
    return cells


def is_standard(cell):
    return cell["class"].startswith("CORE") and cell["class"] not in ("CORE SPACER", "CORE WELLTAP")


# ============================================================================
# DEF
# ============================================================================

def read_def(path, cells):
    """Components but fillers, port directions and the pins of every net."""
    units = None
    components = {}
    ports = {}
    nets = {}
    declared = {}
    section = None
    entry = None
    net_pins = None
    ended = False
    try:
        source = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                    counted = 0
                elif words[0] in ("SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    ended = True
                continue

            if stripped == "END " + section:
                if section in declared and counted != declared[section]:
                    raise Failure(f"{path}: {section} declares {declared[section]}, holds {counted}")
                section = None
                continue

            if section == "COMPONENTS":
                if entry is None:
                    if not stripped.startswith("- "):
                        raise Failure(f"{path}:{number}: unparsed line in COMPONENTS")
                    entry = stripped
                else:
                    entry += " " + stripped
                if not entry.endswith(";"):
                    continue
                words = entry.split()
                entry = None
                counted += 1
                name, master = words[1], words[2]
                if master not in cells:
                    raise Failure(f"{path}:{number}: {name} is a {master}, which no LEF file holds")
                if cells[master]["class"] == "CORE SPACER":
                    continue
                status = None
                place = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                        status = word
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    elif word == "UNPLACED":
                        status = word
                components[name] = (master, status, place)

            elif section == "PINS":
                words = stripped.split()
                if words and words[0] == "-":
                    port = words[1]
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]

            elif section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    counted += 1
                    net_pins = []
                    nets[words[1]] = net_pins
                    words = words[2:]
                elif net_pins is not None:
                    words = stripped.split()
                else:
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise Failure(f"{path}:{number}: unparsed connection")
                        net_pins.append((words[index + 1], words[index + 2]))
                        index += 4
                    elif word in ("+", ";"):
                        net_pins = None
                        break
                    else:
                        raise Failure(f"{path}:{number}: unparsed net line")

    if section is not None or not ended:
        raise Failure(f"{path}: ends inside {section or 'the design'}, the file is cut short")
    if units is None or "COMPONENTS" not in declared or "NETS" not in declared:
        raise Failure(f"{path}: no UNITS, COMPONENTS or NETS")
    return units, components, ports, nets


# ============================================================================
# Used cell table
# ============================================================================

USED_HEADER = ["group", "cell", "master", "function", "pins"]


def read_used(path):
    """Rows of the ECO's table of connected spare cells, by cell."""
    try:
        with open(path) as source:
            lines = source.read().split("\n")
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    if lines[0].rstrip("\r").split("\t") != USED_HEADER:
        raise Failure(f"{path}: the first line is not the header {' '.join(USED_HEADER)}")
    if lines[-1]:
        raise Failure(f"{path}: the last line has no line end, the file is cut short")
    rows = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.rstrip("\r").split("\t")
        if len(fields) != len(USED_HEADER) or not all(field.strip() for field in fields):
            raise Failure(f"{path}:{number}: unparsed row, {len(fields)} fields")
        group, cell, master, function, pin_text = fields
        pins = {}
        for pair in pin_text.split():
            pin, equals, net = pair.partition("=")
            if not pin or not equals or not net or pin in pins:
                raise Failure(f"{path}:{number}: unparsed pin and net {pair!r}")
            pins[pin] = net
        if cell in rows:
            raise Failure(f"{path}:{number}: {cell} listed twice")
        rows[cell] = {"group": group, "master": master, "function": function, "pins": pins}
    return rows


def read_clock_nets(path):
    """Net on the CLK pin of each spare flip-flop in the layout before the
    change. A plain scan, since the rest of that DEF is not needed."""
    clocks = {}
    pin = re.compile(r"\( (spare_\w+) CLK \)")
    section = False
    ended = False
    net = None
    try:
        source = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    with source:
        for line in source:
            stripped = line.strip()
            if not section:
                if stripped.startswith("NETS "):
                    section = True
                elif stripped == "END DESIGN":
                    ended = True
                continue
            if stripped == "END NETS":
                section = False
                continue
            if stripped.startswith("- "):
                net = stripped.split()[1]
            if "spare_" in line:
                for instance in pin.findall(line):
                    clocks[instance] = net
    if section or not ended:
        raise Failure(f"{path}: ends inside {'its nets' if section else 'the design'}, the file is cut short")
    if not clocks:
        raise Failure(f"{path}: no spare flip-flop clock in its nets")
    return clocks


# ============================================================================
# Layout
# ============================================================================

class Layout:
    def __init__(self, def_path, lef_paths):
        self.cells = read_lefs(lef_paths)
        self.units, self.components, self.ports, self.nets = read_def(def_path, self.cells)
        self.net_of = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance != "PIN" and instance not in self.components:
                    raise Failure(f"net {net} names {instance}, which is no component")
                self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        """Direction as seen from the net, so an input port drives it."""
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        return self.cells[self.master(instance)]["pins"].get(pin)

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets[net]
                if self.direction(instance, pin) in ("OUTPUT", "INOUT")]

    def placed(self, instance):
        master, status, place = self.components[instance]
        return status in ("PLACED", "FIXED") and place is not None

    def centre(self, instance):
        """Centre in um. The DEF place is the corner of the turned cell."""
        master, status, place = self.components[instance]
        width, height = self.cells[master]["size"]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def box(self, instance):
        x, y = self.centre(instance)
        width, height = self.cells[self.master(instance)]["size"]
        if self.components[instance][2][2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x - width / 2, y - height / 2, x + width / 2, y + height / 2

    def single_input(self, instance):
        inputs = [pin for pin, direction in self.cells[self.master(instance)]["pins"].items()
                  if direction == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def repeater_input(self, instance):
        master = self.master(instance)
        if BUFFER_PATTERN.match(master) or INVERTER_PATTERN.match(master):
            return self.single_input(instance)
        return None

    def trace_up(self, net, through):
        """Port or cell output reached from a net back through the cells
        whose input through() names, and the inverters passed on the way."""
        inversions = 0
        for _ in range(TRACE_DEPTH):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin, inversions, None
            next_pin = through(instance)
            if next_pin is None:
                return (instance, pin), inversions, f"{instance} {pin} ({self.master(instance)})"
            if INVERTER_PATTERN.match(self.master(instance)):
                inversions += 1
            net = self.net_of.get((instance, next_pin))
            if net is None:
                return None, inversions, f"{instance} {next_pin} is open"
        return None, inversions, "a trace too deep"


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, key, text, problems):
        if problems:
            self.failed += 1
            print(f"FAIL {key}: {text}")
            for problem in problems[:12]:
                print(f"     {problem}")
            if len(problems) > 12:
                print(f"     and {len(problems) - 12} more")
        else:
            self.passed += 1
            print(f"PASS {key}: {text}")


def check(layout, settings, report, used=None, base_clocks=None):
    groups, gates, flop_cell, tie_cell, share_max = settings

    # Expected cells of each group
    for group in groups:
        cells = {f"spare_{group['name']}_tie": tie_cell,
                 f"spare_{group['name']}_ff0": flop_cell,
                 f"spare_{group['name']}_ff1": flop_cell}
        for kind, cell in gates:
            cells[f"spare_{group['name']}_{kind}"] = cell
        group["cells"] = cells
        group["gates"] = [f"spare_{group['name']}_{kind}" for kind, cell in gates]
        group["flops"] = [f"spare_{group['name']}_ff0", f"spare_{group['name']}_ff1"]
        group["tie"] = f"spare_{group['name']}_tie"

    spares = sorted(name for name in layout.components if name.startswith("spare_"))
    present = {group["name"] for group in groups if any(name in layout.components for name in group["cells"])}

    # Group count
    problems = []
    if len(groups) < MIN_GROUPS:
        problems.append(f"the settings give {len(groups)} groups")
    if len(present) < MIN_GROUPS:
        problems.append(f"the layout holds {len(present)} of them")
    report.item("groups", f"at least {MIN_GROUPS} groups in the settings and in the layout "
                f"({len(groups)} and {len(present)})", problems)

    # Completeness and masters
    problems = []
    known = set()
    for group in groups:
        for name, cell in group["cells"].items():
            known.add(name)
            if name not in layout.components:
                problems.append(f"{group['name']}: no {name}")
            elif layout.master(name) != cell:
                problems.append(f"{group['name']}: {name} is a {layout.master(name)}, not a {cell}")
    for name in spares:
        if name not in known:
            problems.append(f"{name} belongs to no group of the settings")
    report.item("complete", "every group holds its tie cell, two flip-flops and one gate of each kind, "
                "of the settings' cells", problems)

    def exists(name):
        return name in layout.components

    # Cells that the ECO connected are judged by their rows alone.
    listed = set(used or {})

    def unlisted(name):
        return exists(name) and name not in listed

    spare_word = "" if used is None else "unlisted "

    # Tie nets
    tie_nets = {}
    problems = []
    for group in groups:
        if not exists(group["tie"]):
            problems.append(f"{group['name']}: no tie cell")
            continue
        outputs = [pin for pin, direction in layout.cells[layout.master(group["tie"])]["pins"].items()
                   if direction == "OUTPUT"]
        nets = {layout.net_of.get((group["tie"], pin)) for pin in outputs} - {None}
        if len(nets) != 1:
            problems.append(f"{group['name']}: tie cell output on {len(nets)} nets")
            continue
        tie_nets[group["name"]] = nets.pop()
    tie_problems = problems

    problems = list(tie_problems)
    for group in groups:
        tie_net = tie_nets.get(group["name"])
        if tie_net is None:
            continue
        for gate in filter(unlisted, group["gates"]):
            for pin, direction in layout.cells[layout.master(gate)]["pins"].items():
                if direction != "INPUT":
                    continue
                net = layout.net_of.get((gate, pin))
                if net != tie_net:
                    problems.append(f"{gate} {pin} on {net or 'no net'}, not {tie_net}")
        for flop in filter(unlisted, group["flops"]):
            net = layout.net_of.get((flop, "D"))
            if net != tie_net:
                problems.append(f"{flop} D on {net or 'no net'}, not {tie_net}")
    report.item("inputs", f"every {spare_word}gate input and flip-flop D on its group's tie net", problems)

    problems = list(tie_problems)
    for group in groups:
        tie_net = tie_nets.get(group["name"])
        if tie_net is None:
            continue
        drivers = layout.drivers(tie_net)
        if len(drivers) != 1 or drivers[0][0] != group["tie"]:
            problems.append(f"{tie_net} driven by {', '.join(' '.join(pin) for pin in drivers)}")
        members = set(group["gates"]) | set(group["flops"]) | {group["tie"]}
        for instance, pin in layout.nets[tie_net]:
            if instance not in members or (instance in group["flops"] and pin != "D"):
                problems.append(f"{tie_net} reaches {instance} {pin}")
    report.item("tie", "each tie net driven by its group's tie cell alone and reaching the group's "
                "spare inputs alone", problems)

    # Gate outputs
    problems = []
    for group in groups:
        for gate in filter(unlisted, group["gates"]):
            for pin, direction in layout.cells[layout.master(gate)]["pins"].items():
                if direction == "INPUT":
                    continue
                net = layout.net_of.get((gate, pin))
                if net is not None and len(layout.nets[net]) > 1:
                    others = [" ".join(other) for other in layout.nets[net] if other != (gate, pin)]
                    problems.append(f"{gate} {pin} drives {net} to {', '.join(others[:3])}")
    report.item("outputs", f"every {spare_word}gate output open (no net, or a net with no other pin)", problems)

    if used is not None:
        check_used(layout, groups, tie_nets, used, base_clocks, report)

    # Flip-flop clocks
    def clock_input(instance):
        if ICG_PATTERN.match(layout.master(instance)):
            return "CLK"
        return layout.repeater_input(instance)

    leaf_problems = []
    domain_problems = []
    leaf_distances = []
    for group in groups:
        for flop, clock in zip(group["flops"], group["clocks"]):
            if not exists(flop):
                continue
            net = layout.net_of.get((flop, "CLK"))
            if net is None:
                leaf_problems.append(f"{flop} CLK is open")
                domain_problems.append(f"{flop} CLK is open")
                continue
            drivers = layout.drivers(net)
            if len(drivers) != 1 or drivers[0][0] == "PIN" or not BUFFER_PATTERN.match(layout.master(drivers[0][0])):
                leaf_problems.append(f"{flop} CLK on {net}, not driven by one buffer")
            elif not layout.placed(drivers[0][0]) or not layout.placed(flop):
                leaf_problems.append(f"{flop} or its leaf {drivers[0][0]} is not placed")
            else:
                gap = distance(layout.centre(flop), layout.centre(drivers[0][0]))
                leaf_distances.append(gap)
                if gap > LEAF_DISTANCE_UM:
                    leaf_problems.append(f"{flop} is {gap:.1f} um from its leaf {drivers[0][0]}")

            port, inversions, reason = layout.trace_up(net, clock_input)
            if port != clock:
                domain_problems.append(f"{flop} clocked from {reason or port}, the settings give {clock}")
            elif inversions % 2:
                domain_problems.append(f"{flop} clocked through {inversions} inverters from {clock}")
    farthest = f", farthest {max(leaf_distances):.1f} um" if leaf_distances else ""
    report.item("leaf", f"each flip-flop clocked from a buffer within {LEAF_DISTANCE_UM:.0f} um"
                f"{farthest}", leaf_problems)
    report.item("domain", "each flip-flop's clock traced to the port that the settings give",
                domain_problems)

    # Scan enable and chains
    problems = []
    for group in groups:
        for flop in filter(exists, group["flops"]):
            net = layout.net_of.get((flop, "SE"))
            if net is None:
                problems.append(f"{flop} SE is open")
                continue
            port, inversions, reason = layout.trace_up(net, layout.repeater_input)
            if port != SCAN_ENABLE:
                problems.append(f"{flop} SE on {net}, which reaches {reason or port}")
            elif inversions % 2:
                problems.append(f"{flop} SE on {net}, {inversions} inverters from {SCAN_ENABLE}")
    report.item("enable", f"each flip-flop's SE on {SCAN_ENABLE} or a buffer of it", problems)

    problems = []
    for group in groups:
        for flop in filter(exists, group["flops"]):
            net = layout.net_of.get((flop, "SI"))
            source = reason = None
            if net is not None:
                source, inversions, reason = layout.trace_up(net, layout.repeater_input)
            if net is None:
                problems.append(f"{flop} SI is open")
            elif not (isinstance(source, str) and source.startswith("scan_in")) and \
                    not (isinstance(source, tuple) and FLOP_PATTERN.match(layout.master(source[0]))):
                problems.append(f"{flop} SI is fed from {reason or source}, no flip-flop or scan input")
            loads = []
            pending = [layout.net_of.get((flop, "QN"))]
            seen = set()
            while pending and not loads:
                net = pending.pop()
                if net is None or net in seen or len(seen) > TRACE_DEPTH:
                    continue
                seen.add(net)
                for instance, pin in layout.nets[net]:
                    if (instance == "PIN" and pin.startswith("scan_out")) or pin == "SI":
                        loads.append(f"{instance} {pin}")
                    elif instance != "PIN" and layout.repeater_input(instance) == pin:
                        outputs = [name for name, direction in layout.cells[layout.master(instance)]["pins"].items()
                                   if direction == "OUTPUT"]
                        pending.extend(layout.net_of.get((instance, name)) for name in outputs)
            if not loads:
                problems.append(f"{flop} QN reaches no scan input or scan port")
    report.item("chain", "each flip-flop's SI fed by a chain and its QN driving one", problems)

    # Places
    rows = []
    box_problems = []
    centre_problems = []
    for group in groups:
        members = [name for name in group["cells"] if exists(name)]
        unplaced = [name for name in members if not layout.placed(name)]
        row = {"name": group["name"], "cells": len(members)}
        rows.append(row)
        if unplaced:
            box_problems.append(f"{group['name']}: {', '.join(unplaced[:4])} not placed")
        members = [name for name in members if layout.placed(name)]
        if not members:
            centre_problems.append(f"{group['name']}: no placed cell")
            continue
        boxes = [layout.box(name) for name in members]
        width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
        height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
        centres = [layout.centre(name) for name in members]
        centre = (sum(x for x, y in centres) / len(centres), sum(y for x, y in centres) / len(centres))
        row.update(centre=centre, width=width, height=height)
        if width > BOX_SIDE_UM or height > BOX_SIDE_UM:
            box_problems.append(f"{group['name']}: cells span {width:.2f} x {height:.2f} um")

        unit = [layout.centre(name) for name, (master, status, place) in layout.components.items()
                if not name.startswith("spare_") and is_standard(layout.cells[master])
                and layout.placed(name) and group["expression"].search(name.replace("\\", ""))]
        if not unit:
            centre_problems.append(f"{group['name']}: no placed cell matches {group['pattern']}")
            continue
        unit_centre = (sum(x for x, y in unit) / len(unit), sum(y for x, y in unit) / len(unit))
        radius = math.sqrt(sum(distance(point, unit_centre) ** 2 for point in unit) / len(unit))
        near = sum(1 for point in unit if distance(point, centre) <= NEAR_UM)
        gap = distance(centre, unit_centre)
        row.update(unit_cells=len(unit), unit_centre=unit_centre, radius=radius, near=near, gap=gap)
        if near < MIN_NEAR:
            centre_problems.append(f"{group['name']}: {near} cells of its unit within {NEAR_UM:.0f} um")

    print()
    print(f"Spare groups in the final layout, in um. Near counts the unit's cells within {NEAR_UM:.0f} um "
          "of the group's centre.")
    print()
    print(f"  {'Group':<10} {'Cells':>5} {'Centre x':>9} {'Centre y':>9} {'Box':>12} "
          f"{'Unit cells':>10} {'Unit x':>8} {'Unit y':>8} {'RMS radius':>10} {'Near':>5} {'Distance':>8}")
    for row in rows:
        text = f"  {row['name']:<10} {row['cells']:>5}"
        if "centre" in row:
            box = f"{row['width']:.2f} x {row['height']:.2f}"
            text += f" {row['centre'][0]:>9.2f} {row['centre'][1]:>9.2f} {box:>12}"
        if "gap" in row:
            text += (f" {row['unit_cells']:>10} {row['unit_centre'][0]:>8.2f} {row['unit_centre'][1]:>8.2f}"
                     f" {row['radius']:>10.1f} {row['near']:>5} {row['gap']:>8.2f}")
        print(text)
    print()

    report.item("box", f"the cells of each group within a {BOX_SIDE_UM:.0f} um square", box_problems)
    nears = [row["near"] for row in rows if "near" in row]
    fewest = f", fewest {min(nears)}" if nears else ""
    report.item("centre", f"at least {MIN_NEAR} cells of each group's unit within {NEAR_UM:.0f} um of its "
                f"centre{fewest}", centre_problems)

    # Share
    standard = sum(1 for name, (master, status, place) in layout.components.items()
                   if is_standard(layout.cells[master]) and layout.placed(name))
    spare_count = sum(1 for name in spares if layout.placed(name))
    share = spare_count / standard if standard else 1.0
    print(f"placed standard cells: {standard} with spares, {standard - spare_count} without, "
          f"{spare_count} spare cells ({100 * share:.3f}%)")
    problems = [] if share <= share_max else [f"{spare_count} of {standard} placed standard cells"]
    report.item("share", f"spare cells at most {100 * share_max:.2f}% of the placed standard cells "
                f"({100 * share:.3f}%)", problems)


# ============================================================================
# Used cells
# ============================================================================

def chain_load(layout, instance, pin):
    """A scan input, scan port or a repeater of the chain on a QN net."""
    if instance == "PIN":
        return pin.startswith("scan_out")
    if pin == "SI":
        return True
    return not instance.startswith("spare_") and layout.repeater_input(instance) == pin


def check_used(layout, groups, tie_nets, used, base_clocks, report):
    group_of = {cell: group for group in groups for cell in group["cells"]}

    # Rows against the layout
    problems = []
    lines = []
    flops = []
    for cell, row in used.items():
        group = group_of.get(cell)
        if cell not in layout.components:
            problems.append(f"{cell}: no such cell in the layout")
            continue
        if group is None or cell == group["tie"]:
            problems.append(f"{cell}: no spare gate or flip-flop of the settings")
            continue
        if group["name"] != row["group"]:
            problems.append(f"{cell} belongs to group {group['name']}, the table gives {row['group']}")
        master = layout.master(cell)
        if master != row["master"]:
            problems.append(f"{cell} is {master}, the table gives {row['master']}")
        pins = layout.cells[master]["pins"]
        is_flop = cell in group["flops"]
        if is_flop:
            flops.append(cell)
            inputs, outputs = ["D"], ["QN"]
        else:
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            outputs = [pin for pin, direction in pins.items() if direction != "INPUT"]

        for pin in inputs + outputs:
            if pin not in row["pins"]:
                problems.append(f"{cell}: the table gives no net for {pin}")
        for pin, net in row["pins"].items():
            if pin not in pins:
                problems.append(f"{cell}: the table names {pin}, which {master} lacks")
                continue
            found = layout.net_of.get((cell, pin))
            if found != net:
                problems.append(f"{cell} {pin} on {found or 'no net'}, the table gives {net}")

        for pin in inputs:
            net = layout.net_of.get((cell, pin))
            if net is None:
                problems.append(f"{cell} {pin} is open")
            elif net == tie_nets.get(group["name"]):
                problems.append(f"{cell} {pin} left on the tie net {net}")
            elif len(layout.drivers(net)) != 1:
                problems.append(f"{cell} {pin} on {net}, which has {len(layout.drivers(net))} drivers")

        for pin in outputs:
            net = layout.net_of.get((cell, pin))
            if net is None:
                problems.append(f"{cell} {pin} is open")
                continue
            drivers = layout.drivers(net)
            if drivers != [(cell, pin)]:
                others = [" ".join(driver) for driver in drivers if driver != (cell, pin)]
                problems.append(f"{cell} {pin} shares {net} with {', '.join(others)}")
            loads = [(instance, load) for instance, load in layout.nets[net]
                     if (instance, load) not in drivers]
            if is_flop:
                loads = [(instance, load) for instance, load in loads if not chain_load(layout, instance, load)]
            if not loads:
                problems.append(f"{cell} {pin} on {net} drives {'no logic beside the chain' if is_flop else 'nothing'}")

        # Farthest driver of an input or load of the output
        reach = 0.0
        nets = []
        for pin in row["pins"]:
            net = layout.net_of.get((cell, pin))
            shown = net.replace("\\", "") if net else "-"
            nets.append(f"{pin}={shown}")
            if net is None or not layout.placed(cell):
                continue
            if pin in outputs:
                others = [instance for instance, load in layout.nets[net] if (instance, load) != (cell, pin)]
            else:
                others = [instance for instance, driver in layout.drivers(net)]
            for instance in others:
                if instance not in ("PIN", cell) and layout.placed(instance):
                    reach = max(reach, distance(layout.centre(cell), layout.centre(instance)))
        kind = cell[len(f"spare_{group['name']}_"):]
        lines.append(f"  {group['name']:<10} {kind:<6} {master:<20} {row['function']:<20} {reach:>6.1f}  "
                     f"{' '.join(nets)}")

    print()
    print("Spare cells in use, with the layout's nets on the pins that the table lists. Reach is the")
    print("distance in um from the cell to the farthest driver of its inputs or load of its output.")
    print()
    print(f"  {'Group':<10} {'Kind':<6} {'Master':<20} {'Function':<20} {'Reach':>6}  Nets")
    for line in lines:
        print(line)
    print()
    report.item("used", f"each of the {len(used)} cells of the table ({len(used) - len(flops)} gates, "
                f"{len(flops)} flip-flops) in its group, of its master, on the table's nets, with no input "
                "open or tied and its output driving logic", problems)

    # Connected spares missing from the table
    problems = []
    for group in groups:
        tie_net = tie_nets.get(group["name"])
        for gate in group["gates"]:
            if gate not in layout.components or gate in used:
                continue
            for pin, direction in layout.cells[layout.master(gate)]["pins"].items():
                net = layout.net_of.get((gate, pin))
                if direction == "INPUT" and net is not None and net != tie_net:
                    problems.append(f"{gate} {pin} on {net}")
                elif direction != "INPUT" and net is not None and len(layout.nets[net]) > 1:
                    problems.append(f"{gate} {pin} drives {net}")
        for flop in group["flops"]:
            if flop not in layout.components or flop in used:
                continue
            net = layout.net_of.get((flop, "D"))
            if net is not None and net != tie_net:
                problems.append(f"{flop} D on {net}")
            net = layout.net_of.get((flop, "QN"))
            if net is not None:
                taps = [f"{instance} {pin}" for instance, pin in layout.nets[net]
                        if (instance, pin) != (flop, "QN") and not chain_load(layout, instance, pin)]
                if taps:
                    problems.append(f"{flop} QN on {net} reaches {', '.join(taps[:3])}")
    report.item("listed", "every spare cell connected beyond its tie net and scan chain listed in the table",
                problems)

    # Clocks of the used flip-flops
    problems = []
    for flop in flops:
        before = base_clocks.get(flop)
        now = layout.net_of.get((flop, "CLK"))
        if before is None:
            problems.append(f"{flop} has no clock net in the layout before the change")
        elif now != before:
            problems.append(f"{flop} CLK on {now or 'no net'}, before the change on {before}")
    report.item("clock", f"each used flip-flop's CLK on its net before the change ({len(flops)} flip-flops)",
                problems)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a final DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="table of the spare cells that an ECO connected")
    parser.add_argument("--base", help="DEF before the ECO, for the used flip-flops' clocks")
    args = parser.parse_args()
    if (args.used is None) != (args.base is None):
        parser.error("--used and --base must be given together")

    report = Report()
    inputs = "settings, LEF files and DEF"
    if args.used:
        inputs = "settings, LEF files, DEF, used cell table and DEF before the change"
    used = base_clocks = None
    try:
        settings = read_settings(args.settings)
        if args.used:
            used = read_used(args.used)
            base_clocks = read_clock_nets(args.base)
        layout = Layout(args.def_file, args.lef)
        groups, gates, flop_cell, tie_cell, share_max = settings
        for cell in [flop_cell, tie_cell] + [cell for kind, cell in gates]:
            if cell not in layout.cells:
                raise Failure(f"the settings name {cell}, which no LEF file holds")
    except Failure as error:
        report.item("read", f"{inputs} read", [str(error)])
    except Exception as error:
        report.item("read", f"{inputs} read", [f"{type(error).__name__}: {error}"])
    else:
        if args.used:
            report.item("read", f"settings, LEF files, {args.def_file}, {args.used} and {args.base} read", [])
        else:
            report.item("read", f"settings, LEF files and {args.def_file} read", [])
        try:
            check(layout, settings, report, used, base_clocks)
        except Exception as error:
            report.item("run", "the check ran to its end", [f"{type(error).__name__}: {error}"])
    print(f"spare check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
