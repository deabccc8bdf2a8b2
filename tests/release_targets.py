#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_targets.py    Release targets that the sign-off has no figure for
# ----------------------------------------------------------------------------

import csv
import re
import sys
import tomllib
from pathlib import Path


def read(path):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"FAIL {path} is missing")
    return path.read_text()


def table(path):
    read(path)
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def found(pattern, text, source):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"FAIL {source}: no line matches {pattern!r}")
    return match


# ============================================================================
# Figures of the final stage and the path report
# ============================================================================

def figures(flow_dir, path_dir):
    summary_file = f"{flow_dir}/reports/final_summary.rpt"
    summary = read(summary_file)
    paths_file = f"{path_dir}/paths.rst"
    paths = read(paths_file)

    spread = found(r"^ss\s+clk_core\s+(\S+)\s+(\S+)", summary, summary_file)
    cells = found(r"^cells (\d+), area \S+ um2, SLVT (\d+) \((\S+)%\)", summary, summary_file)
    uncommon = found(r"^uncommon clock path, register to register setup paths at SS: mean (\S+) ps over (\d+) register pairs",
                     paths, paths_file)
    buffers = found(r"^The ([\d,]+) hold buffers are classed", paths, paths_file)
    spare = found(r"^\s+all\s+(\d+)\s+\d+\s+(\d+)\s*$", paths, paths_file)
    if int(spare.group(1)) != int(buffers.group(1).replace(",", "")):
        raise SystemExit(f"FAIL {paths_file}: the class table's total differs from the buffer count")
    if int(uncommon.group(2)) != 10:
        raise SystemExit(f"FAIL {paths_file}: {uncommon.group(2)} register pairs among the ten worst register paths")

    # A buffer that the path report finds spare for hold, but that the ECO
    # put back because taking it out cost setup, is not spare.
    actions = {row["buffer"]: row["action"] for row in table(f"{flow_dir}/reports/eco_hold_buffers.tsv")}
    spare_names = [row["buffer"] for row in table(f"{path_dir}/hold_buffers.tsv") if row["needed"] == "0"]
    if len(spare_names) != int(spare.group(2)):
        raise SystemExit(f"FAIL {paths_file}: the spare count differs from hold_buffers.tsv")
    for name in spare_names:
        if name not in actions:
            raise SystemExit(f"FAIL {name} is not in the ECO's buffer table")
    kept_for_setup = [name for name in spare_names if actions[name] == "put back for setup"]
    if kept_for_setup:
        print(f"NOTE spare for hold but kept for setup by the ECO: {' '.join(kept_for_setup)}")

    # Spare cells of the final layout, by their names
    def_file = f"{flow_dir}/final/koel_rec.def"
    read(def_file)
    spares = set()
    spare_count = 0
    section = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components":
                match = re.match(r"^\s+- (spare_\S+) ", line)
                if match:
                    spare_count += 1
                    if match.group(1).endswith("_tie"):
                        spares.add(match.group(1)[len("spare_"):-len("_tie")])
    placed = int(cells.group(1))

    return {
        "placed_cells_without_spares": placed - spare_count,
        "spare_groups": len(spares),
        "spare_share_pct": 100.0 * spare_count / placed,
        "clock_spread_ss_ps": float(spread.group(2)),
        "uncommon_clock_path_ps": float(uncommon.group(1)),
        "hold_buffers": int(buffers.group(1).replace(",", "")),
        "spare_hold_buffers": len(spare_names) - len(kept_for_setup),
        "placed_cells": int(cells.group(1)),
        "slvt_share_pct": float(cells.group(3)),
    }


# ============================================================================
# Judgement
# ============================================================================

def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: release_targets.py TARGETS.toml FLOW_DIR PATH_REPORT_DIR")
    with open(sys.argv[1], "rb") as handle:
        targets = tomllib.load(handle)["target"]
    values = figures(sys.argv[2], sys.argv[3])

    failed = 0
    for target in targets:
        name = target["figure"]
        if name not in values:
            print(f"FAIL {name}: no such figure")
            failed += 1
            continue
        value = values[name]
        met = ("max" not in target or value <= target["max"]) and ("min" not in target or value >= target["min"])
        bound = " ".join(f"{key} {target[key]}" for key in ("min", "max") if key in target)
        if "open" in target:
            if met:
                print(f"FAIL {name} {value} meets {bound}, so its open entry must go")
                failed += 1
            else:
                print(f"OPEN {name} {value} against {bound}: {target['open']}")
        elif met:
            print(f"PASS {name} {value} within {bound}")
        else:
            print(f"FAIL {name} {value} outside {bound}")
            failed += 1
    print(f"{len(targets) - failed} of {len(targets)} targets judged without a failure")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
