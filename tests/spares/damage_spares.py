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

DELETED_GROUP = "out1"
TRUNCATED_NET_LINES = 100000


def pin_text(instance, pin):
    return f"( {instance} {pin} )"


def survey(path):
    """Net holding each pin of interest, and the first net of each prefix."""
    holders = {}
    firsts = {}
    wanted = [pin_text("spare_handshake_ff0", "CLK")]
    prefixes = ["u_lane0\\/u_nco\\/", "u_band_sum\\/"]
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

    # Counts for the section headers
    component_drop = 0
    if damage == "group-deleted":
        with open(source_path) as source:
            component_drop = sum(1 for line in source if line.lstrip().startswith(f"- spare_{DELETED_GROUP}_")
                                 and not line.lstrip().startswith(f"- {dropped_net} "))

    section = None
    skipping = False
    net_lines = 0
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
                    line = line.replace(" " + text, "")
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    if net in added:
                        line = line.replace(f"- {net} ", f"- {net} {added[net]} ", 1)
            target.write(line)


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of the spare check's inputs.")
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    target_def = os.path.join(args.out_dir, f"{args.damage}.def")
    target_settings = os.path.join(args.out_dir, f"{args.damage}.tcl")
    if args.damage in ("share-limit", "wrong-unit"):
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
        if os.path.lexists(target_def):
            os.remove(target_def)
        os.symlink(os.path.abspath(args.def_file), target_def)
    else:
        damage_def(args.def_file, target_def, args.damage)
        with open(args.settings) as source, open(target_settings, "w") as target:
            target.write(source.read())
    print(f"{args.damage}: {DAMAGES[args.damage]}")


if __name__ == "__main__":
    main()
