#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_route.py    Scratch routing and splice of a metal-only ECO
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
import time
from collections import Counter, defaultdict

TOP_LAYER = "M5"
TOP_CUT = "V4"
ANCHOR_WINDOW = 2000

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class EcoError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

class Library:
    def __init__(self, dbu):
        self.dbu = dbu
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}

    def um(self, value):
        return int(round(float(value) * self.dbu))

    def read(self, path):
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                index = self.read_layer(lines, index, words[1])
            elif words[:1] == ["VIA"] and len(words) >= 2:
                index = self.read_via(lines, index, words[1])
            elif words[:1] == ["MACRO"]:
                index = self.read_macro(lines, index, words[1])
            else:
                index += 1

    def read_layer(self, lines, index, name):
        layer = {"type": None, "width": 0}
        index += 1
        while index < len(lines):
            words = lines[index].split("#")[0].replace(";", " ").split()
            index += 1
            if words[:1] == ["END"] and words[1:2] == [name]:
                break
            if words[:1] == ["TYPE"]:
                layer["type"] = words[1]
            elif words[:1] == ["WIDTH"] and len(words) == 2:
                layer["width"] = self.um(words[1])
        if name not in self.layers:
            self.layer_order.append(name)
        self.layers[name] = layer
        return index

    def read_via(self, lines, index, name):
        rects = []
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index].split("#")[0].replace(";", " ").split()
            index += 1
            if words[:1] == ["END"] and words[1:2] == [name]:
                break
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = [self.um(value) for value in words[-4:]]
                rects.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])))
        self.vias[name] = rects
        return index

    def read_macro(self, lines, index, name):
        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
        pin = None
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index].split("#")[0].replace(";", " ").split()
            index += 1
            if words[:1] == ["END"] and words[1:2] == [name]:
                break
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (self.um(words[1]), self.um(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (self.um(words[1]), self.um(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and pin is not None:
                values = [self.um(value) for value in words[1:] if value != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                xs, ys = values[0::2], values[1::2]
                macro["pins"][pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
        self.macros[name] = macro
        return index

    def routing_index(self, layer):
        names = [name for name in self.layer_order if self.layers[name]["type"] in ("ROUTING", "CUT")]
        return names.index(layer) if layer in names else -1


def transform(rect, orient, size, location):
    layer, x0, y0, x1, y1 = rect
    width, height = size
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            raise EcoError("unknown orientation " + orient)
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (layer, min(ax, bx) + location[0], min(ay, by) + location[1],
            max(ax, bx) + location[0], max(ay, by) + location[1])


# ============================================================================
# DEF
# ============================================================================

class Net:
    def __init__(self, name, header, statements, order):
        self.name = name
        self.header = header
        self.statements = statements
        self.order = order
        text = " ".join(header)
        self.connections = frozenset(CONNECTION.findall(text.split(" + ")[0]))
        self.rule = None
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if match:
            self.rule = match.group(1)
        match = re.search(r"\+ USE (\S+)", text)
        self.use = match.group(1) if match else "SIGNAL"


class Design:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words or line.startswith(" "):
                continue
            if words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                            "SPECIALNETS", "NETS"):
                self.sections[words[0]] = [index, None]
            elif words[0] == "END" and len(words) > 1 and words[1] in self.sections:
                self.sections[words[1]][1] = index
            elif words[0] == "UNITS":
                self.dbu = int(words[3])
        for name, (start, end) in self.sections.items():
            if end is None:
                raise EcoError("%s: section %s has no end" % (path, name))
        self.nets = {}
        self.read_nets()
        self.via_defs = self.read_via_defs()
        self.rules = self.read_rules()

    def section_lines(self, name):
        if name not in self.sections:
            return []
        start, end = self.sections[name]
        return self.lines[start + 1:end]

    def read_nets(self):
        block = []
        order = 0
        for line in self.section_lines("NETS"):
            stripped = line.strip()
            if not stripped:
                continue
            block.append(stripped)
            if stripped.endswith(";"):
                self.add_net(block, order)
                order += 1
                block = []
        if block:
            raise EcoError("%s: unterminated net %s" % (self.path, block[0]))

    def add_net(self, block, order):
        if not block[0].startswith("- "):
            raise EcoError("%s: unparsed net line: %s" % (self.path, block[0]))
        name = block[0].split()[1]
        header = []
        statements = []
        for line in block:
            if line.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "NEW ")) or statements:
                statements.append(line)
            else:
                header.append(line)
        if statements:
            statements[-1] = statements[-1].rstrip(";").rstrip()
        else:
            header[-1] = header[-1].rstrip(";").rstrip()
        self.nets[name] = Net(name, header, statements, order)

    def read_via_defs(self):
        defs = {}
        for line in self.section_lines("VIAS"):
            stripped = line.strip()
            if stripped.startswith("- "):
                defs[stripped.split()[1]] = stripped
        return defs

    def read_rules(self):
        rules = {}
        name = None
        for line in self.section_lines("NONDEFAULTRULES"):
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                rules[name] = {}
            elif words[:2] == ["+", "LAYER"] and name:
                rules[name][words[2]] = int(words[4])
        return rules


def via_rects(library, design_vias, name):
    if name in library.vias:
        return library.vias[name]
    if name not in design_vias:
        raise EcoError("via %s is defined nowhere" % name)
    text = design_vias[name]
    rects = []
    if "+ VIARULE" not in text:
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            rects.append((layer, int(x0), int(y0), int(x1), int(y1)))
        return rects
    numbers = lambda key, count: [int(value) for value in
                                  re.search(r"\+ %s((?: -?\d+){%d})" % (key, count), text).group(1).split()]
    cut_w, cut_h = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2) if "+ ROWCOL" in text else (1, 1)
    bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
    origin = numbers("ORIGIN", 2) if "+ ORIGIN" in text else (0, 0)
    offsets = numbers("OFFSET", 4) if "+ OFFSET" in text else (0, 0, 0, 0)
    width = columns * cut_w + (columns - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y
    x0, y0 = origin[0] - width // 2, origin[1] - height // 2
    for row in range(rows):
        for column in range(columns):
            cx = x0 + column * (cut_w + space_x)
            cy = y0 + row * (cut_h + space_y)
            rects.append((cut, cx, cy, cx + cut_w, cy + cut_h))
    rects.append((bottom, x0 - bottom_x + offsets[0], y0 - bottom_y + offsets[1],
                  x0 + width + bottom_x + offsets[0], y0 + height + bottom_y + offsets[1]))
    rects.append((top, x0 - top_x + offsets[2], y0 - top_y + offsets[3],
                  x0 + width + top_x + offsets[2], y0 + height + top_y + offsets[3]))
    return rects


# ============================================================================
# Wiring statements
# ============================================================================

class Shape:
    """One routing statement: a segment, a via, both, or a patch."""

    def __init__(self, text, kind, layer, rects, via=None, point=None):
        self.text = text
        self.kind = kind
        self.layer = layer
        self.rects = rects
        self.via = via
        self.point = point

    def count_layers(self, library, design_vias):
        layers = [] if self.kind == "via" else [self.layer]
        if self.via:
            cuts = [rect[0] for rect in via_rects(library, design_vias, self.via)
                    if library.layers.get(rect[0], {}).get("type") == "CUT"]
            layers.append(cuts[0] if cuts else self.via)
        return layers

    def layers(self):
        return {rect[0] for rect in self.rects}


def parse_statement(text, net, library, design):
    body = text
    for prefix in ("+ ROUTED ", "+ FIXED ", "+ COVER ", "NEW "):
        if body.startswith(prefix):
            body = body[len(prefix):]
            break
    else:
        raise EcoError("net %s: unparsed wiring: %s" % (net.name, text))
    words = body.split()
    layer = words[0]
    taper = "TAPER" in words[1:3]
    width = library.layers[layer]["width"]
    if net.rule and not taper and layer in design.rules.get(net.rule, {}):
        width = design.rules[net.rule][layer]
    points = []
    last = None
    for match in POINT.finditer(body):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        extension = int(match.group(3)) if match.group(3) else None
        points.append((x, y, extension))
        last = (x, y)
        if "RECT" in body[:match.start()]:
            break
    rect_match = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", body)
    tail = body[body.rfind(")") + 1:].split() if ")" in body else []
    if rect_match:
        x, y = points[0][:2]
        dx0, dy0, dx1, dy1 = (int(value) for value in rect_match.groups())
        return Shape(text, "patch", layer, [(layer, x + dx0, y + dy0, x + dx1, y + dy1)], point=(x, y))
    via = tail[0] if len(tail) == 1 else None
    if len(tail) > 1:
        raise EcoError("net %s: unparsed wiring: %s" % (net.name, text))
    via_at_end = []
    if via:
        x, y = points[-1][:2]
        via_at_end = [(name, x + x0, y + y0, x + x1, y + y1)
                      for name, x0, y0, x1, y1 in via_rects(library, design.via_defs, via)]
    if len(points) == 1 and via:
        return Shape(text, "via", layer, via_at_end, via, points[0][:2])
    if len(points) == 2:
        (xa, ya, ea), (xb, yb, eb) = points
        half = width // 2
        ea = half if ea is None else ea
        eb = half if eb is None else eb
        if (xa, ya) > (xb, yb):
            (xa, ya, ea), (xb, yb, eb) = (xb, yb, eb), (xa, ya, ea)
        end_point = points[-1][:2]
        if ya == yb:
            rect = (layer, xa - ea, ya - half, xb + eb, yb + half)
        elif xa == xb:
            rect = (layer, xa - half, ya - ea, xb + half, yb + eb)
        else:
            raise EcoError("net %s: diagonal wire: %s" % (net.name, text))
        shape = Shape(text, "wire", layer, [rect] + via_at_end, via, end_point)
        shape.ends = ((xa, ya), (xb, yb))
        return shape
    raise EcoError("net %s: unparsed wiring: %s" % (net.name, text))


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def overlap(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


# ============================================================================
# Pins
# ============================================================================

class Placement:
    def __init__(self, design, library):
        self.library = library
        self.components = {}
        for line in design.section_lines("COMPONENTS"):
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, (int(x), int(y)), orient)
        self.block_pins = defaultdict(list)
        name = None
        rects = []
        for line in design.section_lines("PINS"):
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
            for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                layer, x0, y0, x1, y1 = match.groups()
                rects.append((layer, int(x0), int(y0), int(x1), int(y1)))
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and name:
                x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                for rect in rects:
                    self.block_pins[name].append(self.rotate_pin(rect, orient, (x, y)))
                rects = []

    @staticmethod
    def rotate_pin(rect, orient, location):
        layer, x0, y0, x1, y1 = rect
        turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
                 "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
                 "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
        ax, ay = turns(x0, y0)
        bx, by = turns(x1, y1)
        return (layer, min(ax, bx) + location[0], min(ay, by) + location[1],
                max(ax, bx) + location[0], max(ay, by) + location[1])

    def pin_rects(self, connection):
        component, pin = connection
        if component == "PIN":
            if pin not in self.block_pins:
                raise EcoError("block pin %s not found" % pin)
            return self.block_pins[pin]
        component = component.replace("\\", "")
        for name in (connection[0], component):
            if name in self.components:
                master, location, orient = self.components[name]
                break
        else:
            raise EcoError("component %s not found" % connection[0])
        macro = self.library.macros.get(master)
        if macro is None or pin not in macro["pins"]:
            raise EcoError("pin %s of %s not found" % (pin, master))
        origin = macro["origin"]
        return [transform((layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]),
                          orient, macro["size"], location)
                for layer, x0, y0, x1, y1 in macro["pins"][pin]]


# ============================================================================
# Pruning of cut nets
# ============================================================================

def contact_graph(shapes, pins):
    """Adjacency over shapes, then pins, by touching rectangles."""
    items = [shape.rects for shape in shapes] + pins
    adjacent = [set() for _ in items]
    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if any(touch(a, b) for a in items[first] for b in items[second]):
                adjacent[first].add(second)
                adjacent[second].add(first)
    return adjacent


def shape_edges(shapes, library, design_vias):
    """Edges of the wiring between its points, one list per shape."""
    edges = [[] for _ in shapes]
    points = defaultdict(set)
    for index, shape in enumerate(shapes):
        if shape.kind == "patch":
            continue
        if shape.kind == "wire":
            points[shape.layer].update(shape.ends)
        if shape.via:
            x, y = shape.point
            metals = [rect[0] for rect in via_rects(library, design_vias, shape.via)
                      if library.layers.get(rect[0], {}).get("type") == "ROUTING"]
            for metal in metals:
                points[metal].add((x, y))
    for index, shape in enumerate(shapes):
        if shape.kind == "wire":
            (xa, ya), (xb, yb) = shape.ends
            inside = sorted(point for point in points[shape.layer]
                            if xa <= point[0] <= xb and ya <= point[1] <= yb
                            and (point[0] == xa if xa == xb else point[1] == ya))
            for first, second in zip(inside, inside[1:]):
                edges[index].append(((shape.layer,) + first, (shape.layer,) + second))
        if shape.via:
            x, y = shape.point
            metals = sorted({rect[0] for rect in via_rects(library, design_vias, shape.via)
                             if library.layers.get(rect[0], {}).get("type") == "ROUTING"},
                            key=library.routing_index)
            for first, second in zip(metals, metals[1:]):
                edges[index].append(((first, x, y), (second, x, y)))
    return edges, points


def prune(shapes, kept_pins, removed_pins, library, design_vias):
    """Indices of the shapes that lead only to removed pins."""
    edges, points = shape_edges(shapes, library, design_vias)
    incident = defaultdict(set)
    for index, pairs in enumerate(edges):
        for first, second in pairs:
            incident[first].add(index)
            incident[second].add(index)

    # Points on a kept pin end the pruning, and so does wiring above the
    # top layer of the change, which stays as it is.
    terminals = set()
    for pin in kept_pins:
        for layer, x0, y0, x1, y1 in pin:
            for x, y in points.get(layer, ()):
                if x0 <= x <= x1 and y0 <= y <= y1:
                    terminals.add((layer, x, y))
    fixed = {index for index, shape in enumerate(shapes)
             if any(library.routing_index(layer) > library.routing_index(TOP_LAYER) for layer in shape.layers())}

    # A top-layer wire that lands on a kept via above stays as the via's
    # landing, since the via pad alone would break the minimum area.
    fixed_nodes = {node for index in fixed for pair in edges[index] for node in pair}
    for index, shape in enumerate(shapes):
        if shape.kind == "wire" and shape.layer == TOP_LAYER and \
                any(node in fixed_nodes for pair in edges[index] for node in pair):
            fixed.add(index)

    removed = set()
    leaves = [node for node, owners in incident.items() if len(owners) == 1 and node not in terminals]
    while leaves:
        node = leaves.pop()
        owners = incident[node] - removed
        if len(owners) != 1 or node in terminals:
            continue
        index = owners.pop()
        if index in fixed:
            continue
        removed.add(index)
        for pair in edges[index]:
            for other in pair:
                if len(incident[other] - removed) == 1 and other not in terminals:
                    leaves.append(other)

    # Only pruned wiring that reaches a removed pin is deleted, so stubs of
    # the original routing stay as they were.
    deleted = set()
    frontier = [index for index in removed
                if any(touch(a, b) for a in shapes[index].rects for pin in removed_pins for b in pin)]
    while frontier:
        index = frontier.pop()
        if index in deleted:
            continue
        deleted.add(index)
        for pair in edges[index]:
            for node in pair:
                frontier.extend(other for other in incident[node] if other in removed and other not in deleted)

    # A patch goes with the point it stands on.
    kept_nodes = {node for index, pairs in enumerate(edges) if index not in deleted for pair in pairs for node in pair}
    deleted_nodes = {node for index in deleted for pair in edges[index] for node in pair} - kept_nodes
    for index, shape in enumerate(shapes):
        if shape.kind == "patch" and (shape.layer,) + shape.point in deleted_nodes:
            deleted.add(index)
    return deleted


def connected_pins(shapes, pins):
    """Number of groups that the pins of a net fall into."""
    adjacent = contact_graph(shapes, pins)
    first = len(shapes)
    seen = set()
    groups = 0
    for start in range(first, first + len(pins)):
        if start in seen:
            continue
        groups += 1
        frontier = [start]
        while frontier:
            vertex = frontier.pop()
            if vertex in seen:
                continue
            seen.add(vertex)
            frontier.extend(adjacent[vertex])
    return groups


# ============================================================================
# Change set
# ============================================================================

def classify(base, edit):
    changes = {}
    for name in sorted(set(base.nets) | set(edit.nets)):
        before = base.nets[name].connections if name in base.nets else frozenset()
        after = edit.nets[name].connections if name in edit.nets else frozenset()
        if before == after:
            continue
        added = sorted(after - before)
        removed = sorted(before - after)
        if not before or not base.nets[name].statements:
            kind = "new"
        elif added and removed:
            kind = "cut+tap"
        elif added:
            kind = "tap"
        else:
            kind = "cut"
        changes[name] = {"kind": kind, "added": added, "removed": removed}
    return changes


# ============================================================================
# Scratch DEF
# ============================================================================

def gap(rects, pins):
    return min(max(pin[1] - rect[3], rect[1] - pin[3], 0) + max(pin[2] - rect[4], rect[2] - pin[4], 0)
               for rect in rects for pin_rects in pins for pin in pin_rects)


def anchor_wiring(shapes, added_pins, library, window=2000):
    """Kept metal next to the new pins, on the layers that the router uses."""
    low = library.routing_index("M2")
    high = library.routing_index(TOP_LAYER)
    candidates = []
    for shape in shapes:
        if shape.via:
            continue
        for rect in shape.rects:
            index = library.routing_index(rect[0])
            if library.layers[rect[0]]["type"] != "ROUTING" or not low <= index <= high:
                continue
            candidates.append((gap([rect], added_pins), shape, rect))
    if not candidates:
        return [], None
    nearest = min(distance for distance, _, _ in candidates)
    return [(shape, rect) for distance, shape, rect in candidates if distance <= nearest + window], nearest


def special_lines(name, connections, use, shapes, excluded=frozenset()):
    lines = ["    - %s %s + USE %s" % (name, " ".join("( %s %s )" % pair for pair in sorted(connections)), use)]
    paths = []
    patches = []
    for shape in shapes:
        if any((id(shape), rect) in excluded for rect in shape.rects):
            patches.extend(rect for rect in shape.rects if (id(shape), rect) not in excluded)
            continue
        if shape.kind == "patch":
            patches.append(shape.rects[0])
            continue
        if shape.kind == "wire":
            layer, x0, y0, x1, y1 = shape.rects[0]
            if x1 - x0 >= y1 - y0 and (y0 + y1) % 2 == 0:
                middle = (y0 + y1) // 2
                paths.append("%s %d ( %d %d ) ( %d %d )" % (layer, y1 - y0, x0, middle, x1, middle))
            elif x1 - x0 < y1 - y0 and (x0 + x1) % 2 == 0:
                middle = (x0 + x1) // 2
                paths.append("%s %d ( %d %d ) ( %d %d )" % (layer, x1 - x0, middle, y0, middle, y1))
            else:
                patches.append(shape.rects[0])
        if shape.via:
            paths.append("%s 0 ( %d %d ) %s" % (shape.layer, shape.point[0], shape.point[1], shape.via))
    for number, path in enumerate(paths):
        lines.append("      %s %s" % ("+ ROUTED" if number == 0 else "NEW", path))
    for layer, x0, y0, x1, y1 in patches:
        lines.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x0, y0, x1, y1))
    lines[-1] += " ;"
    return lines


