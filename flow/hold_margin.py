#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_margin.py    Hold estimate error by stage and the margins from it
# ----------------------------------------------------------------------------

import csv
import math
import re
import statistics
import sys
from pathlib import Path

# Endpoints under this slack at either corner, estimated or extracted
CRITICAL = 30.0
PERCENTILES = [1, 5, 50, 90, 95, 99, 99.9]

# Estimates against the final extraction: the stage's own database, then
# the final database under the stage's estimate
STAGES = [
    ("Tree", "cts", "final_placement"),
    ("Global route", "global_route", "final_global_route"),
]
CORNERS = [("SS", "slack_ss_ps"), ("FF", "slack_ff_ps")]
KINDS = ["data", "scan", "macro", "port"]


def read_table(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["endpoint"]] = row
    return rows


def percentile(values, share):
    """Linear interpolation between the closest ranks."""
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def differences(estimate, final):
    """Estimate less final slack by corner, over the hold-critical endpoints."""
    found = {corner: [] for corner, _ in CORNERS}
    kinds = {}
    for name, row in final.items():
        if name not in estimate:
            continue
        other = estimate[name]
        slacks = [float(table[column]) for table in (row, other) for _, column in CORNERS]
        if min(slacks) >= CRITICAL:
            continue
        for corner, column in CORNERS:
            difference = float(other[column]) - float(row[column])
            found[corner].append(difference)
            kinds.setdefault((row["kind"], corner), []).append(difference)
    return found, kinds


def table(title, header, rows, out):
    """A reStructuredText simple table with its title."""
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


def eco_hold_margin():
    text = Path("flow/settings/eco.tcl").read_text()
    match = re.search(r"^set eco_hold_margin\s+(\S+)", text, re.M)
    if not match:
        raise SystemExit("flow/settings/eco.tcl: no eco_hold_margin")
    return float(match.group(1))


def main():
    table_dir = Path(sys.argv[1])
    final = read_table(table_dir / "hold_final.tsv")
    eco_margin = eco_hold_margin()
    out = [".. Written by flow/hold_margin.py from the tables of flow/hold_margin.tcl", ""]

    rows = []
    kind_rows = []
    margins = []
    for label, own, control in STAGES:
        for source, netlist in ((own, "stage"), (control, "final")):
            found, kinds = differences(read_table(table_dir / f"hold_{source}.tsv"), final)
            for corner, _ in CORNERS:
                values = found[corner]
                rows.append([label, netlist, corner, len(values)]
                            + [f"{percentile(values, share):+.1f}" for share in PERCENTILES]
                            + [f"{max(values):+.1f}"])
            if netlist == "final":
                error = max(percentile(found[corner], 99) for corner, _ in CORNERS)
                margins.append([label, f"{error:+.1f}", f"{eco_margin:.0f}", math.ceil(error + eco_margin)])
            if netlist == "stage":
                for kind in KINDS:
                    values = kinds.get((kind, "FF"), [])
                    if values:
                        kind_rows.append([label, kind, len(values), f"{statistics.median(values):+.1f}",
                                          f"{percentile(values, 95):+.1f}", f"{percentile(values, 99):+.1f}"])

    table("Hold slack estimate less final extraction (ps)",
          ["Stage", "Netlist", "Corner", "Endpoints"] + [f"P{share:g}" for share in PERCENTILES] + ["Max"],
          rows, out)
    table("Estimate less final extraction at FF by endpoint kind (ps)",
          ["Stage", "Kind", "Endpoints", "Median", "P95", "P99"], kind_rows, out)
    table("Hold margins (ps)", ["Stage", "P99, worse corner", "ECO margin", "Margin"], margins, out)
    print("\n".join(out))


if __name__ == "__main__":
    main()
