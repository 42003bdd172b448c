#!/usr/bin/env python3
"""Demand that a plain constraint file times every port as the sourced one does."""

import argparse
import sys


def read_rows(path):
    rows = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or line.startswith("port\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line {line.strip()}")
            rows[(fields[0], fields[1])] = fields[2:]
    if not rows:
        sys.exit(f"{path}: no figures")
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sourced", required=True)
    parser.add_argument("--plain", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sourced = read_rows(args.sourced)
    plain = read_rows(args.plain)

    # compare every figure of every port, and the worst slacks inside
    faults = []
    largest = 0.0
    timed = 0
    for key in sorted(set(sourced) | set(plain)):
        name = f"{key[0]} {key[1]}"
        if key not in plain:
            faults.append(f"{name}: missing under the plain file")
            continue
        if key not in sourced:
            faults.append(f"{name}: missing under the sourced file")
            continue
        if sourced[key] != plain[key]:
            faults.append(f"{name}: sourced {' '.join(sourced[key])}, plain {' '.join(plain[key])}")
        for this, other in zip(sourced[key][:3], plain[key][:3]):
            if number(this) is not None and number(other) is not None:
                largest = max(largest, abs(number(this) - number(other)))
        if key[0] != "-" and number(sourced[key][2]) is not None:
            timed += 1

    ports = len({key[0] for key in sourced if key[0] != "-"})
    untimed = sum(1 for key in sourced if key[0] != "-" and sourced[key][0] == "untimed")

    # the worst port slacks of each side, as a reminder of what was compared
    def worst(prefix):
        slacks = [(number(row[2]), key[0]) for key, row in sourced.items()
                  if key[0] != "-" and key[1].startswith(prefix) and number(row[2]) is not None]
        return min(slacks) if slacks else (None, "none")

    lines = [args.title,
             f"sourced: {args.sourced}",
             f"plain:   {args.plain}",
             "",
             f"ports                  {ports}",
             f"port paths compared    {timed} (arrival, required, slack, other end)",
             f"untimed, in both       {untimed}"]
    for prefix, label in (("max", "worst port setup slack"), ("min", "worst port hold slack")):
        slack, port = worst(prefix)
        if slack is not None:
            lines.append(f"{label:<22} {slack:+.4f} ps ({port})")
    for side in ("setup", "hold"):
        key = ("-", f"worst_{side}")
        if key in sourced:
            alike = "in both" if plain.get(key) == sourced[key] else "sourced"
            lines.append(f"{'worst ' + side + ' slack':<22} {sourced[key][2]} ps, {alike}")
    lines.append(f"largest difference     {largest:.4f} ps")
    lines += [f"FAULT {fault}" for fault in faults[:40]]
    if len(faults) > 40:
        lines.append(f"FAULT and {len(faults) - 40} more")
    lines.append(f"result: {'FAIL' if faults else 'PASS'}")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