def prepare(arguments):
    started = time.time()
    base = Design(arguments.base)
    edit = Design(arguments.edit)
    library = Library(edit.dbu)
    for path in arguments.lef:
        library.read(path)
    placement = Placement(edit, library)
    print("read %d and %d nets in %.0f s" % (len(base.nets), len(edit.nets), time.time() - started))

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if base.section_lines(name) != edit.section_lines(name):
            raise EcoError("section %s differs between the base and the edited DEF" % name)
    changes = classify(base, edit)
    for name, change in changes.items():
        if name in base.nets and name in edit.nets and base.nets[name].statements != edit.nets[name].statements:
            raise EcoError("net %s: wiring differs between the base and the edited DEF" % name)
        if name not in edit.nets:
            raise EcoError("net %s: removed from the edited DEF, which this step does not do" % name)

    # Pins that the router found shut in by their own kept wiring on an
    # earlier try are not taken as anchors.
    avoided = set()
    if arguments.avoid:
        with open(arguments.avoid) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2:
                    avoided.add((words[0], words[1]))
                elif words:
                    raise EcoError("avoided pin line %r is not INSTANCE PIN" % line.strip())

    plan = {"changes": changes, "scratch": {}}
    scratch_nets = []
    special_overrides = {}
    anchor_pins = []
    for number, (name, change) in enumerate(sorted(changes.items())):
        net = edit.nets[name]
        shapes = [parse_statement(text, net, library, edit) for text in net.statements]
        kept_connections = sorted(net.connections - set(map(tuple, change["added"])))
        kept_pins = [placement.pin_rects(pair) for pair in kept_connections]
        removed_pins = [placement.pin_rects(tuple(pair)) for pair in change["removed"]]
        deleted = prune(shapes, kept_pins, removed_pins, library, edit.via_defs) if change["removed"] else set()
        kept_shapes = [shape for index, shape in enumerate(shapes) if index not in deleted]
        for shape in kept_shapes:
            for pin, pair in zip(removed_pins, change["removed"]):
                if any(overlap(a, b) for a in shape.rects for b in pin):
                    raise EcoError("net %s: kept wiring %s lies on removed pin %s %s"
                                   % (name, shape.text, *pair))
        change["deleted"] = sorted(deleted)
        if kept_shapes and connected_pins(kept_shapes, kept_pins) > 1:
            raise EcoError("net %s: kept wiring leaves its pins in more than one group" % name)

        if not change["added"]:
            special_overrides[name] = (kept_shapes, frozenset())
            continue
        if not kept_shapes:
            # Nothing is kept, so the whole net is routed afresh.
            scratch_name = name
            pins = sorted(net.connections)
            change["anchor"] = None
        else:
            scratch_name = "eco_scratch_%d" % number
            special_overrides[name] = (kept_shapes, frozenset())
            added_pins = [placement.pin_rects(tuple(pair)) for pair in change["added"]]
            candidates = [pair for pair in kept_connections if pair[0] != "PIN" and tuple(pair) not in avoided]
            if not candidates:
                raise EcoError("net %s: every kept pin is avoided, so the tap has no anchor" % name)
            anchor = min(candidates, key=lambda pair: gap(placement.pin_rects(pair), added_pins))
            offered, wiring_gap = anchor_wiring(kept_shapes, added_pins, library)
            pin_gap = gap(placement.pin_rects(anchor), added_pins)
            # A pin within reach gives the shortest and cleanest branch, and
            # the wiring is taken when it passes much closer, as it often
            # does where a cut leaves a stub.
            use_wiring = offered and (arguments.anchor == "wiring" or
                                      (arguments.anchor == "auto" and wiring_gap + ANCHOR_WINDOW < pin_gap))
            if use_wiring:
                # The kept wiring next to the new pins is offered as a pin of
                # the scratch net, and leaves the special wiring, so that
                # the router may join it anywhere without a short.
                pin_name = "eco_anchor_%d" % number
                anchor_pins.append((pin_name, scratch_name, net.use, [rect for _, rect in offered]))
                special_overrides[name] = (kept_shapes, frozenset((id(shape), rect) for shape, rect in offered))
                pins = sorted(map(tuple, change["added"])) + [("PIN", pin_name)]
                change["anchor"] = ["wiring", "%d shapes" % len(offered)]
                plan["scratch"][scratch_name] = name
                scratch_nets.append((scratch_name, pins, net.use))
                continue
            pins = sorted(set(map(tuple, change["added"])) | {anchor})
            change["anchor"] = list(anchor)
        plan["scratch"][scratch_name] = name
        scratch_nets.append((scratch_name, pins, net.use))

    plan["pins"] = {scratch_name: [list(pair) for pair in pins] for scratch_name, pins, _ in scratch_nets}
    moved = {}
    for scratch_name, pins, use in scratch_nets:
        for pair in pins:
            moved[tuple(pair)] = scratch_name

    # Scratch DEF: everything but the new connections as special wiring
    pins_start, pins_end = edit.sections["PINS"]
    lines = edit.lines[:pins_start]
    lines.append("PINS %d ;" % (len(special_count(edit.section_lines("PINS"))) + len(anchor_pins)))
    lines.extend(edit.section_lines("PINS"))
    for pin_name, scratch_name, use, rects in anchor_pins:
        lines.append("    - %s + NET %s + DIRECTION INOUT + USE %s" % (pin_name, scratch_name, use))
        lines.append("      + PORT")
        for layer, x0, y0, x1, y1 in rects:
            lines.append("        + LAYER %s ( %d %d ) ( %d %d )" % (layer, x0, y0, x1, y1))
        lines.append("        + FIXED ( 0 0 ) N ;")
    lines.extend(edit.lines[pins_end:edit.sections["SPECIALNETS"][0]])
    special = edit.section_lines("SPECIALNETS")
    body = []
    converted = 0
    for name in sorted(edit.nets, key=lambda key: edit.nets[key].order):
        if name in plan["scratch"]:
            continue
        net = edit.nets[name]
        excluded = frozenset()
        if name in special_overrides:
            shapes, excluded = special_overrides[name]
        else:
            shapes = [parse_statement(text, net, library, edit) for text in net.statements]
        keep = [pair for pair in net.connections if pair not in moved]
        body.extend(special_lines(name, keep, net.use, shapes, excluded))
        converted += 1
    lines.append("SPECIALNETS %d ;" % (len(special_count(special)) + converted))
    lines.extend(special)
    lines.extend(body)
    lines.append("END SPECIALNETS")
    lines.append("NETS %d ;" % len(scratch_nets))
    for scratch_name, pins, use in scratch_nets:
        lines.append("    - %s %s + USE %s ;" % (scratch_name, " ".join("( %s %s )" % tuple(pair) for pair in pins), use))
    lines.append("END NETS")
    lines.extend(edit.lines[edit.sections["NETS"][1] + 1:])
    with open(arguments.scratch, "w") as handle:
        handle.write("\n".join(lines))
    with open(arguments.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    for name, change in sorted(changes.items()):
        print("%-40s %-8s added %d removed %d deleted shapes %d anchor %s"
              % (name, change["kind"], len(change["added"]), len(change["removed"]),
                 len(change["deleted"]), " ".join(change.get("anchor") or ["-"])))
    print("scratch: %d special nets, %d nets to route, in %.0f s"
          % (converted, len(scratch_nets), time.time() - started))
    return 0


def special_count(lines):
    return [line for line in lines if line.strip().startswith("- ")]


# ============================================================================
# Splice
# ============================================================================

def layer_counts(shapes, library, design_vias):
    return Counter(layer for shape in shapes for layer in shape.count_layers(library, design_vias))


def allowed(shape, library):
    limit_metal = library.routing_index(TOP_LAYER)
    limit_cut = library.routing_index(TOP_CUT)
    for layer in shape.layers():
        index = library.routing_index(layer)
        if index < 0 or index > max(limit_metal, limit_cut):
            return False
    return True


def format_counts(counts):
    return " ".join("%s:%d" % (layer, counts[layer]) for layer in sorted(counts)) or "-"


def splice(arguments):
    started = time.time()
    edit = Design(arguments.edit)
    routed = Design(arguments.routed)
    library = Library(edit.dbu)
    for path in arguments.lef:
        library.read(path)
    placement = Placement(edit, library)
    with open(arguments.plan) as handle:
        plan = json.load(handle)
    changes = plan["changes"]
    failures = []

    new_wiring = defaultdict(list)
    for scratch_name, name in plan["scratch"].items():
        if scratch_name not in routed.nets:
            failures.append("scratch net %s missing from the routed DEF" % scratch_name)
            continue
        net = routed.nets[scratch_name]
        if sorted(net.connections) != sorted(map(tuple, plan["pins"][scratch_name])):
            failures.append("scratch net %s: pins differ from the plan, so the routed DEF is not of this scratch"
                            % scratch_name)
        if not net.statements:
            failures.append("scratch net %s was not routed" % scratch_name)
        for text in net.statements:
            new_wiring[name].append(parse_statement(text, net, library, routed))

    # Via definitions that the new wiring brings
    via_lines = list(edit.section_lines("VIAS"))
    added_vias = []
    for shapes in new_wiring.values():
        for shape in shapes:
            if shape.kind != "via" or shape.via in library.vias or shape.via in edit.via_defs:
                continue
            if shape.via not in routed.via_defs:
                failures.append("via %s of the new wiring is defined nowhere" % shape.via)
                continue
            if shape.via not in added_vias:
                added_vias.append(shape.via)
                via_lines.append("    " + routed.via_defs[shape.via])
    design_vias = dict(edit.via_defs)
    design_vias.update({name: routed.via_defs[name] for name in added_vias})

    rows = []
    totals_new = Counter()
    totals_deleted = Counter()
    final_nets = {}
    for name, change in sorted(changes.items()):
        net = edit.nets[name]
        deleted = set(change["deleted"])
        kept = [text for index, text in enumerate(net.statements) if index not in deleted]
        old_shapes = [parse_statement(text, net, library, edit) for text in net.statements]
        new_shapes = new_wiring.get(name, [])
        for shape in new_shapes:
            if not allowed(shape, library):
                failures.append("net %s: new wiring above %s: %s" % (name, TOP_LAYER, shape.text))
        statements = kept + [re.sub(r"^\+ (ROUTED|FIXED|COVER) ", "NEW ", shape.text) for shape in new_shapes]
        if statements:
            statements[0] = re.sub(r"^NEW ", "+ ROUTED ", statements[0])
        final_nets[name] = (net.header, statements)

        # Every pin of the net must meet its wiring in one group.
        kept_shapes = [shape for index, shape in enumerate(old_shapes) if index not in deleted]
        pins = [placement.pin_rects(pair) for pair in sorted(net.connections)]
        if len(pins) > 1 and connected_pins(kept_shapes + new_shapes, pins) > 1:
            failures.append("net %s: pins not joined by the spliced wiring" % name)
        new_counts = layer_counts(new_shapes, library, design_vias)
        deleted_counts = layer_counts([old_shapes[index] for index in deleted], library, edit.via_defs)
        totals_new.update(new_counts)
        totals_deleted.update(deleted_counts)
        rows.append([name, change["kind"],
                     " ".join("%s/%s" % tuple(pair) for pair in change["added"]) or "-",
                     " ".join("%s/%s" % tuple(pair) for pair in change["removed"]) or "-",
                     format_counts(new_counts), format_counts(deleted_counts)])

    # Final DEF: the edited DEF with new vias and the changed nets rewritten
    lines = []
    vias_start, vias_end = edit.sections["VIAS"]
    nets_start, nets_end = edit.sections["NETS"]
    lines.extend(edit.lines[:vias_start])
    lines.append("VIAS %d ;" % len(special_count(via_lines)))
    lines.extend(via_lines)
    lines.extend(edit.lines[vias_end:nets_start + 1])
    block = []
    for line in edit.section_lines("NETS"):
        stripped = line.strip()
        if stripped.startswith("- "):
            block = [stripped.split()[1]]
        name = block[0] if block else None
        if name in final_nets:
            if stripped.startswith("- "):
                header, statements = final_nets[name]
                text = ["    " + header[0]] + ["      " + item for item in header[1:]]
                text += ["      " + item for item in statements]
                text[-1] += " ;"
                lines.extend(text)
            continue
        lines.append(line)
    lines.extend(edit.lines[nets_end:])
    with open(arguments.final, "w") as handle:
        handle.write("\n".join(lines))

    # Check of the written file against the edited DEF
    final = Design(arguments.final)
    for section in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NONDEFAULTRULES"):
        if final.section_lines(section) != edit.section_lines(section):
            failures.append("section %s differs from the edited DEF" % section)
    if final.lines[:vias_start] != edit.lines[:vias_start]:
        failures.append("header differs from the edited DEF")
    for name, text in edit.via_defs.items():
        if final.via_defs.get(name) != text:
            failures.append("via definition %s differs from the edited DEF" % name)
    if set(final.nets) != set(edit.nets):
        failures.append("net names differ from the edited DEF")
    differing = 0
    for name, net in edit.nets.items():
        other = final.nets.get(name)
        if other is None:
            continue
        if other.connections != net.connections:
            failures.append("net %s: connections differ from the edited DEF" % name)
        if name not in changes and (other.header, other.statements) != (net.header, net.statements):
            differing += 1
            if differing <= 10:
                failures.append("unchanged net %s: wiring differs from the edited DEF" % name)
        if name in changes:
            kept = [text for index, text in enumerate(net.statements) if index not in set(changes[name]["deleted"])]
            body = [re.sub(r"^\+ ROUTED ", "NEW ", text) for text in other.statements]
            if [re.sub(r"^\+ ROUTED ", "NEW ", text) for text in kept] != body[:len(kept)]:
                failures.append("net %s: kept wiring differs from the edited DEF" % name)
    if differing > 10:
        failures.append("%d unchanged nets differ in all" % differing)

    with open(arguments.report, "w") as handle:
        handle.write("net\tkind\tpins_added\tpins_removed\tnew_shapes\tdeleted_shapes\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
        handle.write("total\t-\t%d\t%d\t%s\t%s\n" % (sum(len(c["added"]) for c in changes.values()),
                                                    sum(len(c["removed"]) for c in changes.values()),
                                                    format_counts(totals_new), format_counts(totals_deleted)))
        handle.write("new_vias\t%s\n" % (" ".join(added_vias) or "-"))
        for failure in failures:
            handle.write("failure\t%s\n" % failure)
    print("changed nets %d, new shapes %s, deleted shapes %s, new via definitions %d, in %.0f s"
          % (len(changes), format_counts(totals_new), format_counts(totals_deleted), len(added_vias),
             time.time() - started))
    for failure in failures:
        print("FAIL: " + failure)
    print("splice: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# ============================================================================
# Command line
# ============================================================================

# ============================================================================
# Shut-in anchors
# ============================================================================

def shut(arguments):
    """Anchor pins that the router found no access point on."""
    with open(arguments.plan) as handle:
        plan = json.load(handle)
    anchors = {tuple(change["anchor"]) for change in plan["changes"].values()
               if change.get("anchor") and change["anchor"][0] != "wiring"}
    with open(arguments.log) as handle:
        text = handle.read()
    found = re.findall(r"No access point for (\S+)/(\w+) \(", text)
    others = sorted({pair for pair in found if pair not in anchors})
    if others:
        for instance, pin in others:
            print("eco_route: no access point for %s/%s, which is no anchor" % (instance, pin), file=sys.stderr)
        return 2
    shut_in = sorted(set(found))
    for instance, pin in shut_in:
        print("%s %s" % (instance, pin))
    return 1 if shut_in else 0


def blame(arguments):
    """Anchors of the changed nets that the spliced layout's violations name."""
    with open(arguments.plan) as handle:
        plan = json.load(handle)
    with open(arguments.report) as handle:
        text = handle.read()
    named = set()
    for sources in re.findall(r"srcs:(.*)", text):
        named.update(re.findall(r"net:(\S+)", sources))
    anchors = sorted({tuple(plan["changes"][net]["anchor"]) for net in named
                      if net in plan["changes"] and plan["changes"][net].get("anchor")
                      and plan["changes"][net]["anchor"][0] != "wiring"})
    if not anchors:
        print("eco_route: no violation of the spliced layout names a tap's anchor", file=sys.stderr)
        return 2
    for instance, pin in anchors:
        print("%s %s" % (instance, pin))
    return 1


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO routing by splice")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="classify changes, prune cut nets, write the scratch DEF")
    first.add_argument("--lef", action="append", required=True)
    first.add_argument("--base", required=True)
    first.add_argument("--edit", required=True)
    first.add_argument("--scratch", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--anchor", choices=("auto", "wiring", "pin"), default="auto",
                       help="join a tap to the kept wiring next to it or to its nearest kept pin")
    first.add_argument("--avoid", help="file of INSTANCE PIN lines that no tap may join")
    second = commands.add_parser("splice", help="splice the routed scratch wiring into the edited DEF")
    second.add_argument("--lef", action="append", required=True)
    second.add_argument("--edit", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--final", required=True)
    second.add_argument("--report", required=True)
    third = commands.add_parser("shut", help="anchor pins that the router found shut in")
    third.add_argument("log")
    third.add_argument("--plan", required=True)
    fourth = commands.add_parser("blame", help="anchors of the taps that the spliced layout's violations name")
    fourth.add_argument("report")
    fourth.add_argument("--plan", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "shut":
            return shut(arguments)
        if arguments.command == "blame":
            return blame(arguments)
        return prepare(arguments) if arguments.command == "prepare" else splice(arguments)
    except (EcoError, OSError, KeyError, ValueError, IndexError) as error:
        print("eco_route: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
