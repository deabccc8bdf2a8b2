#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_targets.py    Release targets that the sign-off has no figure for
# ----------------------------------------------------------------------------

import csv
import json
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
# Figures of the flow, the path report and the sign-off
# ============================================================================

class Figures:
    """Each figure is read from its source when a target asks for it, so a
    table is judged on the files that its own figures need."""

    def __init__(self, flow_dir, path_dir, signoff_report):
        self.flow_dir = flow_dir
        self.path_dir = path_dir
        self.signoff_report = signoff_report
        self.values = {}
        self.sources = {}
        for reader in (self.final_stage, self.path_report, self.spare_cells, self.corner_slack, self.routing,
                       self.placement, self.signoff):
            for name in reader.figures:
                self.sources[name] = reader

    def __contains__(self, name):
        return name in self.sources

    def __getitem__(self, name):
        if name not in self.values:
            self.values.update(self.sources[name]())
        return self.values[name]

    def summary(self):
        summary_file = f"{self.flow_dir}/reports/final_summary.rpt"
        return summary_file, read(summary_file)

    def final_stage(self):
        summary_file, summary = self.summary()
        spread = found(r"^ss\s+clk_core\s+(\S+)\s+(\S+)", summary, summary_file)
        cells = found(r"^cells (\d+), area \S+ um2, SLVT (\d+) \((\S+)%\)", summary, summary_file)
        return {
            "clock_spread_ss_ps": float(spread.group(2)),
            "placed_cells": int(cells.group(1)),
            "slvt_share_pct": float(cells.group(3)),
        }
    final_stage.figures = ("clock_spread_ss_ps", "placed_cells", "slvt_share_pct")

    def corner_slack(self):
        summary_file, summary = self.summary()
        values = {}
        for corner in ("ss", "tt", "ff"):
            row = found(rf"^{corner}\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*$", summary, summary_file)
            values[f"setup_{corner}_ps"] = float(row.group(1))
            values[f"hold_{corner}_ps"] = float(row.group(2))
        router = found(r"^router violations (\d+)$", summary, summary_file)
        rules = found(r"^design rule violations (\d+)$", summary, summary_file)
        values["router_violations"] = int(router.group(1))
        values["design_rule_violations"] = int(rules.group(1))
        for path in ("stall", "broadcast"):
            line = found(rf"^{path}\s+\d+ start registers, worst slack\s+(\S+) ps, largest fanout (\d+)", summary, summary_file)
            values[f"{path}_slack_ps"] = float(line.group(1))
            values[f"{path}_fanout"] = int(line.group(2))
        utilization = found(r"^utilization (\S+)% of the core in cells and macros", summary, summary_file)
        values["utilization_final_pct"] = float(utilization.group(1))
        return values
    corner_slack.figures = tuple(f"{side}_{corner}_ps" for side in ("setup", "hold") for corner in ("ss", "tt", "ff")) + (
        "router_violations", "design_rule_violations", "stall_slack_ps", "stall_fanout", "broadcast_slack_ps",
        "broadcast_fanout", "utilization_final_pct")

    def path_report(self):
        paths_file = f"{self.path_dir}/paths.rst"
        paths = read(paths_file)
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
        actions = {row["buffer"]: row["action"] for row in table(f"{self.flow_dir}/reports/eco_hold_buffers.tsv")}
        spare_names = [row["buffer"] for row in table(f"{self.path_dir}/hold_buffers.tsv") if row["needed"] == "0"]
        if len(spare_names) != int(spare.group(2)):
            raise SystemExit(f"FAIL {paths_file}: the spare count differs from hold_buffers.tsv")
        for name in spare_names:
            if name not in actions:
                raise SystemExit(f"FAIL {name} is not in the ECO's buffer table")
        kept_for_setup = [name for name in spare_names if actions[name] == "put back for setup"]
        if kept_for_setup:
            print(f"NOTE spare for hold but kept for setup by the ECO: {' '.join(kept_for_setup)}")
        return {
            "uncommon_clock_path_ps": float(uncommon.group(1)),
            "hold_buffers": int(buffers.group(1).replace(",", "")),
            "spare_hold_buffers": len(spare_names) - len(kept_for_setup),
        }
    path_report.figures = ("uncommon_clock_path_ps", "hold_buffers", "spare_hold_buffers")

    def spare_cells(self):
        # Spare cells of the final layout, by their names
        def_file = f"{self.flow_dir}/final/koel_rec.def"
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
        placed = self["placed_cells"]
        return {
            "placed_cells_without_spares": placed - spare_count,
            "spare_groups": len(spares),
            "spare_share_pct": 100.0 * spare_count / placed,
        }
    spare_cells.figures = ("placed_cells_without_spares", "spare_groups", "spare_share_pct")

    def routing(self):
        # The last congestion table of global routing, after its repair
        log_file = f"{self.flow_dir}/logs/global_route.log"
        totals = re.findall(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", read(log_file), re.M)
        if not totals:
            raise SystemExit(f"FAIL {log_file}: no congestion total")
        log_file = f"{self.flow_dir}/logs/detail_route.log"
        lengths = re.findall(r"Total wire length = ([\d.]+) um", read(log_file))
        if not lengths:
            raise SystemExit(f"FAIL {log_file}: no wire length")
        return {"global_route_overflow": int(totals[-1]), "routed_wire_length_um": float(lengths[-1])}
    routing.figures = ("global_route_overflow", "routed_wire_length_um")

    def placement(self):
        summary_file = f"{self.flow_dir}/reports/placed_summary.rpt"
        line = found(r"^utilization\s+(\S+)% of the core in cells and macros", read(summary_file), summary_file)
        return {"utilization_placed_pct": float(line.group(1))}
    placement.figures = ("utilization_placed_pct",)

    def signoff(self):
        if self.signoff_report is None:
            raise SystemExit("FAIL no sign-off report given for the sign-off's figures")
        report = json.loads(read(self.signoff_report))
        figures = report.get("figures")
        if not isinstance(figures, dict):
            raise SystemExit(f"FAIL {self.signoff_report}: no figures")
        values = {}
        for name in ("clock_power_mw", "power_mw", "wire_length_um"):
            if name not in figures:
                raise SystemExit(f"FAIL {self.signoff_report}: no figure {name}")
            values[name] = float(figures[name])
        # Each rail's drop stands in the drop check's items, as "1.82 % (at most 3), ..."
        items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("ir", {}).get("items", [])}
        for net in ("VDD", "VSS"):
            match = re.match(r"^\s*([\d.]+) %", items.get(f"drop/{net}", ""))
            if not match:
                raise SystemExit(f"FAIL {self.signoff_report}: no drop item of {net}")
            values[f"ir_drop_{net.lower()}_pct"] = float(match.group(1))
        return values
    signoff.figures = ("clock_power_mw", "power_mw", "wire_length_um", "ir_drop_vdd_pct", "ir_drop_vss_pct")


# ============================================================================
# Judgement
# ============================================================================

def main():
    arguments = sys.argv[1:]
    signoff_report = None
    if len(arguments) == 5 and arguments[3] == "--signoff":
        signoff_report = arguments[4]
        arguments = arguments[:3]
    if len(arguments) != 3:
        raise SystemExit("usage: release_targets.py TARGETS.toml FLOW_DIR PATH_REPORT_DIR [--signoff REPORT.json]")
    with open(arguments[0], "rb") as handle:
        targets = tomllib.load(handle)["target"]
    values = Figures(arguments[1], arguments[2], signoff_report)

    failed = 0
    judged = 0
    left = 0
    for target in targets:
        name = target["figure"]
        if signoff_report is None and name in Figures.signoff.figures:
            print(f"LEFT {name}: a sign-off figure, judged by check-targets after the sign-off")
            left += 1
            continue
        if name not in values:
            print(f"FAIL {name}: no such figure")
            failed += 1
            judged += 1
            continue
        value = values[name]
        if "min" not in target and "max" not in target:
            print(f"REPORT {name} {value}")
            continue
        judged += 1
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
    print(f"{judged - failed} of {judged} targets judged without a failure, {left} left to the sign-off")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
