#!/usr/bin/env python3
"""Hold a level's spare inventory to its groups, mix, area share and clock limit."""

import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inventory", help="the spare inventory that the ECO's finish stage writes")
    parser.add_argument("--group", required=True, help="the group's cells (TOML)")
    parser.add_argument("--groups", type=int, required=True, help="the number of groups")
    parser.add_argument("--max-area-pct", type=float, required=True)
    args = parser.parse_args()

    with open(args.group, "rb") as handle:
        mix = Counter()
        for entry in tomllib.load(handle)["cell"]:
            mix[entry["master"]] += entry.get("count", 1)

    area_pct = None
    clock_limit = None
    groups = defaultdict(Counter)
    offsets = []
    faults = []
    with open(args.inventory) as handle:
        for line in handle:
            header = re.match(r"^# \d+ spares of [\d.]+ um2 \(([\d.]+) % of", line)
            if header:
                area_pct = float(header.group(1))
                continue
            footer = re.match(r"^# largest clock difference [\d.]+ ps, limit ([\d.]+) ps", line)
            if footer:
                clock_limit = float(footer.group(1))
                continue
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) not in (6, 12):
                faults.append(f"unread line: {line.strip()}")
                continue
            name, master, group = words[0], words[1], int(words[5])
            groups[group][master] += 1
            if len(words) == 12:
                offsets.append((float(words[11]), name))
            elif master.startswith("SDFH"):
                faults.append(f"{name} has no clock leaf")

    if area_pct is None or clock_limit is None:
        sys.exit(f"spares: FAIL: {args.inventory} lacks its area or clock line")
    if len(groups) != args.groups:
        faults.append(f"{len(groups)} groups, {args.groups} expected")
    for group, cells in sorted(groups.items()):
        if cells != mix:
            faults.append(f"group {group} holds {dict(cells)}, not the group's mix")
    if area_pct > args.max_area_pct:
        faults.append(f"spares take {area_pct} % of the cell area, at most {args.max_area_pct} %")
    flops = sum(count for master, count in mix.items() if master.startswith("SDFH")) * args.groups
    if len(offsets) != flops:
        faults.append(f"{len(offsets)} spare flops with a clock, {flops} expected")
    worst = max(offsets, default=(0.0, ""))
    if worst[0] > clock_limit:
        faults.append(f"{worst[1]} arrives {worst[0]} ps from its group's registers, limit {clock_limit} ps")

    print(f"spares: {len(groups)} groups of {sum(mix.values())} cells, {area_pct} % of the cell area,"
          f" {len(offsets)} flops within {worst[0]} ps of their groups' registers")
    if faults:
        for fault in faults:
            print(f"spares: {fault}")
        sys.exit("spares: FAIL")
    print("spares: PASS")


if __name__ == "__main__":
    main()
