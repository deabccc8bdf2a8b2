#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py    Hand-off views against the routed block
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

# Pin layer of each edge and the supply layers (Koel-REC Integration Notes,
# section 4.1)
EDGE_LAYERS = {"West": "M4", "East": "M4", "North": "M5", "South": "M5"}
SUPPLY_LAYERS = {"M8", "M9"}
ABOVE_SIGNAL = {"M8", "M9"}
SUPPLY_NETS = {"VDD", "VSS"}

# Ports whose model arcs are held to the flat timing
INPUT_PATTERN = re.compile(r"^(adc_|ring_)")
OUTPUT_PATTERN = re.compile(r"^(adc_clip|rp_|ring_)")
PORT_GROUPS = [("adc inputs", re.compile(r"^adc_(valid|iq|sb)")), ("ring inputs", re.compile(r"^ring_in")),
               ("adc_clip", re.compile(r"^adc_clip")), ("rp outputs", re.compile(r"^rp_")),
               ("ring outputs", re.compile(r"^ring_out"))]
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02
EDGE_SLACK_UM = 0.001


class Failure(Exception):
    pass


# ============================================================================
# Interface
# ============================================================================

def read_ports(path):
    """Ports table of the interface description: name -> (edge, direction)."""
    with open(path) as source:
        lines = source.read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.strip() == ".. table:: Ports"), None)
    if start is None:
        raise Failure(f"{path}: no Ports table")
    rules = [i for i in range(start, len(lines)) if re.match(r"^\s*=+(\s+=+)+\s*$", lines[i])]
    if len(rules) < 3:
        raise Failure(f"{path}: Ports table is not closed")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    ports = {}
    edge = None
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[begin:end if index < len(spans) - 1 else len(line)].strip()
                 for index, (begin, end) in enumerate(spans)]
        if not cells[1]:
            continue
        edge = cells[0] or edge
        name = cells[1].strip("`")
        direction = cells[2]
        if edge not in EDGE_LAYERS or direction not in ("in", "out") or not cells[3].isdigit():
            raise Failure(f"{path}: unreadable Ports row: {line.strip()}")
        width = int(cells[3])
        names = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit_name in names:
            ports[bit_name] = (edge, direction)
    if not ports:
        raise Failure(f"{path}: Ports table is empty")
    return ports


# ============================================================================
# LEF and DEF
# ============================================================================

def read_lef(path):
    with open(path) as source:
        text = source.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Failure(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.split("\n"):
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    raise Failure(f"{path}: pin {name} has a shape without a layer")
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        if not shapes:
            raise Failure(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    obstruction_layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))), pins, obstruction_layers, text.split("\n", 1)[0]


def read_def(path):
    """Die size in microns and the wiring above the signal layers, by net."""
    units = None
    die = None
    upper_vias = {"VIA78", "VIA89", "VIA9Pad"}
    upper = []
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers
                elif re.match(r"^(VIAS|PINS|SPECIALNETS|NETS) ", line):
                    section = line.split()[0]
                    markers = ABOVE_SIGNAL | upper_vias
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "VIAS":
                found = re.match(r"\s*-\s+(\S+)", line)
                if found and re.search(r"\b(M8|M9)\b", line):
                    upper_vias.add(found.group(1))
                continue
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                net = found.group(1)
            if not any(marker in line for marker in markers):
                continue
            tokens = set(re.findall(r"[\w$\[\]\\.]+", line))
            if tokens & ABOVE_SIGNAL or tokens & upper_vias:
                upper.append((section, net))
    if units is None or die is None or len(die) != 4:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return (width, height), upper


# ============================================================================
# Liberty
# ============================================================================

