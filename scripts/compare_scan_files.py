#!/usr/bin/env python3
"""Hold a level's scan chains to those of a released scan file."""

import argparse
import os
import re
import sys

HEADER = re.compile(r"^chain (\d+) (\S+) (\S+) flops (\d+) inverters (\d+)$")
FLOP = re.compile(r"^(\d+) (\S+)$")
SEGMENT = re.compile(r"^(\d+)-(\d+) (\S+) chain (\d+) of (\S+)$")


# Read a scan file as its chains, each with its ports, its length, its
# inverters and its segments of blocks' chains. The body must count every
# flop of the header, in order.
def read_scan(path):
    chains = {}
    chain = None
    with open(path) as scan:
        lines = scan.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        flop = FLOP.match(line)
        segment = SEGMENT.match(line)
        if header:
            index = int(header.group(1))
            if index in chains:
                sys.exit(f"scan files: {path}:{number}: chain {index} stands twice")
            chain = {"scan_in": header.group(2), "scan_out": header.group(3),
                     "flops": int(header.group(4)), "inverters": int(header.group(5)),
                     "segments": [], "counted": 0}
            chains[index] = chain
        elif chain is not None and (flop or segment):
            first = int((flop or segment).group(1))
            last = int(segment.group(2)) if segment else first
            if first != chain["counted"] + 1 or last < first:
                sys.exit(f"scan files: {path}:{number}: flops {first} to {last} follow flop {chain['counted']}")
            chain["counted"] = last
            if segment:
                chain["segments"].append((segment.group(3), int(segment.group(4)),
                                          segment.group(5), last - first + 1))
        else:
            sys.exit(f"scan files: {path}:{number}: unparsed line {line.strip()}")
    for index, chain in chains.items():
        if chain["counted"] != chain["flops"]:
            sys.exit(f"scan files: {path}: chain {index} lists {chain['counted']} flops, "
                     f"its header {chain['flops']}")
    if not chains:
        sys.exit(f"scan files: {path} holds no chains")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan files: {path}: chains {sorted(chains)} are not numbered from 0")
    return chains


# Every flop passes its bit on inverted (QN only), so a chain inverts when
# its flops and its inverters, those of the blocks' chains included, add to
# an odd count.
def inversion(path, chains, blocks):
    result = {}
    for index, chain in chains.items():
        inverters = chain["inverters"]
        for instance, block_chain, file_name, length in chain["segments"]:
            if file_name not in blocks:
                sys.exit(f"scan files: {path}: chain {index} passes {instance} chain {block_chain} "
                         f"of {file_name}, which was not given")
            block = blocks[file_name].get(block_chain)
            if block is None:
                sys.exit(f"scan files: {path}: {file_name} holds no chain {block_chain}")
            if block["flops"] != length:
                sys.exit(f"scan files: {path}: chain {index} counts {length} flops in {instance}, "
                         f"whose chain {block_chain} holds {block['flops']}")
            inverters += block["inverters"]
        result[index] = (chain["flops"] + inverters) % 2 == 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the released level's scan file")
    parser.add_argument("--scan", required=True, help="the scan file that must take its place")
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="the scan files of the blocks that either level holds")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read both files and the blocks' files that they name
    blocks = {}
    for path in args.blocks:
        name = os.path.basename(path)
        if name in blocks:
            sys.exit(f"scan files: two blocks' files are named {name}")
        blocks[name] = read_scan(path)
    released = read_scan(args.released)
    scan = read_scan(args.scan)
    released_inverts = inversion(args.released, released, blocks)
    scan_inverts = inversion(args.scan, scan, blocks)

    # compare each chain's ports, length and inversion
    faults = []
    for index in sorted(set(released) | set(scan)):
        if index not in scan:
            faults.append(f"chain {index} is missing")
            continue
        if index not in released:
            faults.append(f"chain {index} is not a released chain")
            continue
        before = released[index]
        after = scan[index]
        for key in ("scan_in", "scan_out", "flops"):
            if before[key] != after[key]:
                faults.append(f"chain {index}: {key} {after[key]}, released {before[key]}")
        if released_inverts[index] != scan_inverts[index]:
            faults.append(f"chain {index}: {'inverts' if scan_inverts[index] else 'does not invert'}, "
                          f"released {'inverts' if released_inverts[index] else 'does not invert'}")

    def lengths(chains):
        groups = {}
        for index, chain in sorted(chains.items()):
            groups.setdefault(chain["flops"], []).append(str(index))
        return "; ".join(f"{flops} on {', '.join(indices)}" for flops, indices in sorted(groups.items()))

    lines = [args.title,
             f"released: {args.released}",
             f"scan:     {args.scan}",
             "",
             f"chains               {len(scan)}, released {len(released)}",
             f"released lengths     {lengths(released)}",
             f"lengths              {lengths(scan)}",
             f"inverting chains     {', '.join(str(index) for index in sorted(scan) if scan_inverts[index]) or 'none'}"]
    differing = sorted({int(fault.split()[1].rstrip(":")) for fault in faults})
    if differing:
        lines.append(f"differing chains     {len(differing)} ({', '.join(str(index) for index in differing)})")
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
