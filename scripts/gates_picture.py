#!/usr/bin/env python3
"""Draw the spine of a top as SVG with the memory clock gates marked."""

import argparse
import re

from window_picture import cell_sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gates", required=True, help="the gates that the ECO wrote")
    parser.add_argument("--drivers", required=True, help="the clock drivers that the ECO changed")
    parser.add_argument("--rows", nargs=2, type=float, required=True, metavar=("Y0", "Y1"), help="the spine's span (um)")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a um")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the gates and the resized drivers
    gates = {}
    with open(args.gates) as gates_file:
        for line in gates_file:
            words = line.split()
            if words and not words[0].startswith("#"):
                gates[words[0]] = words[4].split(".")[0]
    resized = set()
    with open(args.drivers) as drivers_file:
        for line in drivers_file:
            words = line.split()
            if words and not words[0].startswith("#") and "resized" in words:
                resized.add(words[0])
    if len(gates) == 0:
        raise SystemExit(f"{args.gates} lists no gate")

    # read the placed cells
    sizes = cell_sizes(args.lef)
    units = 1000.0
    die = None
    cells, blocks, marked, drivers = [], [], [], []
    with open(args.def_file) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = re.match(r"\s*- (\S+) (\S+) .*?(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match or match.group(2) not in sizes:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            x, y = int(match.group(4)) / units, int(match.group(5)) / units
            w, h = sizes[master]
            if name in gates:
                marked.append((name, x, y, w, h))
            elif name in resized:
                drivers.append((x, y, w, h))
            elif h > 1.0:
                blocks.append((name, x, y, w, h))
            else:
                cells.append((x, y, w, h))
    if die is None:
        raise SystemExit(f"{args.def_file} has no die area")
    if len(marked) != len(gates):
        raise SystemExit(f"{len(marked)} of the {len(gates)} gates found in {args.def_file}")

    # draw the spine's span of the die
    x0, _, x1, _ = die
    y0, y1 = args.rows
    scale = args.scale
    width, height = (x1 - x0) * scale, (y1 - y0) * scale + 30

    def box(x, y, w, h, style):
        return (f'<rect x="{(x - x0) * scale:.1f}" y="{(y1 - y - h) * scale + 30:.1f}" '
                f'width="{max(w * scale, 1.0):.1f}" height="{max(h * scale, 1.0):.1f}" {style}/>')

    def inside(y, h):
        return y + h > y0 and y < y1

    shapes = [f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>']
    shapes += [box(x, y, w, h, 'fill="#c8c8c8"') for x, y, w, h in cells if inside(y, h)]
    for name, x, y, w, h in blocks:
        if inside(y, h):
            shapes.append(box(x, y, w, h, 'fill="#8fa9c9" stroke="#4a6a90"'))
    shapes += [box(x - 1, y - 1, w + 2, h + 2, 'fill="#ff7f0e" stroke="#a04000"') for x, y, w, h in drivers]
    labelled = set()
    for name, x, y, w, h in marked:
        shapes.append(box(x - 1, y - 1, w + 2, h + 2, 'fill="#d62728" stroke="#800000" stroke-width="2"'))
        wrapper = gates[name]
        if wrapper not in labelled:
            labelled.add(wrapper)
            shapes.append(f'<text x="{(x - x0) * scale:.1f}" y="{(y1 - y - h - 2) * scale + 30:.1f}" '
                          f'font-family="DejaVu Sans" font-size="12" fill="#800000">{wrapper}</text>')
    shapes.append(f'<text x="6" y="20" font-family="DejaVu Sans" font-size="16">{args.title}</text>')
    with open(args.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write("\n".join(shapes) + "\n</svg>\n")
    print(f"picture: {len(marked)} gates and {len(drivers)} resized drivers marked in {args.out}")


if __name__ == "__main__":
    main()