def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    """Nested groups as dicts: {'name', 'args', 'attributes', 'groups'}."""
    with open(path) as source:
        text = source.read()
    tokens = tokens_of(text)
    position = 0

    def group(name, args):
        nonlocal position
        node = {"name": name, "args": args, "attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            key = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                values = []
                while tokens[position] != ";":
                    values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node["attributes"][key] = " ".join(values)
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(key, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attributes"].setdefault(key, values)
            else:
                raise Failure(f"{path}: unreadable Liberty near '{key} {tokens[position]}'")
        raise Failure(f"{path}: Liberty ends inside group {name}")

    if tokens[:1] != ["library"]:
        raise Failure(f"{path}: no library group")
    position = 1
    while tokens[position] != "{":
        position += 1
    position += 1
    library = group("library", [])
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def lookup(table, templates, point):
    template = templates.get(table["args"][0]) if table["args"] else None
    axes = []
    for index in (1, 2):
        variable = template["attributes"].get(f"variable_{index}") if template else None
        if variable is None:
            break
        values = table["attributes"].get(f"index_{index}") or template["attributes"].get(f"index_{index}")
        axes.append((variable, numbers(values)))
    rows = [numbers([row]) for row in table["attributes"]["values"]]
    if len(axes) == 1:
        rows = [[value for row in rows for value in row]]
    grid = rows

    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(axis) - 1 and axis[upper] < value:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    if not axes:
        return grid[0][0]
    for variable, _ in axes:
        if variable not in point:
            raise Failure(f"no value for table variable {variable}")
    if len(axes) == 1:
        lower, upper, share = locate(axes[0][1], point[axes[0][0]])
        return grid[0][lower] + share * (grid[0][upper] - grid[0][lower])
    row_low, row_high, row_share = locate(axes[0][1], point[axes[0][0]])
    column_low, column_high, column_share = locate(axes[1][1], point[axes[1][0]])

    def along_row(row):
        return grid[row][column_low] + column_share * (grid[row][column_high] - grid[row][column_low])

    return along_row(row_low) + row_share * (along_row(row_high) - along_row(row_low))


def liberty_figures(path, loads):
    library = parse_liberty(path)
    templates = {node["args"][0]: node for node in library["groups"] if node["name"] == "lu_table_template"}
    cells = [node for node in library["groups"] if node["name"] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, expected one")
    pins = []
    for node in cells[0]["groups"]:
        if node["name"] == "pin":
            pins.append(node)
        elif node["name"] == "bus":
            if any(child["name"] == "timing" for child in node["groups"]):
                raise Failure(f"{path}: bus {node['args'][0]} has timing of its own, which this check does not read")
            pins += [child for child in node["groups"] if child["name"] == "pin"]
    figures = {}
    for pin in pins:
        name = pin["args"][0]
        capacitance = float(pin["attributes"].get("capacitance", "0"))
        for timing in pin["groups"]:
            if timing["name"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type")
            tables = {node["name"]: node for node in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                figure = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        figures[(name, figure, edge)] = lookup(tables[f"{edge}_constraint"], templates, point)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                point = {"input_net_transition": 0.0}
                figures[(name, kind, "rise")] = lookup(tables["cell_rise"], templates, point)
            elif kind == "rising_edge":
                if name not in loads:
                    raise Failure(f"{path}: no load for {name} in the constraints")
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance + loads[name]}
                figure = "output_min" if "sdf_cond" in timing["attributes"] else "output_max"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        figures[(name, figure, edge)] = lookup(tables[f"cell_{edge}"], templates, point)
    return library, figures


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, problems):
        if problems:
            self.failed += 1
            print(f"FAIL {name}")
            for problem in problems[:12]:
                print(f"     {problem}")
            if len(problems) > 12:
                print(f"     and {len(problems) - 12} more")
        else:
            self.passed += 1
            print(f"PASS {name}")

    def run(self, name, check):
        try:
            self.item(name, check())
        except (Failure, OSError, ValueError, KeyError, IndexError) as error:
            self.item(name, [f"can't be checked: {error}"])

    def guard(self, name, check):
        try:
            check()
        except (Failure, OSError, ValueError, KeyError, IndexError) as error:
            self.item(name, [f"can't be checked: {error}"])


def check_lef(arguments, ports, report):
    lef_path = os.path.join(arguments.handoff, "koel_rec.lef")
    (width, height), pins, obstruction_layers, header = read_lef(lef_path)
    (die_width, die_height), upper = read_def(arguments.def_file)

    def size():
        if abs(width - die_width) > EDGE_SLACK_UM or abs(height - die_height) > EDGE_SLACK_UM:
            return [f"LEF {width} x {height} um, die {die_width} x {die_height} um"]
        return []

    def signal_pins():
        problems = []
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for name in sorted(set(ports) - set(signals)):
            problems.append(f"{name}: in the interface, not in the LEF")
        for name in sorted(set(signals) - set(ports)):
            problems.append(f"{name}: in the LEF, not in the interface")
        for name in sorted(set(ports) & set(signals)):
            edge, direction = ports[name]
            pin = signals[name]
            expected = {"in": "INPUT", "out": "OUTPUT"}[direction]
            if pin["direction"] != expected:
                problems.append(f"{name}: direction {pin['direction']}, interface {expected}")
            for layer, (x1, y1, x2, y2) in pin["shapes"]:
                touches = {"West": x1 <= EDGE_SLACK_UM, "East": x2 >= width - EDGE_SLACK_UM,
                           "South": y1 <= EDGE_SLACK_UM, "North": y2 >= height - EDGE_SLACK_UM}
                if not touches[edge]:
                    problems.append(f"{name}: shape ({x1} {y1} {x2} {y2}) is not on the {edge.lower()} edge")
                if layer != EDGE_LAYERS[edge]:
                    problems.append(f"{name}: on {layer}, the {edge.lower()} edge takes {EDGE_LAYERS[edge]}")
        return problems

    def pin_places():
        problems = []
        clock = pins.get("clk_core")
        if clock is None:
            return ["clk_core is not in the LEF"]
        _, (x1, y1, x2, y2) = clock["shapes"][0]
        if abs((y1 + y2) / 2 - height / 2) > 1.0:
            problems.append(f"clk_core at y = {(y1 + y2) / 2:.3f} um, mid-height is {height / 2:.3f} um")
        for name, pin in pins.items():
            if name == "clk_ring" or name.startswith("ring_"):
                for _, (x1, y1, x2, y2) in pin["shapes"]:
                    if (x1 + x2) / 2 < width / 2:
                        problems.append(f"{name} at x = {(x1 + x2) / 2:.3f} um, west of the middle of the north edge")
        return problems

    def supply_pins():
        problems = []
        for net in sorted(SUPPLY_NETS):
            if net not in pins:
                problems.append(f"{net}: no supply pin")
                continue
            for layer, _ in pins[net]["shapes"]:
                if layer not in SUPPLY_LAYERS:
                    problems.append(f"{net}: shape on {layer}")
        return problems

    def above_signal_layers():
        problems = [f"LEF blockage on {layer}" for layer in sorted(obstruction_layers & ABOVE_SIGNAL)]
        for name, pin in pins.items():
            if name not in SUPPLY_NETS:
                problems += [f"LEF pin {name} on {layer}" for layer, _ in pin["shapes"] if layer in ABOVE_SIGNAL]
        problems += [f"DEF {section} {net} is wired on M8 or M9" for section, net in upper if net not in SUPPLY_NETS]
        return problems

    def generator():
        if "flow/views.tcl" not in header or "make handoff" not in header:
            return [f"first line does not name the generator: {header}"]
        return []

    report.item("LEF size equals the die", size())
    report.item("LEF signal pins on the interface's edge and layer", signal_pins())
    report.item("LEF clk_core at mid-height, ring pins on the east half", pin_places())
    report.item("LEF supply pins on M8 or M9", supply_pins())
    report.item("nothing but supply above M7", above_signal_layers())
    report.item("LEF header names its generator", generator())


def read_loads(path):
    loads = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"set_load\s+-pin_load\s+([\d.]+)\s+\[get_ports\s+\{(\S+)\}\]", line)
            if found:
                loads[found.group(2)] = float(found.group(1))
    if not loads:
        raise Failure(f"{path}: no output loads")
    return loads


def read_flat(path, corner):
    figures = {}
    with open(path) as source:
        lines = source.read().split("\n")
    if not lines or not lines[0].startswith("port"):
        raise Failure(f"{path}: no header line")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or fields[1] != corner:
            raise Failure(f"{path}: unparsed line: {line}")
        figures[(fields[0], fields[2], fields[3])] = float(fields[4])
    return figures


def check_liberty(arguments, corner, report):
    lib_path = os.path.join(arguments.handoff, f"koel_rec_{corner}.lib")
    loads = read_loads(os.path.join(arguments.handoff, f"koel_rec_views_{corner}.sdc"))
    library, model = liberty_figures(lib_path, loads)
    flat = read_flat(os.path.join(arguments.scratch, f"flat_{corner}.txt"), corner)

    def identity():
        problems = []
        with open(lib_path) as source:
            header = source.readline()
        if "flow/views.tcl" not in header or "make handoff" not in header or f"corner {corner.upper()}" not in header:
            problems.append(f"first line does not name the generator and corner: {header.strip()}")
        return problems

    def arcs():
        problems = []
        compared = 0
        expected = [key for key in flat
                    if (key[1] in ("setup", "hold") and INPUT_PATTERN.match(key[0]))
                    or (key[1].startswith("output") and OUTPUT_PATTERN.match(key[0]))]
        if not expected:
            problems.append("no flat figure to compare")
        for key in sorted(expected):
            if key not in model:
                problems.append(f"{key[0]} {key[1]} {key[2]}: no arc in the model")
                continue
            compared += 1
            difference = model[key] - flat[key]
            if abs(difference) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat[key])):
                problems.append(f"{key[0]} {key[1]} {key[2]}: model {model[key]:.2f} ps, flat {flat[key]:.2f} ps")
        worst = max((abs(model[key] - flat[key]) for key in expected if key in model), default=0.0)
        print(f"     {corner}: {compared} arcs compared, largest difference {worst:.2f} ps")
        for clock in ("clk_core", "clk_ring"):
            low = model.get((clock, "min_clock_tree_path", "rise"))
            high = model.get((clock, "max_clock_tree_path", "rise"))
            if low is None or high is None:
                problems.append(f"{clock}: no clock tree path in the model")
            else:
                print(f"     {corner} {clock}: clock tree path {low:.1f} to {high:.1f} ps")
        for group, pattern in PORT_GROUPS:
            values = {figure: [value for (name, kind, _), value in model.items() if kind == figure and pattern.match(name)]
                      for figure in ("setup", "hold", "output_max", "output_min")}
            if values["setup"]:
                print(f"     {corner} {group}: setup up to {max(values['setup']):.1f} ps, "
                      f"hold up to {max(values['hold']):.1f} ps")
            if values["output_max"]:
                print(f"     {corner} {group}: clock to output {min(values['output_min']):.1f} to "
                      f"{max(values['output_max']):.1f} ps")
        return problems

    report.item(f"Liberty {corner.upper()} header names its generator and corner", identity())
    report.item(f"Liberty {corner.upper()} port arcs within {TOLERANCE_PS:.0f} ps or "
                f"{100 * TOLERANCE_SHARE:.0f}% of the flat timing", arcs())


