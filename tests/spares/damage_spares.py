#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage_spares.py    Damaged copies of the final DEF and spare settings
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Damage, what it does
DAMAGES = {
    "gate-input-open": "spare_loop0_nand2 A taken off its tie net and left open",
    "group-deleted": "every cell, pin and the tie net of group out1 removed",
    "flop-d-functional": "spare_nco0_ff0 D moved from its tie net onto a net of u_lane0/u_nco",
    "gate-output-functional": "spare_band_sum_and2 Y added to a net of u_band_sum",
    "ring-flop-on-core": "spare_handshake_ff1 CLK moved onto the clk_core leaf of spare_handshake_ff0",
    "truncated": "the DEF cut short inside its nets",
    "share-limit": "spare_share_max lowered to 0.001 in a copy of the settings",
    "wrong-unit": "settings copy whose out0 group names lane 1's crossover FIR, far from the group",
}

# Damages of an ECO layout and its table of used cells
USED_DAMAGES = {
    "used-row-removed": "the row of spare_regs_mux2 taken out of the table",
    "used-wrong-master": "the row of spare_regs_and2 giving AND2x4_ASAP7_75t_L",
    "used-wrong-group": "the row of spare_loop1_nor2 giving group regs",
    "used-table-cut": "the table cut short inside its last row",
    "used-input-tied": "spare_regs_nor2 B moved from its net back onto spare_regs_tied",
    "used-output-open": "spare_loop0_ao21 Y taken off its net and left open",
    "unlisted-output-used": "spare_regs_xor2, not in the table, with Y added to a net of u_regs",
    "used-flop-si-open": "spare_loop1_ff0 SI taken off its scan link and left open",
    "used-flop-clock-moved": "spare_regs_ff0 CLK moved onto a clk_core leaf of the register block",
}
TABLE_DAMAGES = ["used-row-removed", "used-wrong-master", "used-wrong-group", "used-table-cut"]
SETTINGS_DAMAGES = ["share-limit", "wrong-unit"]

# A register whose clk_core leaf buffer stands 2.4 um from spare_regs_ff0,
# so that a move onto that leaf passes the leaf and domain items.
NEAR_REGISTER = "u_regs\\/active_delay\\[0\\]\\[8\\]$_DFF_P_"

DELETED_GROUP = "out1"
TRUNCATED_NET_LINES = 100000


def pin_text(instance, pin):
    return f"( {instance} {pin} )"


def survey(path):
    """Net holding each pin of interest, and the first net of each prefix."""
    holders = {}
    firsts = {}
    wanted = [pin_text("spare_handshake_ff0", "CLK"), pin_text(NEAR_REGISTER, "CLK")]
    prefixes = ["u_lane0\\/u_nco\\/", "u_band_sum\\/", "u_regs\\/"]
    section = None
    net = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                section = "NETS"
                continue
            if section != "NETS":
                continue
            if stripped.startswith("- "):
                net = stripped.split()[1]
                for prefix in prefixes:
                    if net.startswith(prefix) and prefix not in firsts:
                        firsts[prefix] = net
            for text in wanted:
                if text in line:
                    holders[text] = net
    return holders, firsts


def damage_def(source_path, target_path, damage):
    holders, firsts = survey(source_path)
    removed = []
    added = {}
    dropped_net = None
    group_pattern = re.compile(r" \( spare_" + DELETED_GROUP + r"_\w+ \w+ \)")

    if damage == "gate-input-open":
        removed = [pin_text("spare_loop0_nand2", "A")]
    elif damage == "flop-d-functional":
        removed = [pin_text("spare_nco0_ff0", "D")]
        added[firsts["u_lane0\\/u_nco\\/"]] = pin_text("spare_nco0_ff0", "D")
    elif damage == "gate-output-functional":
        added[firsts["u_band_sum\\/"]] = pin_text("spare_band_sum_and2", "Y")
    elif damage == "ring-flop-on-core":
        removed = [pin_text("spare_handshake_ff1", "CLK")]
        added[holders[pin_text("spare_handshake_ff0", "CLK")]] = pin_text("spare_handshake_ff1", "CLK")
    elif damage == "group-deleted":
        dropped_net = f"spare_{DELETED_GROUP}_tied"
    elif damage == "used-input-tied":
        removed = [pin_text("spare_regs_nor2", "B")]
        added["spare_regs_tied"] = pin_text("spare_regs_nor2", "B")
    elif damage == "used-output-open":
        removed = [pin_text("spare_loop0_ao21", "Y")]
    elif damage == "unlisted-output-used":
        added[firsts["u_regs\\/"]] = pin_text("spare_regs_xor2", "Y")
    elif damage == "used-flop-si-open":
        removed = [pin_text("spare_loop1_ff0", "SI")]
    elif damage == "used-flop-clock-moved":
        removed = [pin_text("spare_regs_ff0", "CLK")]
        added[holders[pin_text(NEAR_REGISTER, "CLK")]] = pin_text("spare_regs_ff0", "CLK")

    # Counts for the section headers
    component_drop = 0
    if damage == "group-deleted":
        with open(source_path) as source:
            component_drop = sum(1 for line in source if line.lstrip().startswith(f"- spare_{DELETED_GROUP}_")
                                 and not line.lstrip().startswith(f"- {dropped_net} "))

    section = None
    skipping = False
    net_lines = 0
    applied = set()
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            stripped = line.strip()
            words = stripped.split(maxsplit=2)
            if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                count = int(words[1])
                if damage == "group-deleted":
                    count -= component_drop if section == "COMPONENTS" else 1
                target.write(f"{section} {count} ;\n")
                continue
            if stripped.startswith("END "):
                section = None

            if section == "NETS" and damage == "truncated":
                net_lines += 1
                if net_lines > TRUNCATED_NET_LINES:
                    break

            if damage == "group-deleted":
                if section == "COMPONENTS" and stripped.startswith(f"- spare_{DELETED_GROUP}_"):
                    continue
                if section == "NETS":
                    if stripped.startswith(f"- {dropped_net} "):
                        skipping = True
                    if skipping:
                        skipping = not stripped.endswith(";")
                        continue
                    line = group_pattern.sub("", line)

            if section == "NETS":
                for text in removed:
                    if " " + text in line:
                        line = line.replace(" " + text, "")
                        applied.add(text)
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    if net in added:
                        line = line.replace(f"- {net} ", f"- {net} {added[net]} ", 1)
                        applied.add(net)
            target.write(line)

    # A damage that finds nothing to change would leave a sound copy.
    missing = [text for text in removed + list(added) if text not in applied]
    if missing:
        sys.exit(f"{source_path}: nothing to damage at {', '.join(missing)}")


