#!/usr/bin/env python3
"""Split a top's sign-off power into its components."""

import argparse
import collections
import csv
import json
import os
import re
import sys

TOLERANCE_MW = 0.01
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock", "sequential", "combinational"]


class RunError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise RunError(f"{path} is missing")
    return path


def read_figures(folder):
    with open(need(os.path.join(folder, "report.json"))) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    names = ["power_mw", "macro_power_mw", "leakage_power_mw"]
    names += [f"{name}_power_mw" for name in CLASSES]
    missing = [name for name in names if name not in figures]
    if missing:
        raise RunError(f"report.json has no figure {', '.join(missing)}")

    # Macro cells come from the macros check, hardened blocks from the levels check.
    checks = report.get("checks", {})
    macros = {item["name"].split("/", 1)[1]
              for item in checks.get("macros", {}).get("items", [])
              if item["name"].startswith("lef/")}
    blocks = {item["name"] for item in checks.get("levels", {}).get("items", [])}
    return figures, macros, blocks


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    with open(path) as handle:
        table = csv.DictReader(handle, delimiter="\t")
        absent = [name for name in COLUMNS if name not in (table.fieldnames or [])]
        if absent:
            raise RunError(f"{path} has no column {', '.join(absent)}")
        rows = list(table)
    if not rows:
        raise RunError(f"{path} holds no instance")
    for row in rows:
        for name in COLUMNS[2:]:
            row[name] = float(row[name]) * 1e3
    return rows


def read_groups(folder):
    path = need(os.path.join(folder, "power", "clocks.log"))
    groups = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP":
                groups.setdefault(fields[2], fields[1])
    if not groups:
        raise RunError(f"{path} has no GROUP line")
    return groups


def read_watts(folder):
    # The drop analysis gets each instance's power as sign-off counts it, with
    # power.macro_mw and each hardened block's own run added in. No file under
    # power/ holds those two parts.
    path = need(os.path.join(folder, "ir", "VDD.tcl"))
    with open(path) as handle:
        match = re.search(r'^set ::so::watts \[list (.*)\]$', handle.read(), re.M)
    if not match:
        raise RunError(f"{path} has no list of instance power")
    items = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    names = [name.replace("\\", "") for name in items[0::2]]
    return dict(zip(names, (float(value) * 1e3 for value in items[1::2])))


def check(label, value, figure):
    if abs(value - figure) > TOLERANCE_MW:
        raise RunError(f"{label}: {value:.4f} mW against {figure:.4f} mW")
    print(f"check: {label} {value:.4f} mW against {figure:.4f} mW")


def split(folder):
    figures, macros, blocks = read_figures(folder)
    rows = read_instances(folder)
    groups = read_groups(folder)
    watts = read_watts(folder)
    print(f"read: {len(rows)} instances, {len(groups)} grouped, "
          f"{len(watts)} with sign-off power")

    tiles = collections.OrderedDict()
    memories = collections.OrderedDict()
    cells = collections.Counter()
    signed = collections.Counter()
    memory_leakage = 0.0
    for row in rows:
        name, cell = row["instance"], row["cell"]

        # hardened blocks and memories
        if cell in macros:
            if name not in watts:
                raise RunError(f"macro {name} ({cell}) has no power in ir/VDD.tcl")
            if cell in blocks:
                entry = tiles.setdefault(cell, {"count": 0, "total": 0.0})
            else:
                entry = memories.setdefault(cell, {"count": 0, "liberty": 0.0,
                                                   "assumed": 0.0, "total": 0.0})
                entry["liberty"] += row["total_w"]
                entry["assumed"] += watts[name] - row["total_w"]
                memory_leakage += row["leakage_w"]
            entry["count"] += 1
            entry["total"] += watts[name]
            continue

        # top cells by sign-off's class
        group = groups.get(name, "combinational")
        signed[group] += row["total_w"]
        dynamic = row["internal_w"] + row["switching_w"]
        if name.startswith("spare_"):
            cells["spares"] += row["total_w"]
        else:
            cells[group] += dynamic
            cells["leakage"] += row["leakage_w"]
        cells["all_leakage"] += row["leakage_w"]
        cells["ir"] += watts.get(name, 0.0)
        cells["table"] += row["total_w"]

    if not tiles and not memories:
        raise RunError("no macro of report.json's macros check is in instances.tsv")

    # cross-checks against report.json
    for group in CLASSES:
        check(f"{group} cells", signed[group], figures[f"{group}_power_mw"])
    check("cells in the drop analysis", cells["ir"], cells["table"])
    macro_total = sum(entry["total"] for entry in tiles.values())
    macro_total += sum(entry["total"] for entry in memories.values())
    check("macros", macro_total, figures["macro_power_mw"])
    check("leakage of cells and memories", cells["all_leakage"] + memory_leakage,
          figures["leakage_power_mw"])

    table = []
    for cell, entry in tiles.items():
        table.append((f"{cell} x{entry['count']}", entry["total"],
                      "hardened block, its own sign-off run"))
    for cell, entry in memories.items():
        table.append((f"{cell} x{entry['count']}", entry["total"],
                      f"Liberty {entry['liberty']:.3f} + assumed {entry['assumed']:.3f}"))
    for group in CLASSES:
        table.append((f"top {group} cells", cells[group], "internal and switching"))
    table.append(("top cell leakage", cells["leakage"], "every top cell but the spares"))
    if "spares" in cells:
        table.append(("spares", cells["spares"], "spare_ cells, leakage included"))

    total = sum(value for _, value, _ in table)
    check("sum of components", total, figures["power_mw"])
    return table, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder, e.g. build/signoff/egid_x28")
    arguments = parser.parse_args()

    try:
        table, total = split(arguments.run)
    except (RunError, OSError, ValueError, KeyError) as error:
        print(f"power_components: FAIL: {error}", file=sys.stderr)
        return 1

    # print the table
    width = max(len(label) for label, _, _ in table)
    print()
    print(f"{'component':<{width}}  {'mW':>9}  {'share':>6}  source")
    for label, value, source in table:
        print(f"{label:<{width}}  {value:9.3f}  {100 * value / total:5.1f}%  {source}")
    print(f"{'total':<{width}}  {total:9.3f}  100.0%  report.json power_mw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
