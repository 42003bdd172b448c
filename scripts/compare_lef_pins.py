#!/usr/bin/env python3
"""Hold an abstract's pins and outline to those of a released abstract."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def tokens_of(path):
    with open(path) as lef:
        text = lef.read()
    tokens = []
    for line in text.splitlines():
        for match in re.finditer(r'"[^"]*"|;|[^\s;]+', line):
            word = match.group(0)
            if word.startswith("#"):
                break
            tokens.append(word)
    return tokens


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        return word


def plain(word):
    value = number(word)
    return format(value.normalize(), "f") if isinstance(value, Decimal) else word


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0

    def next(self):
        if self.position >= len(self.tokens):
            raise LefError(f"{self.path} ends inside a statement")
        word = self.tokens[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END" and self.peek() == name:
                self.next()
                return

    def done(self):
        return self.position >= len(self.tokens)


# Read one port: its class and its shapes, each as layer, kind, mask and
# coordinates. Rectangles are held by their lower left and upper right
# corners, so that either corner order reads the same.
def read_port(reader, pin):
    port_class = None
    layer = None
    shapes = []
    while True:
        word = reader.next()
        if word == "END":
            return (port_class, tuple(sorted(shapes, key=repr)))
        words = reader.statement(word)
        keyword = words[0]
        if keyword == "CLASS":
            port_class = " ".join(words[1:])
        elif keyword == "LAYER":
            layer = " ".join(words[1:])
        elif keyword in ("RECT", "POLYGON", "VIA"):
            arguments = words[1:]
            mask = None
            if arguments and arguments[0] == "MASK":
                mask = arguments[1]
                arguments = arguments[2:]
            if keyword == "VIA":
                shapes.append((None, keyword, mask, tuple(number(word) for word in arguments)))
                continue
            if layer is None:
                raise LefError(f"{reader.path}: pin {pin} has a {keyword} before any LAYER")
            values = [number(word) for word in arguments]
            if any(not isinstance(value, Decimal) for value in values):
                raise LefError(f"{reader.path}: pin {pin}: unparsed {' '.join(words)}")
            if keyword == "RECT":
                if len(values) != 4:
                    raise LefError(f"{reader.path}: pin {pin}: unparsed {' '.join(words)}")
                x1, y1, x2, y2 = values
                values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            shapes.append((layer, keyword, mask, tuple(values)))
        else:
            raise LefError(f"{reader.path}: pin {pin}: unparsed port statement {' '.join(words)}")


def read_pin(reader, name):
    pin = {"properties": {}, "ports": []}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != name:
                raise LefError(f"{reader.path}: pin {name} ends as {end}")
            pin["ports"].sort(key=repr)
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(reader, name))
            continue
        words = reader.statement(word)
        pin["properties"].setdefault(words[0], []).append(" ".join(words[1:]))


def read_macro(reader, name):
    macro = {"name": name, "header": {}, "pins": {}}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != name:
                raise LefError(f"{reader.path}: macro {name} ends as {end}")
            return macro
        if word == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                raise LefError(f"{reader.path}: pin {pin} stands twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif word == "OBS":
            while reader.next() != "END":
                pass
        elif word == "DENSITY":
            raise LefError(f"{reader.path}: macro {name}: unparsed DENSITY block")
        else:
            words = reader.statement(word)
            value = " ".join(plain(item) for item in words[1:])
            macro["header"].setdefault(words[0], []).append(value)


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while not reader.done():
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(word)
        elif word == "SITE":
            reader.skip_block(reader.next())
        elif word == "END" and reader.peek() == "LIBRARY":
            reader.next()
        else:
            reader.statement(word)
    return macros


def describe(shape):
    layer, kind, mask, values = shape
    parts = [layer or "", kind] + ([f"MASK {mask}"] if mask else []) + [plain(str(value)) for value in values]
    return " ".join(part for part in parts if part)


def compare_pin(name, released, abstract):
    faults = []
    for key in sorted(set(released["properties"]) | set(abstract["properties"])):
        before = released["properties"].get(key)
        after = abstract["properties"].get(key)
        if before != after:
            faults.append(f"pin {name}: {key} {' | '.join(after or ['absent'])}, "
                          f"released {' | '.join(before or ['absent'])}")
    if released["ports"] != abstract["ports"]:
        if len(released["ports"]) != len(abstract["ports"]):
            faults.append(f"pin {name}: {len(abstract['ports'])} ports, released {len(released['ports'])}")
        before = {shape for _, shapes in released["ports"] for shape in shapes}
        after = {shape for _, shapes in abstract["ports"] for shape in shapes}
        for shape in sorted(after - before, key=repr)[:3]:
            faults.append(f"pin {name}: {describe(shape)} is not in the released pin")
        for shape in sorted(before - after, key=repr)[:3]:
            faults.append(f"pin {name}: released {describe(shape)} is missing")
        if before == after:
            faults.append(f"pin {name}: the same shapes in other ports or port classes")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the released level's abstract")
    parser.add_argument("--abstract", required=True, help="the abstract that must take its place")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read both abstracts
    try:
        released_macros = read_lef(args.released)
        abstract_macros = read_lef(args.abstract)
    except (LefError, OSError) as error:
        sys.exit(f"lef pins: {error}")
    for path, macros in ((args.released, released_macros), (args.abstract, abstract_macros)):
        if args.macro not in macros:
            sys.exit(f"lef pins: {path} holds no macro {args.macro}")
        if not macros[args.macro]["pins"]:
            sys.exit(f"lef pins: {path} gives macro {args.macro} no pins")
    released = released_macros[args.macro]
    abstract = abstract_macros[args.macro]
    faults = []

    # Compare the macro's own statements. A missing ORIGIN is 0 0.
    for macro in (released, abstract):
        macro["header"].setdefault("ORIGIN", ["0 0"])
    for key in ("CLASS", "SIZE"):
        if key not in released["header"]:
            sys.exit(f"lef pins: {args.released} gives macro {args.macro} no {key}")
    for key in sorted(set(released["header"]) | set(abstract["header"])):
        before = " | ".join(released["header"].get(key, ["absent"]))
        after = " | ".join(abstract["header"].get(key, ["absent"]))
        if before != after:
            faults.append(f"macro {key} {after}, released {before}")

    # Compare every pin.
    names = set(released["pins"]) | set(abstract["pins"])
    for name in sorted(names):
        if name not in abstract["pins"]:
            faults.append(f"pin {name} is missing")
        elif name not in released["pins"]:
            faults.append(f"pin {name} is not a released pin")
        else:
            faults += compare_pin(name, released["pins"][name], abstract["pins"][name])

    # summary
    shapes = sum(len(shapes) for pin in released["pins"].values() for _, shapes in pin["ports"])
    layers = sorted({shape[0] for pin in released["pins"].values() for _, shapes in pin["ports"]
                     for shape in shapes if shape[0]})
    uses = {}
    for pin in released["pins"].values():
        use = " ".join(pin["properties"].get("USE", ["none"]))
        uses[use] = uses.get(use, 0) + 1
    lines = [args.title,
             f"released: {args.released}",
             f"abstract: {args.abstract}",
             "",
             f"macro                {args.macro}, CLASS {' '.join(released['header']['CLASS'])}, "
             f"SIZE {' '.join(released['header']['SIZE'])}, ORIGIN {' '.join(released['header']['ORIGIN'])}",
             f"released pins        {len(released['pins'])} "
             f"({', '.join(f'{count} {use}' for use, count in sorted(uses.items()))})",
             f"abstract pins        {len(abstract['pins'])}",
             f"released shapes      {shapes} on {', '.join(layers)}"]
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
