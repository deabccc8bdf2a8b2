#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py    Path and hold buffer tables of the final block
# ----------------------------------------------------------------------------

import csv
import json
import re
import statistics
import os
import sys
from collections import Counter, defaultdict
from pathlib import Path


def setting(path, name):
    """A numeric setting of the flow."""
    match = re.search(rf"^set {name}\s+(\S+)", Path(path).read_text(), re.M)
    if not match:
        raise SystemExit(f"{path}: no {name}")
    return float(match.group(1))


# Hold margins of the ECO stage, which takes the spare buffers out. The
# register paths' margin is the outline's.
OUTLINE = os.environ.get("OUTLINE", "standard")
HOLD_MARGIN = setting(f"flow/settings/outline_{OUTLINE}.tcl", "eco_register_hold_margin")
PORT_HOLD_MARGIN = setting("flow/settings/eco.tcl", "eco_port_hold_margin")
MACRO_HOLD_MARGIN = setting("flow/settings/cts.tcl", "macro_hold_margin")

# A path with no logic fails hold once capture exceeds launch by more than
# the flop's clock-to-output less the hold time and uncertainty at FF.
LARGE_SKEW = 15.0

CLASSES = ["macro pins", "ports", "scan shift", "gated and free branches", "between units", "inside a unit"]
UNIT_NAMES = {
    "fir": "FIR", "coef": "coefficient store", "align": "alignment delay", "history": "history",
    "loop": "tracking loop", "halfband": "halfband", "nco": "NCO", "mixer": "mixer",
}
TOP_UNITS = {
    "u_band_sum": "band sum", "u_regs": "register block", "u_handshake": "handshake",
    "u_ring_node": "ring node", "u_core_reset": "reset synchronizers", "u_ring_reset": "reset synchronizers",
}


def plain(name):
    return name.replace("\\", "")


def unit_of(instance):
    """Unit of an instance, from the RTL hierarchy in its name."""
    parts = plain(instance).split("/")
    if parts[0].startswith("u_lane") and len(parts) > 1:
        lane = "lane " + parts[0][len("u_lane"):]
        if len(parts) > 2 and parts[1][2:] in UNIT_NAMES:
            return lane + " " + UNIT_NAMES[parts[1][2:]]
        return lane + " glue"
    if parts[0] in TOP_UNITS:
        return TOP_UNITS[parts[0]]
    return "port registers"


def unit_of_pin(pin):
    if "/" not in pin:
        return "ports"
    return unit_of(pin.rsplit("/", 1)[0])


def short(pin):
    """Register or pin name without the synthesis suffix."""
    name = plain(pin)
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    return name


def ps(value):
    return value * 1e12


def median(values):
    return statistics.median(values) if values else float("nan")


def read_checks(path):
    """Checks of a file written by report_checks -format json, one or more documents."""
    text = path.read_text()
    decoder = json.JSONDecoder()
    checks = []
    position = 0
    while True:
        position = text.find("{", position)
        if position < 0:
            return checks
        document, position = decoder.raw_decode(text, position)
        checks.extend(document["checks"])


def read_buffer_checks(path):
    text = path.read_text()
    parts = re.split(r"^buffer (\S+)\n", text, flags=re.M)
    if parts[0].strip():
        raise SystemExit(f"{path}: text before the first buffer")
    found = {}
    for name, body in zip(parts[1::2], parts[2::2]):
        # The timer prints a warning once, into the first report that
        # meets it; it is passed on, and any other text fails.
        while body.startswith("[WARNING "):
            line, _, body = body.partition("\n")
            if not re.fullmatch(r"\[WARNING [A-Z]+-\d+\] .+", line):
                raise SystemExit(f"{path}: unread line before {name}'s path: {line}")
            print(f"{path.name}: {name}: {line}", file=sys.stderr)
        checks = json.loads(body)["checks"]
        if not checks:
            raise SystemExit(f"{path}: no timed path through {name}")
        found[name] = checks[0]
    return found


def clock_gates(points):
    return tuple(point["instance"] for point in points
                 if point.get("cell", "").startswith("ICG") and point["pin"].endswith("/GCLK"))


def uncommon_clock(source, target):
    """Launch and capture clock path below their last common pin, in ps."""
    common = None
    for launch_point, capture_point in zip(source, target):
        if launch_point["pin"] != capture_point["pin"]:
            break
        common = (launch_point["arrival"], capture_point["arrival"])
    if common is None:
        return None
    return ps(source[-1]["arrival"] - common[0]) + ps(target[-1]["arrival"] - common[1])


