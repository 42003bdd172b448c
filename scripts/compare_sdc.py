#!/usr/bin/env python3
"""Demand that a plain constraint file reads as the sourced one does."""

import argparse
import re
import sys

REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+(\{[^}]*\}|[^\s\]]+)\s*\]")


def constraints(path):
    with open(path) as sdc:
        lines = [line.strip() for line in sdc if line.strip() and not line.lstrip().startswith("#")]
    if not lines:
        sys.exit(f"{path}: no constraints")
    return sorted(lines)


def reference_pins(path):
    pins = set()
    with open(path) as sdc:
        for line in sdc:
            if line.lstrip().startswith("#"):
                continue
            pins.update(name.strip("{}") for name in REFERENCE.findall(line))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sourced", required=True, help="the sourced constraints as the timer wrote them")
    parser.add_argument("--plain", required=True, help="the plain file's constraints as the timer wrote them")
    parser.add_argument("--delivered", required=True, help="the plain file itself")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the constraints as the timer holds them
    sourced = constraints(args.sourced)
    plain = constraints(args.plain)
    faults = [f"sourced only: {line}" for line in sorted(set(sourced) - set(plain))]
    faults += [f"plain only: {line}" for line in sorted(set(plain) - set(sourced))]
    if not faults and sourced != plain:
        faults.append("the same constraints, but not as often in both")

    # The timer keeps one reference pin for each port delay, the last one
    # set, so the pins that the file names are compared as written.
    resolved = reference_pins(args.sourced)
    named = reference_pins(args.delivered)
    if not resolved:
        faults.append(f"{args.sourced} has no reference pin")
    for pin in sorted(named - resolved):
        faults.append(f"{args.delivered} names the reference pin {pin}, which the helper did not pick")
    for pin in sorted(resolved - named):
        faults.append(f"{args.delivered} never names the reference pin {pin}")

    lines = [f"sdc: {args.delivered} against the sourced constraints",
             f"constraints as the timer holds them: {len(sourced)} sourced, {len(plain)} plain",
             f"reference pins resolved: {', '.join(sorted(resolved)) or 'none'}",
             f"reference pins named:    {', '.join(sorted(named)) or 'none'}"]
    lines += [f"FAULT {fault}" for fault in faults[:40]]
    if len(faults) > 40:
        lines.append(f"FAULT and {len(faults) - 40} more")
    lines.append("result: FAIL" if faults else f"result: PASS, {len(sourced)} constraints alike")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