def damage_table(source_path, target_path, damage):
    with open(source_path) as source:
        lines = source.read().split("\n")
    rows = {line.split("\t")[1]: index for index, line in enumerate(lines) if line.count("\t") >= 4}

    for cell in ("spare_regs_mux2", "spare_regs_and2", "spare_loop1_nor2"):
        if cell not in rows:
            sys.exit(f"{source_path}: no row of {cell}")

    def change_field(cell, field, value):
        fields = lines[rows[cell]].split("\t")
        fields[field] = value
        lines[rows[cell]] = "\t".join(fields)

    if damage == "used-row-removed":
        del lines[rows["spare_regs_mux2"]]
    elif damage == "used-wrong-master":
        change_field("spare_regs_and2", 2, "AND2x4_ASAP7_75t_L")
    elif damage == "used-wrong-group":
        change_field("spare_loop1_nor2", 0, "regs")
    elif damage == "used-table-cut":
        last = max(rows.values())
        lines = lines[:last] + ["\t".join(lines[last].split("\t")[:3])]
    with open(target_path, "w") as target:
        target.write("\n".join(lines))


def link(source_path, target_path):
    if os.path.lexists(target_path):
        os.remove(target_path)
    os.symlink(os.path.abspath(source_path), target_path)


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of the spare check's inputs.")
    parser.add_argument("damage", choices=sorted(DAMAGES) + sorted(USED_DAMAGES))
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("out_dir")
    parser.add_argument("--used", help="table of used spare cells, copied beside the DEF or damaged")
    args = parser.parse_args()
    if args.damage in USED_DAMAGES and not args.used:
        parser.error(f"{args.damage} needs the table of used cells (--used)")

    target_def = os.path.join(args.out_dir, f"{args.damage}.def")
    target_settings = os.path.join(args.out_dir, f"{args.damage}.tcl")
    target_table = os.path.join(args.out_dir, f"{args.damage}.tsv")
    if args.damage in SETTINGS_DAMAGES:
        with open(args.settings) as source:
            text = source.read()
        if args.damage == "share-limit":
            text, count = re.subn(r"^set spare_share_max .*$", "set spare_share_max 0.001", text, flags=re.M)
        else:
            text, count = re.subn(r"^(\s+out0\s+)\{[^}]*\}", r"\1{^u_lane1/u_fir/}", text, flags=re.M)
        if count != 1:
            sys.exit(f"{args.settings}: no line to damage for {args.damage}")
        with open(target_settings, "w") as target:
            target.write(text)
    else:
        with open(args.settings) as source, open(target_settings, "w") as target:
            target.write(source.read())

    if args.damage in SETTINGS_DAMAGES or args.damage in TABLE_DAMAGES:
        link(args.def_file, target_def)
    else:
        damage_def(args.def_file, target_def, args.damage)

    if args.damage in TABLE_DAMAGES:
        damage_table(args.used, target_table, args.damage)
    elif args.used:
        with open(args.used) as source, open(target_table, "w") as target:
            target.write(source.read())
    print(f"{args.damage}: {DAMAGES.get(args.damage) or USED_DAMAGES[args.damage]}")


if __name__ == "__main__":
    main()
