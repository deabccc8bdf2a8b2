#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_endpoints.py    Endpoint slack before and after an ECO
# ----------------------------------------------------------------------------

"""Compare the endpoint slacks of two final databases.

Reads two tables of flow/report_endpoints.tcl and prints, as reStructuredText,
every endpoint whose slack in a column moves by more than the threshold,
with whether its worst path before or after the ECO runs through what the
ECO changed. The
command fails on a table that has no rows or a row it cannot read.
"""

import argparse
import csv
import sys

COLUMNS = ("setup_ss_ps", "hold_ss_ps", "hold_ff_ps")


def load(path):
    rows = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            if any(row.get(column) is None for column in COLUMNS + ("endpoint", "through_eco")):
                raise SystemExit(f"compare_endpoints: {path}: unreadable row {row}")
            rows[row["endpoint"]] = row
    if not rows:
        raise SystemExit(f"compare_endpoints: {path}: no endpoints")
    return rows


def touched(before, after):
    """A path counts as touched if it was, before the ECO or after it."""
    return "yes" if "yes" in (before["through_eco"], after["through_eco"]) else "no"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=1.0, help="ps")
    arguments = parser.parse_args()

    before = load(arguments.before)
    after = load(arguments.after)
    added = sorted(set(after) - set(before))
    lost = sorted(set(before) - set(after))

    moved = []
    for name in sorted(set(before) & set(after)):
        for column in COLUMNS:
            old, new = before[name][column], after[name][column]
            if old == "-" or new == "-":
                if old != new:
                    moved.append((name, column, old, new, touched(before[name], after[name])))
                continue
            if abs(float(new) - float(old)) > arguments.threshold:
                moved.append((name, column, old, new, touched(before[name], after[name])))

    print(f"endpoints before {len(before)}, after {len(after)}, new {len(added)}, gone {len(lost)}")
    print(f"moves over {arguments.threshold} ps: {len(moved)}, "
          f"{sum(1 for entry in moved if entry[4] == 'yes')} through ECO cells")
    for name in added:
        print(f"new endpoint {name}")
    for name in lost:
        print(f"gone endpoint {name}")
    print()
    width = max([len(entry[0]) for entry in moved] + [8])
    rule = f"{'=' * width}  {'=' * 11}  {'=' * 8}  {'=' * 8}  {'=' * 7}"
    print(rule)
    print(f"{'Endpoint':{width}}  {'Column':11}  {'Before':>8}  {'After':>8}  {'Through':7}")
    print(rule)
    for name, column, old, new, through in moved:
        print(f"{name:{width}}  {column:11}  {old:>8}  {new:>8}  {through:7}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
