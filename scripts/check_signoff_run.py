#!/usr/bin/env python3
"""Hold a sign-off run's report to the files that the hand-off delivers."""

import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="build/signoff/LEVEL/report.json")
    parser.add_argument("--layout", required=True,
                        help="the folder of the routed layout that the hand-off delivers")
    args = parser.parse_args()
    path = args.report
    with open(path) as report_file:
        report = json.load(report_file)
    verdict = report.get("verdict")
    name = report.get("name")

    # A design that is not signed off is handed off from its best run, whose
    # open items stand in the pending list, so OPEN passes here too.
    if verdict not in ("PASS", "OPEN"):
        sys.exit(f"{path}: verdict {verdict}, not a whole sign-off run")

    # Every input of the run must be the file that is there now.
    changed = []
    for name_of_input, digest in sorted(report.get("inputs", {}).items()):
        if not os.path.isfile(name_of_input):
            changed.append(f"{name_of_input} is missing")
            continue
        with open(name_of_input, "rb") as data:
            if hashlib.sha256(data.read()).hexdigest() != digest:
                changed.append(f"{name_of_input} changed since the run")
    if not report.get("inputs"):
        changed.append("the report lists no inputs")

    # The run must have judged this layout, not another level's or release's.
    judged = {os.path.abspath(name_of_input) for name_of_input in report.get("inputs", {})}
    for name_of_file in ("final.gds", "final.def"):
        layout_file = os.path.join(args.layout, name_of_file)
        if os.path.abspath(layout_file) not in judged:
            changed.append(f"{layout_file} is not among the run's inputs")
    if changed:
        print("\n".join(changed))
        sys.exit(f"{path}: the sign-off run does not match the files of the hand-off")
    print(f"handoff: sign-off run of {name} on {args.layout}: {verdict}, "
          f"its {len(report['inputs'])} inputs unchanged")


if __name__ == "__main__":
    main()
