#!/usr/bin/env python3
"""Hold a spare inventory's used spares to the change's pin table, and its
spare count to the level it starts from."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inventory", help="the inventory that the change's finish stage writes")
    parser.add_argument("--pins", required=True, nargs="+",
                        help="the change's pin table, and those of earlier changes on the same top")
    parser.add_argument("--start", required=True, help="the inventory of the level that the change starts from")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    expected = set()
    for table in args.pins:
        for line in open(table):
            words = line.split()
            if words and not words[0].startswith("#") and words[0].startswith(args.prefix):
                expected.add(words[0])

    start = {line.split()[0] for line in open(args.start) if line.strip() and not line.startswith("#")}
    used = set()
    spares = set()
    faults = []
    for line in open(args.inventory):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        spares.add(words[0])
        if len(words) < 6 or words[5] not in ("used", "free"):
            faults.append(f"unread line: {line.strip()}")
        elif words[5] == "used":
            used.add(words[0])

    if spares != start:
        faults.append(f"{len(spares ^ start)} spares differ from the starting level's inventory")
    for name in sorted(used - expected):
        faults.append(f"{name} is used but not in the pin table")
    for name in sorted(expected - used):
        faults.append(f"{name} is in the pin table but not used")
    print(f"spares: {len(used)} of {len(spares)} used: {' '.join(sorted(used))}")
    for fault in faults:
        print(f"spares: {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