def path_facts(check):
    """Launch and capture clock arrival, gates and hold buffers of one check."""
    source = check["source_clock_path"]
    target = check.get("target_clock_path", [])
    data = check["source_path"]
    facts = {
        "start": check["startpoint"],
        "end": check["endpoint"],
        "slack": ps(check["slack"]),
        "crpr": ps(check["crpr"]),
        "end_cell": data[-1].get("cell", ""),
        "launch": ps(source[-1]["arrival"]) if source and "/" in check["startpoint"] else None,
        "capture": ps(target[-1]["arrival"]) if target else None,
        "launch_gates": clock_gates(source),
        "capture_gates": clock_gates(target),
    }
    facts["skew"] = (facts["capture"] - facts["launch"]
                     if facts["launch"] is not None and facts["capture"] is not None else None)
    facts["uncommon"] = uncommon_clock(source, target) if facts["skew"] is not None else None
    buffers = []
    buffer_delay = 0.0
    entry = None
    for point in data:
        match = re.match(r"^(hold\d+)/(\w+)$", point["pin"])
        if not match:
            continue
        if entry is None or entry[0] != match.group(1):
            entry = (match.group(1), point["arrival"])
        else:
            buffer_delay += ps(point["arrival"] - entry[1])
            buffers.append(match.group(1))
            entry = None
    facts["buffers"] = buffers
    facts["buffer_delay"] = buffer_delay
    cells = [point for point in data[1:] if point.get("capacitance") is not None]
    facts["cells"] = len(cells)
    origin = source[-1]["arrival"] if facts["launch"] is not None else data[0]["arrival"]
    facts["data_delay"] = ps(data[-1]["arrival"] - origin)
    return facts


def classify(facts):
    start, end = facts["start"], facts["end"]
    if facts["end_cell"].startswith("fake"):
        return "macro pins"
    if "/" not in start or "/" not in end:
        return "ports"
    if end.endswith("/SI"):
        return "scan shift"
    if facts["launch_gates"] != facts["capture_gates"] and facts["skew"] > LARGE_SKEW:
        return "gated and free branches"
    if unit_of_pin(start) != unit_of_pin(end):
        return "between units"
    return "inside a unit"


