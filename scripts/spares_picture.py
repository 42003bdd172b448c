#!/usr/bin/env python3
"""Draw a level's layout as SVG with its spare groups marked."""

import argparse
import re

from window_picture import cell_sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", required=True, help="the groups that the spare search wrote")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a um")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    units = 1000.0
    die = None
    cells = []
    blocks = []
    spares = 0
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
            name, master = match.group(1), match.group(2)
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            x, y = int(match.group(4)) / units, int(match.group(5)) / units
            w, h = sizes[master]
            if match.group(6) in ("E", "W", "FE", "FW"):
                w, h = h, w
            if h > 1.0:
                blocks.append((name, x, y, w, h))
            elif name.startswith("spare_"):
                spares += 1
            else:
                cells.append((x, y, w, h))
    if die is None:
        raise SystemExit(f"{args.def_file} has no die area")

    groups = []
    with open(args.groups) as groups_file:
        for line in groups_file:
            words = line.split()
            if words and words[0] == "group":
                groups.append((int(words[1]), *[float(value) for value in words[2:8]]))
    if not groups:
        raise SystemExit(f"{args.groups} lists no group")

    x0, y0, x1, y1 = die
    scale = args.scale
    width, height = (x1 - x0) * scale, (y1 - y0) * scale + 30

    def box(x, y, w, h, style):
        return (f'<rect x="{(x - x0) * scale:.1f}" y="{(y1 - y - h) * scale + 30:.1f}" '
                f'width="{max(w * scale, 0.5):.1f}" height="{max(h * scale, 0.5):.1f}" {style}/>')

    shapes = [f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>',
              box(x0, y0, x1 - x0, y1 - y0, 'fill="none" stroke="black"')]
    shapes += [box(x, y, w, h, 'fill="#c8c8c8"') for x, y, w, h in cells]
    for name, x, y, w, h in blocks:
        shapes.append(box(x, y, w, h, 'fill="#8fa9c9" stroke="#4a6a90"'))
    for index, gx0, gy0, gx1, gy1, cx, cy in groups:
        shapes.append(box(gx0, gy0, gx1 - gx0, gy1 - gy0, 'fill="#d62728" stroke="#800000" stroke-width="2"'))
        label_x = (cx - x0) * scale
        label_y = (y1 - gy1) * scale + 30 - 4
        shapes.append(f'<text x="{label_x:.1f}" y="{label_y:.1f}" font-family="DejaVu Sans" font-size="12" text-anchor="middle" '
                      f'fill="#800000">{index}</text>')
    title = f"{args.title}: {len(groups)} spare groups of {spares // len(groups)} cells, in red"
    shapes.append(f'<text x="6" y="20" font-family="DejaVu Sans" font-size="16">{title}</text>')
    with open(args.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write("\n".join(shapes))
        out.write("\n</svg>\n")
    print(f"picture: {args.out} with {len(groups)} groups, {spares} spares, {len(cells)} cells, {len(blocks)} blocks")


if __name__ == "__main__":
    main()
