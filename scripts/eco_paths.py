#!/usr/bin/env python3
"""Sort the near-critical ends of a timing report by the registers that start and end them.

Reads the ends.tsv that eco/timing.tcl writes (slack, depth, start pin, end pin) and groups each path
by the unit and register of its start and of its end, so that a round's record can say which paths
limit the period. Copies of a unit (g_core[0], u_partition_3) and bit indices are folded together.
"""

import argparse
import collections
import re
import sys

INDEX = re.compile(r"\[\d+\]")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
NUMBERED = re.compile(r"_\d+$")


def group(pin):
    """Unit path and register name of a start or end pin, without bit indices or the cell's suffix."""
    if "/" not in pin:
        return f"port {INDEX.sub('', pin)}"
    instance = pin.rsplit("/", 1)[0]
    parts = instance.split(".")
    register = CELL_SUFFIX.sub("", parts[-1])
    register = INDEX.sub("", register)
    units = [INDEX.sub("[*]", NUMBERED.sub("_*", part)) if part.startswith("u_partition") else INDEX.sub("[*]", part)
             for part in parts[:-1]]
    return ".".join(units + [register]) if units else register


def read(path):
    rows = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "depth", "start", "end"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unreadable line")
            rows.append((float(fields[0]), int(fields[1]), fields[2], fields[3]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ends", help="ends.tsv of eco/timing.tcl")
    parser.add_argument("--under", type=float, default=30.0, help="count ends with less slack than this (ps)")
    parser.add_argument("--top", type=int, default=15, help="groups shown")
    args = parser.parse_args()
    try:
        rows = read(args.ends)
    except (OSError, ValueError) as error:
        print(f"FAIL eco-paths: cannot run: {error}")
        sys.exit(1)

    groups = collections.defaultdict(list)
    for slack, depth, start, end in rows:
        if slack < args.under:
            groups[(group(start), group(end))].append((slack, depth))
    total = sum(len(paths) for paths in groups.values())
    print(f"{total} ends under {args.under:g} ps in {len(groups)} groups ({args.ends})")
    print(f"{'ends':>6} {'worst':>7} {'depth':>5}  start -> end")
    ranked = sorted(groups.items(), key=lambda item: (-len(item[1]), min(s for s, _ in item[1])))
    for (start, end), paths in ranked[:args.top]:
        worst = min(slack for slack, _ in paths)
        depth = max(depth for _, depth in paths)
        print(f"{len(paths):6d} {worst:7.1f} {depth:5d}  {start} -> {end}")
    if len(ranked) > args.top:
        rest = sum(len(paths) for _, paths in ranked[args.top:])
        print(f"{rest:6d} ends in {len(ranked) - args.top} more groups")


if __name__ == "__main__":
    main()
