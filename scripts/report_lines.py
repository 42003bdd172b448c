#!/usr/bin/env python3
"""Print the check lines of sign-off runs from their report.json files."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="build/signoff/LEVEL/report.json")
    parser.add_argument("--title", required=True, help="the first comment line")
    args = parser.parse_args()

    print(f"# {args.title}")
    print("# written by scripts/report_lines.py from each run's report.json: status, check, items passed, notes")
    for path in args.reports:
        report = json.load(open(path))
        print()
        print(f"# {report['name']}")
        for name, check in report["checks"].items():
            items = check.get("items", [])
            status = check["status"].upper()
            if items:
                passed = sum(1 for item in items if item["status"] == "pass")
                print(f"{status:5} {name:12} {passed} of {len(items)} items passed")
            else:
                print(f"{status:5} {name:12}")
            for note in check.get("notes", []):
                print(f"        note: {note}")
        print(f"verdict {report['verdict']}")


if __name__ == "__main__":
    main()
