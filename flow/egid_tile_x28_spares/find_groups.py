#!/usr/bin/env python3
"""Choose the places of the spare cell groups in a routed layout."""

import argparse
import bisect
import fnmatch
import math
import re
import sys
import tomllib
from collections import defaultdict

ROUTING_LAYERS = ("M2", "M3", "M4")
HORIZONTAL = {"M2", "M4"}


def statements(path, section):
    """Give the statements of one DEF section, each joined onto one line."""
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(current)
                current = []
    raise SystemExit(f"no {section} section in {path}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_header(path):
    units = None
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append({"y": int(words[4]), "x": int(words[3]), "orient": words[5],
                             "sites": int(words[7]), "step": int(words[11])})
            elif words[0] == "COMPONENTS":
                break
    if units is None or not rows:
        raise SystemExit(f"{path}: no units or rows")
    return units, rows


def read_components(path):
    pattern = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for text in statements(path, "COMPONENTS"):
        match = pattern.match(text)
        if match:
            name, master, x, y, orient = match.groups()
            yield name.replace("\\", ""), master, int(x), int(y), orient


def add_point_use(use, layer, x, y, half):
    along, across = (x, y) if layer in HORIZONTAL else (y, x)
    use[layer].append((across - half, across + half, along - half, along + half))


def read_wiring(path, section, use):
    """Collect every wire and via of a nets section as boxes on M2 to M4."""
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for text in statements(path, section):
        for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", text)[1:]:
            words = piece.split()
            layer = words[0]
            width = None
            if section == "SPECIALNETS" and len(words) > 1 and words[1].isdigit():
                width = int(words[1])
            points = []
            last = (None, None)
            for match in point.finditer(piece):
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                points.append((x, y))
                last = (x, y)
            tail = piece[piece.rfind(")") + 1:].split() if ")" in piece else []
            via = next((word for word in tail if word not in {";", "+"} and not word.startswith("+")), None)
            half = (width or 18) // 2
            if layer in ROUTING_LAYERS:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if layer in HORIZONTAL:
                        use[layer].append((min(y0, y1) - half, max(y0, y1) + half,
                                           min(x0, x1) - half, max(x0, x1) + half))
                    else:
                        use[layer].append((min(x0, x1) - half, max(x0, x1) + half,
                                           min(y0, y1) - half, max(y0, y1) + half))
            if via and points:
                levels = re.match(r"VIA(\d)(\d)", via)
                layers = [f"M{levels.group(1)}", f"M{levels.group(2)}"] if levels else [layer]
                for name in layers:
                    if name in ROUTING_LAYERS:
                        add_point_use(use, name, points[-1][0], points[-1][1], 20)


def track_index(use, pitches, offsets):
    """Give, for each layer, the used stretches along each track."""
    tracks = {}
    for layer in ROUTING_LAYERS:
        pitch = pitches[layer]
        offset = offsets[layer]
        along_track = defaultdict(list)
        for low, high, start, end in use[layer]:
            first = math.ceil((low - offset) / pitch)
            last = math.floor((high - offset) / pitch)
            for index in range(first, last + 1):
                along_track[index].append((start, end))
        merged = {}
        for index, spans in along_track.items():
            spans.sort()
            starts, ends = [], []
            for start, end in spans:
                if ends and start <= ends[-1]:
                    ends[-1] = max(ends[-1], end)
                else:
                    starts.append(start)
                    ends.append(end)
            merged[index] = (starts, ends)
        tracks[layer] = merged
    return tracks


def track_offsets(use, pitches):
    """Give each layer's track offset as the commonest wire centre residue."""
    offsets = {}
    for layer in ROUTING_LAYERS:
        counts = defaultdict(int)
        for low, high, _, _ in use[layer][:200000]:
            counts[((low + high) // 2) % pitches[layer]] += 1
        offsets[layer] = max(counts, key=counts.get)
    return offsets


def free_tracks(tracks, pitches, offsets, box):
    """Count the tracks of each layer that cross a box, and those that are free across it."""
    x0, y0, x1, y1 = box
    figures = {}
    for layer in ROUTING_LAYERS:
        pitch = pitches[layer]
        offset = offsets[layer]
        low, high, start, end = (y0, y1, x0, x1) if layer in HORIZONTAL else (x0, x1, y0, y1)
        first = math.ceil((low - offset) / pitch)
        last = math.floor((high - offset) / pitch)
        free = 0
        used = 0
        for index in range(first, last + 1):
            spans = tracks[layer].get(index)
            if spans is None:
                free += 1
                continue
            starts, ends = spans
            position = bisect.bisect_right(starts, end) - 1
            if position < 0 or ends[position] < start:
                free += 1
            first_span = max(bisect.bisect_right(starts, start) - 1, 0)
            for span_start, span_end in zip(starts[first_span:position + 1], ends[first_span:position + 1]):
                used += max(0, min(span_end, end) - max(span_start, start))
        count = last - first + 1
        figures[layer] = (free, count, used / (count * (end - start)))
    return figures


def pack(runs, widths):
    """Place cells of the given widths (in sites) first-fit into free runs of sites."""
    room = [list(run) for run in runs]
    places = []
    for index, width in sorted(enumerate(widths), key=lambda item: -item[1]):
        for run in room:
            row, start, length = run
            if length >= width:
                places.append((index, row, start))
                run[1] += width
                run[2] -= width
                break
        else:
            return None
    return sorted(places)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group", required=True, help="the group's cells (TOML)")
    parser.add_argument("--settings", required=True, help="the level's search settings (TOML)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.group, "rb") as handle:
        group = tomllib.load(handle)
    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)["find"]

    sizes = read_lef_sizes(args.lef)
    units, rows = read_header(args.def_file)
    site = rows[0]["step"]
    row_ys = sorted({row["y"] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
    row_at = {row["y"]: row for row in rows}

    # the group's cells, largest first when packed
    cells = []
    for entry in group["cell"]:
        if entry["master"] not in sizes:
            raise SystemExit(f"no LEF size for {entry['master']}")
        for copy in range(entry.get("count", 1)):
            cells.append({"kind": entry["kind"], "name": f"{entry['kind']}_{copy}", "master": entry["master"],
                          "tie": entry["tie"],
                          "sites": round(sizes[entry["master"]][0] * units / site)})
    group_sites = sum(cell["sites"] for cell in cells)
    print(f"find: a group of {len(cells)} cells and {group_sites} sites")

    # fillers by row, registers, and the level's wiring
    fillers = defaultdict(list)
    registers = []
    targets = []
    spread = []
    target_patterns = [re.compile(text) for text in settings["targets"]]
    for name, master, x, y, orient in read_components(args.def_file):
        if any(fnmatch.fnmatch(master, glob) for glob in settings["fillers"]):
            width = round(sizes[master][0] * units)
            fillers[y].append((x, x + width))
        elif fnmatch.fnmatch(master, settings["registers"]):
            width, height = sizes[master]
            centre = (x + width * units / 2, y + height * units / 2)
            registers.append(centre)
            if any(pattern.search(name) for pattern in target_patterns):
                targets.append((name, centre))
    for spans in fillers.values():
        spans.sort()
    if not targets:
        raise SystemExit("no register matches the targets")
    spread = [centre for _, centre in targets] if settings["spread"] == "targets" else registers
    print(f"find: {sum(len(spans) for spans in fillers.values())} fillers, {len(registers)} registers,"
          f" {len(targets)} of them targets")

    use = {layer: [] for layer in ROUTING_LAYERS}
    read_wiring(args.def_file, "SPECIALNETS", use)
    read_wiring(args.def_file, "NETS", use)
    pitches = {layer: round(settings["pitch"][layer] * units) for layer in ROUTING_LAYERS}
    offsets = track_offsets(use, pitches)
    tracks = track_index(use, pitches, offsets)
    print("find: " + ", ".join(f"{layer} {len(use[layer])} shapes, pitch {pitches[layer]}, offset {offsets[layer]}"
                               for layer in ROUTING_LAYERS))

    # candidate windows with room for a group
    width = round(settings["window"][0] * units)
    height = round(settings["window"][1] * units / row_height) * row_height
    x_step = round(settings["step"][0] * units)
    y_step = round(settings["step"][1] * units / row_height) * row_height
    area = [round(value * units) for value in settings["area"]]
    ys = sorted(row_at)
    windows = []
    for bottom in ys:
        if bottom < area[1] or bottom + height > area[3] or (bottom - ys[0]) % y_step:
            continue
        for left in range(area[0], area[2] - width + 1, x_step):
            box = (left, bottom, left + width, bottom + height)
            runs = []
            for y in range(bottom, bottom + height, row_height):
                spans = fillers.get(y, [])
                position = bisect.bisect_left(spans, (left, -1))
                run = None
                for x0, x1 in spans[position:]:
                    if x1 > box[2]:
                        break
                    if run and run[1] == x0:
                        run[1] = x1
                    else:
                        if run:
                            runs.append((y, run[0], run[1]))
                        run = [x0, x1]
                if run:
                    runs.append((y, run[0], run[1]))
            free_sites = sum((x1 - x0) // site for _, x0, x1 in runs)
            if free_sites < settings["room"] * group_sites:
                continue
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            runs.sort(key=lambda run: abs((run[1] + run[2]) / 2 - middle[0]) + abs(run[0] - middle[1]))
            places = pack([(y, (x0 - rows[0]["x"]) // site, (x1 - x0) // site) for y, x0, x1 in runs],
                          [cell["sites"] for cell in cells])
            if places is None:
                continue
            spots = [(rows[0]["x"] + start * site, y) for _, y, start in places]
            xs = [x for x, _ in spots] + [x + cells[index]["sites"] * site for (x, _), (index, _, _)
                                          in zip(spots, places)]
            ys_used = [y for _, y in spots]
            centre = ((min(xs) + max(xs)) / 2, (min(ys_used) + max(ys_used) + row_height) / 2)
            figures = free_tracks(tracks, pitches, offsets, box)
            score = 1 - sum(share for _, _, share in figures.values()) / len(figures)
            windows.append({"box": box, "centre": centre, "places": places, "tracks": figures, "score": score})
    print(f"find: {len(windows)} windows of {settings['window'][0]} x {settings['window'][1]} um with room")
    if not windows:
        raise SystemExit("no window has room for a group")

    radius = settings["radius"] * units
    reach = radius - settings["margin"] * units

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def clear(window, chosen):
        x0, y0, x1, y1 = window["box"]
        gap = settings["gap"] * units
        return all(x1 + gap <= other["box"][0] or other["box"][2] + gap <= x0 or
                   y1 + gap <= other["box"][1] or other["box"][3] + gap <= y0 for other in chosen)

    # Cover every target register first: each round takes, among the windows
    # that cover nearly the most targets still uncovered, the one with the
    # most free tracks.
    chosen = []
    uncovered = {name: centre for name, centre in targets}
    while uncovered:
        if len(chosen) == settings["groups"]:
            raise SystemExit(f"{settings['groups']} groups leave {len(uncovered)} targets uncovered,"
                             f" first {sorted(uncovered)[:3]}")
        counts = []
        for window in windows:
            if not clear(window, chosen):
                continue
            count = sum(1 for centre in uncovered.values() if distance(centre, window["centre"]) <= reach)
            counts.append((count, window))
        best = max(count for count, _ in counts)
        if best == 0:
            raise SystemExit(f"no window reaches {len(uncovered)} targets, first {sorted(uncovered)[:3]}")
        pick = max((window for count, window in counts if count >= settings["cover_share"] * best),
                   key=lambda window: window["score"])
        pick["reason"] = "cover"
        chosen.append(pick)
        uncovered = {name: centre for name, centre in uncovered.items()
                     if distance(centre, pick["centre"]) > reach}
    covering = len(chosen)
    print(f"find: {covering} groups cover the {len(targets)} target registers")

    # Spread the rest: each goes near the register that lies farthest from
    # every group so far, to the window with the most free tracks there.
    while len(chosen) < settings["groups"]:
        far = max(spread, key=lambda centre: min(distance(centre, window["centre"]) for window in chosen))
        near = settings["near"] * units
        pool = []
        while not pool:
            pool = [window for window in windows if clear(window, chosen) and distance(window["centre"], far) <= near]
            near *= 1.5
            if near > 10 * radius:
                raise SystemExit("no window left for a spread group")
        pick = max(pool, key=lambda window: window["score"])
        pick["reason"] = "spread"
        chosen.append(pick)

    # Number the groups from south-west to north-east and write them out.
    chosen.sort(key=lambda window: (round(window["centre"][1] / (10 * units)), window["centre"][0]))
    targets_of = defaultdict(int)
    for name, centre in targets:
        nearest = min(range(len(chosen)), key=lambda index: distance(centre, chosen[index]["centre"]))
        targets_of[nearest] += 1
    worst = max(min(distance(centre, window["centre"]) for window in chosen) for _, centre in targets)
    farthest = max(min(distance(centre, window["centre"]) for window in chosen) for centre in registers)
    with open(args.out, "w") as out:
        out.write(f"# spare groups of {args.def_file}, written by flow/egid_tile_x28_spares/find_groups.py\n")
        out.write("# group index, window x0 y0 x1 y1 (um), centre (um), why, targets nearest, and for"
                  " M2, M3 and M4 the tracks free across the window, the tracks crossing it and the"
                  " share of their length in use\n")
        out.write("# cell: group index, name, master, tie, x y (um), orientation\n")
        for index, window in enumerate(chosen):
            box = " ".join(f"{value / units:.3f}" for value in window["box"])
            centre = " ".join(f"{value / units:.3f}" for value in window["centre"])
            tracks = " ".join(f"{layer} {free}/{total} {100 * share:.0f}%"
                              for layer, (free, total, share) in window["tracks"].items())
            out.write(f"group {index} {box} {centre} {window['reason']} {targets_of[index]} {tracks}\n")
            for cell_index, y, start in window["places"]:
                cell = cells[cell_index]
                x = rows[0]["x"] + start * site
                out.write(f"cell {index} {cell['name']} {cell['master']} {cell['tie']} {x / units:.3f}"
                          f" {y / units:.3f} {row_at[y]['orient']}\n")
    print(f"find: {len(chosen)} groups, {covering} to cover the targets; every target within"
          f" {worst / units:.1f} um of a group centre (limit {settings['radius']}), every register within"
          f" {farthest / units:.1f} um")
    if worst > radius:
        sys.exit("a target lies beyond the radius")


if __name__ == "__main__":
    main()