def table(title, header, rows, out):
    """A reStructuredText simple table with an introducing sentence."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.append(f".. table:: {title}")
    out.append("")
    out.append("   " + rule)
    out.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    out.append("   " + rule)
    for row in cells[1:]:
        out.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append("   " + rule)
    out.append("")


def signed(value):
    return "n/a" if value is None or value != value else f"{value:+.1f}"


def worst_paths(report_dir, name, title, out):
    checks = read_checks(report_dir / f"{name}.json")
    if len(checks) != 10:
        raise SystemExit(f"{name}.json: {len(checks)} paths, 10 expected")
    rows = []
    uncommon = []
    for rank, check in enumerate(checks, 1):
        facts = path_facts(check)
        start_name = facts["start"].rsplit("/", 1)[0] if "/" in facts["start"] else facts["start"]
        if facts["uncommon"] is not None:
            uncommon.append(facts["uncommon"])
        rows.append([rank, short(start_name), unit_of_pin(facts["start"]), short(facts["end"]), unit_of_pin(facts["end"]),
                     f"{facts['cells']}, {facts['data_delay']:.0f}", signed(facts["skew"]),
                     "n/a" if facts["uncommon"] is None else f"{facts['uncommon']:.1f}", signed(facts["slack"])])
    out.append(f"The ten worst {title} are listed below, with the cells of the data path and their")
    out.append("delay from the launching clock pin (ps), the capture less the launch clock arrival (ps),")
    out.append("and the launch and capture clock paths below their last common pin (ps).")
    out.append("")
    table(f"Ten worst {title}",
          ["Rank", "Startpoint", "Unit", "Endpoint pin", "Unit", "Cells, delay", "Skew", "Uncommon", "Slack"], rows, out)
    if uncommon:
        out.append(f"uncommon clock path, {title}: mean {sum(uncommon) / len(uncommon):.1f} ps over "
                   f"{len(uncommon)} register pairs, largest {max(uncommon):.1f} ps")
        out.append("")


def main():
    report_dir = Path(sys.argv[1])
    out = [".. Written by flow/hold_buffers.py from the reports of flow/report_paths.tcl", ""]

    # Worst paths
    worst_paths(report_dir, "setup_ss", "setup paths at SS", out)
    worst_paths(report_dir, "setup_ss_registers", "register to register setup paths at SS", out)
    worst_paths(report_dir, "hold_ff", "hold paths at FF", out)

    # Hold buffers by class and unit
    fast = read_buffer_checks(report_dir / "hold_buffers_ff.json")
    slow = read_buffer_checks(report_dir / "hold_buffers_ss.json")
    if set(fast) != set(slow):
        raise SystemExit("hold buffer lists differ between the corners")
    records = []
    for name in sorted(fast, key=lambda text: int(text[4:])):
        facts = path_facts(fast[name])
        slow_facts = path_facts(slow[name])
        facts["name"] = name
        facts["class"] = classify(facts)
        facts["unit"] = unit_of_pin(facts["end"])
        facts["without"] = facts["slack"] - facts["buffer_delay"]
        facts["without_ss"] = slow_facts["slack"] - slow_facts["buffer_delay"]
        margin = PORT_HOLD_MARGIN if facts["class"] == "ports" else HOLD_MARGIN
        margin += MACRO_HOLD_MARGIN if facts["class"] == "macro pins" else 0.0
        facts["needed"] = min(facts["without"], facts["without_ss"]) < margin
        records.append(facts)

    with open(report_dir / "hold_buffers.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["buffer", "class", "unit", "startpoint", "endpoint", "launch_ps", "capture_ps", "skew_ps",
                         "slack_ff_ps", "buffers_on_path", "buffer_delay_ps", "without_ff_ps", "without_ss_ps", "needed"])
        for facts in records:
            writer.writerow([facts["name"], facts["class"], facts["unit"], plain(facts["start"]), plain(facts["end"]),
                             signed(facts["launch"]), signed(facts["capture"]), signed(facts["skew"]),
                             f"{facts['slack']:.1f}", len(facts["buffers"]), f"{facts['buffer_delay']:.1f}",
                             f"{facts['without']:.1f}", f"{facts['without_ss']:.1f}", int(facts["needed"])])

    by_class = defaultdict(list)
    for facts in records:
        by_class[facts["class"]].append(facts)
    rows = []
    for name in CLASSES:
        group = by_class.get(name, [])
        ends = {facts["end"] for facts in group}
        skews = [facts["skew"] for facts in group if facts["skew"] is not None]
        rows.append([name, len(group), len(ends), f"{len(group) / len(ends):.1f}" if ends else "0",
                     signed(median(skews)) if skews else "n/a", signed(median([f["slack"] for f in group])),
                     signed(median([f["without"] for f in group])), sum(not f["needed"] for f in group)])
    rows.append(["all", len(records), len({facts["end"] for facts in records}), "", "", "", "",
                 sum(not f["needed"] for f in records)])
    out.append(f"The {len(records):,} hold buffers are classed below by the worst early path through")
    out.append("each buffer at FF. Skew, slack and the slack without the path's hold buffers are")
    out.append("medians in ps. The last column counts buffers whose path would still meet the")
    out.append("repair's margin at both corners without them.")
    out.append("")
    table("Hold buffers by class", ["Class", "Buffers", "Endpoints", "Per endpoint", "Skew", "Slack",
                                    "Without", "Spare"], rows, out)

    units = sorted({facts["unit"] for facts in records})
    counts = Counter((facts["unit"], facts["class"]) for facts in records)
    rows = []
    for unit in units:
        row = [unit] + [counts[(unit, name)] for name in CLASSES]
        rows.append(row + [sum(row[1:])])
    rows.append(["all"] + [len(by_class.get(name, [])) for name in CLASSES] + [len(records)])
    out.append("The buffers are counted below by the unit of the endpoint that each one protects")
    out.append("and by class.")
    out.append("")
    table("Hold buffers by unit", ["Unit", "Macro", "Port", "Scan", "Branches", "Between", "Inside", "All"],
          rows, out)

    # Scan links by clock relation
    sinks = {}
    for row in csv.DictReader(open(report_dir / "clock_sinks.tsv"), delimiter="\t"):
        if row["corner"] == "fast":
            sinks[plain(row["pin"]).rsplit("/", 1)[0]] = (plain(row["leaf"]), plain(row["branch"]),
                                                         float(row["arrival_ps"]))
    relations = defaultdict(list)
    for row in csv.DictReader(open(report_dir / "scan_links.tsv"), delimiter="\t"):
        capture, launch = plain(row["capture"]), plain(row["launch"])
        if capture not in sinks:
            raise SystemExit(f"scan_links.tsv: {capture} has no clock arrival")
        if launch not in sinks:
            relation = "from a port or buffer"
            difference = None
        else:
            same_leaf = sinks[launch][0] == sinks[capture][0]
            same_gate = sinks[launch][1] == sinks[capture][1]
            relation = ("same leaf buffer" if same_leaf else
                        "same gate, other leaf" if same_gate else "other gate or free branch")
            difference = sinks[capture][2] - sinks[launch][2]
        relations[relation].append((int(row["hold_buffers"]), difference))
    rows = []
    for relation in ["same leaf buffer", "same gate, other leaf", "other gate or free branch",
                     "from a port or buffer"]:
        links = relations.get(relation, [])
        differences = [difference for count, difference in links if difference is not None and count]
        rows.append([relation, len(links), sum(1 for count, _ in links if count),
                     sum(count for count, _ in links),
                     signed(median(differences)) if differences else "n/a"])
    out.append("Each scan input is traced back past its hold buffers to the flop that shifts into")
    out.append("it. The links are counted below by how the two clock pins share the tree, with")
    out.append("the median capture less launch arrival at FF of the buffered links (ps).")
    out.append("")
    table("Scan links by clock relation", ["Relation", "Links", "Buffered", "Buffers", "Arrival difference"],
          rows, out)

    # Macro pins
    rows = [[row["paths"], row["corner"].replace("slow", "SS").replace("fast", "FF"), row["endpoints"],
             signed(float(row["worst_ps"])), signed(float(row["median_ps"]))]
            for row in csv.DictReader(open(report_dir / "macro_slack.tsv"), delimiter="\t")]
    out.append("The slack at the macro pins is given below in ps, with the hold buffers in place.")
    out.append("")
    table("Slack at the macro pins", ["Paths", "Corner", "Endpoints", "Worst", "Median"], rows, out)

    print("\n".join(out))


if __name__ == "__main__":
    main()
