#!/usr/bin/env python3
"""Draw the cells of a window of a DEF as SVG: fillers, kept cells and added cells in their own colours."""

import argparse
import re


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kept", required=True, help="names of the cells that were there before, one a line")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--margin", type=float, default=4.0)
    parser.add_argument("--scale", type=float, default=40.0, help="pixels a um")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    with open(args.kept) as kept_file:
        kept = {line.strip() for line in kept_file if line.strip()}
    x0, y0, x1, y1 = args.window
    left, bottom = x0 - args.margin, y0 - args.margin
    right, top = x1 + args.margin, y1 + args.margin
    width, height = (right - left) * args.scale, (top - bottom) * args.scale

    units = 1000.0
    shapes = []
    counts = {"added": 0, "kept": 0, "filler": 0}
    with open(args.def_file) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*- (\S+) (\S+) .*?(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match or match.group(2) not in sizes:
                continue
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(4)) / units, int(match.group(5)) / units
            w, h = sizes[master]
            if match.group(6) in ("E", "W", "FE", "FW"):
                w, h = h, w
            if x + w < left or x > right or y + h < bottom or y > top:
                continue
            if name in kept:
                kind = "filler" if master.startswith(("FILLER", "DECAP")) else "kept"
            else:
                kind = "filler" if master.startswith(("FILLER", "DECAP")) else "added"
            counts[kind] += 1
            shapes.append((kind, x, y, w, h))

    colours = {"filler": "#e8e8e8", "kept": "#9aa5b1", "added": "#d62728"}
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 40:.0f}">',
           f'<rect width="100%" height="100%" fill="white"/>']
    for kind in ("filler", "kept", "added"):
        for shape_kind, x, y, w, h in shapes:
            if shape_kind != kind:
                continue
            sx, sy = (x - left) * args.scale, (top - y - h) * args.scale
            svg.append(f'<rect x="{sx:.1f}" y="{sy:.1f}" width="{w * args.scale:.1f}" height="{h * args.scale:.1f}" '
                       f'fill="{colours[kind]}" stroke="#555" stroke-width="0.3"/>')
    svg.append(f'<rect x="{(x0 - left) * args.scale:.1f}" y="{(top - y1) * args.scale:.1f}" '
               f'width="{(x1 - x0) * args.scale:.1f}" height="{(y1 - y0) * args.scale:.1f}" fill="none" '
               f'stroke="#1f77b4" stroke-width="4"/>')
    legend = (f"{args.title} window {x0:g},{y0:g} to {x1:g},{y1:g} um (blue): "
              f"{counts['added']} added cells in red, {counts['kept']} kept cells in grey, fillers light")
    svg.append("</svg>")
    with open(args.out, "w") as out:
        out.write("\n".join(svg) + "\n")
    print(f"picture: {legend}")


if __name__ == "__main__":
    main()