def check_constraints(arguments, report):
    problems = []
    for mode in ("func", "func_1500", "shift"):
        sdc_path = os.path.join(arguments.handoff, f"koel_rec_{mode}.sdc")
        with open(sdc_path) as source:
            text = source.read()
        if re.search(r"^\s*source\s", text, re.M) or "/opt/signoff" in text:
            problems.append(f"{mode}: still sources a file")
        log_path = os.path.join(arguments.scratch, f"read_sdc_{mode}.log")
        with open(log_path) as source:
            log = source.read()
        read = re.search(r"SDC READ BEGIN\n(.*?)SDC READ END (\d+) clocks", log, re.S)
        if not read:
            problems.append(f"{mode}: the plain session did not finish reading the SDC ({log_path})")
            continue
        messages = [line for line in read.group(1).split("\n") if re.search(r"warning|error", line, re.I)]
        problems += [f"{mode}: {line}" for line in messages]
        if int(read.group(2)) != 2:
            problems.append(f"{mode}: {read.group(2)} clocks read, expected 2")
    return problems


def check_manifest(arguments):
    problems = []
    path = os.path.join(arguments.handoff, "MANIFEST.txt")
    listed = 0
    with open(path) as source:
        for line in source:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                problems.append(f"unparsed line: {line.strip()}")
                continue
            name, _, _, digest = fields
            listed += 1
            hasher = hashlib.sha256()
            with open(os.path.join(arguments.handoff, name), "rb") as view:
                for block in iter(lambda: view.read(1 << 20), b""):
                    hasher.update(block)
            if hasher.hexdigest() != digest:
                problems.append(f"{name}: sha256 differs from the list")
    if not listed:
        problems.append("no file listed")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    arguments = parser.parse_args()

    report = Report()
    try:
        ports = read_ports(arguments.interface)
    except (Failure, OSError) as error:
        report.item("interface ports table", [f"can't be read: {error}"])
        ports = None
    if ports is not None:
        report.guard("LEF and DEF", lambda: check_lef(arguments, ports, report))
    for corner in arguments.corners:
        report.guard(f"Liberty {corner.upper()}", lambda corner=corner: check_liberty(arguments, corner, report))
    report.run("hand-off SDC of each mode reads without the helper", lambda: check_constraints(arguments, report))
    report.run("manifest checksums", lambda: check_manifest(arguments))
    print(f"views check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
