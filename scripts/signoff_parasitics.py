#!/usr/bin/env python3
"""Hold a sign-off run's parasitics to the routed layout that a check reads."""

import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off run's folder, build/signoff/LEVEL")
    parser.add_argument("--def", dest="layout", required=True,
                        help="the routed DEF whose parasitics the check reads")
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    report_path = os.path.join(args.run, "report.json")
    with open(report_path) as report_file:
        report = json.load(report_file)

    # The run must have read this DEF as it is now.
    inputs = {os.path.realpath(name): digest for name, digest in report.get("inputs", {}).items()}
    layout = os.path.realpath(args.layout)
    if layout not in inputs:
        sys.exit(f"{report_path}: the run did not read {args.layout}")
    with open(args.layout, "rb") as layout_file:
        digest = hashlib.sha256(layout_file.read()).hexdigest()
    if digest != inputs[layout]:
        sys.exit(f"{report_path}: {args.layout} changed since the run")

    # Each corner's parasitics must be there.
    missing = [corner for corner in args.corners
               if not os.path.isfile(os.path.join(args.run, "parasitics", f"{corner}.spef"))]
    if missing:
        sys.exit(f"{report_path}: the run has no parasitics at {', '.join(missing)}")
    print(f"parasitics: sign-off run {report.get('name')} ({report.get('verdict')}) read {args.layout} "
          f"as it is now, parasitics at {', '.join(args.corners)}")


if __name__ == "__main__":
    main()
