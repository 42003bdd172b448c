#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into internal wires, and tie
named input pins of instances to 0."""

import argparse
import fnmatch
import re
import sys


def drop_outputs(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"not ports of the module: {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise SystemExit(f"{port} is not declared as an output")
    return text


def closing(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit("unbalanced parentheses in the netlist")


def tie_inputs(text, pins):
    """Connect each INSTANCE/PIN (INSTANCE a glob) to a constant 0 as wide as
    the connection it replaces."""
    for entry in pins:
        instance_glob, pin = entry.rsplit("/", 1)
        tied = 0
        for match in reversed(list(re.finditer(r"^\s*\w+\s+(\\?\S+)\s*\(", text, re.M))):
            name = match.group(1).lstrip("\\")
            if not fnmatch.fnmatchcase(name, instance_glob):
                continue
            end = closing(text, match.end() - 1)
            body = text[match.end():end]
            connection = re.search(r"\." + re.escape(pin) + r"\s*\(", body)
            if not connection:
                raise SystemExit(f"{name} has no pin {pin}")
            start = match.end() + connection.end() - 1
            stop = closing(text, start)
            inner = text[start + 1:stop].strip()
            width = len(inner.strip("{}").split(",")) if inner.startswith("{") else 1
            text = text[:start + 1] + f"{width}'b0" + text[stop:]
            tied += 1
        if not tied:
            raise SystemExit(f"no instance matches {instance_glob}")
        print(f"{pin} tied to 0 on {tied} instances", file=sys.stderr)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("--tie-input", action="append", default=[], metavar="INSTANCE/PIN",
                        help="tie this pin of the instances that match the glob to 0")
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()
    text = tie_inputs(drop_outputs(text, arguments.ports), arguments.tie_input)
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"{arguments.output}: {' '.join(arguments.ports)} made internal", file=sys.stderr)


if __name__ == "__main__":
    main()
