#!/usr/bin/env python3

import argparse
import re
import sys

# Fill is laid again after every round and carries no logic, so it is left out of both sides.
FILL = re.compile(r"^FILLER")
VT_SUFFIX = re.compile(r"_(R|L|SL)$")
ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def components(path):
    """Instance name -> (master, x, y, orientation) from the COMPONENTS section of a DEF."""
    with open(path) as source:
        text = source.read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if start is None or end is None or end.start() < start.end():
        raise ValueError(f"{path}: no COMPONENTS section")
    found = {}
    for number, item in enumerate(text[start.end():end.start()].split(";")):
        item = item.strip()
        if not item:
            continue
        match = ENTRY.match(item)
        if match is None:
            raise ValueError(f"{path}: unreadable component {number + 1}: {item[:80]}")
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        if place is None:
            raise ValueError(f"{path}: component {name} is not placed")
        found[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if len(found) != int(start.group(1)):
        raise ValueError(f"{path}: {len(found)} components read, the header says {start.group(1)}")
    return {name: entry for name, entry in found.items() if not FILL.match(entry[0])}


# Standard cells of the kit, without taps; macros and hardened partitions are not counted.
def is_cell(master):
    return "_ASAP7_75t_" in master and not master.startswith("TAPCELL")


def compare(before, after):
    """Instances that one layout added, removed, resized, swapped to another Vt or moved against another."""
    changes = {"added": [], "removed": [], "resized": [], "swapped": [], "moved": []}
    shifted = []
    for name, entry in after.items():
        if name not in before:
            changes["added"].append(name)
            continue
        old = before[name]
        if old[0] != entry[0]:
            same_size = VT_SUFFIX.sub("", old[0]) == VT_SUFFIX.sub("", entry[0])
            changes["swapped" if same_size else "resized"].append(name)
            if old[1:] != entry[1:]:
                shifted.append(name)
        elif old[1:] != entry[1:]:
            changes["moved"].append(name)
    changes["removed"] = [name for name in before if name not in after]
    return changes, shifted


# Each instance counts once. A resized cell that legalization also moved is counted as resized, and its
# move is told apart, since sign-off's frozen check counts it under both.
def summary(changes, shifted):
    return ", ".join(f"{len(names)} {kind}" for kind, names in changes.items()) + f" ({len(shifted)} of the resized also moved)"


def main():
    parser = argparse.ArgumentParser(description="Count the instances that ECO rounds add, remove, resize, swap or move, "
                                                 "against a share of the base's placed cells.")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("rounds", nargs="+", help="DEF after each round, in order; the last is the ECO's layout")
    parser.add_argument("--limit-percent", type=float, default=3.0)
    parser.add_argument("--list", type=int, default=5, help="names shown of each kind")
    args = parser.parse_args()

    try:
        layouts = [components(path) for path in [args.base] + args.rounds]
    except (OSError, ValueError) as error:
        print(f"FAIL eco-count: cannot run: {error}")
        sys.exit(1)

    base = layouts[0]
    cells = sum(1 for master, *_ in base.values() if is_cell(master))
    if cells == 0:
        print(f"FAIL eco-count: {args.base} has no placed standard cell")
        sys.exit(1)
    limit = args.limit_percent / 100.0 * cells

    for path, before, after in zip(args.rounds, layouts, layouts[1:]):
        changes, shifted = compare(before, after)
        print(f"{path}: {summary(changes, shifted)}, {sum(len(names) for names in changes.values())} in all")

    total, shifted = compare(base, layouts[-1])
    touched = sum(len(names) for names in total.values())
    print(f"base {args.base}: {cells} placed standard cells (fill, taps, macros and partitions left out)")
    print(f"all rounds against the base: {summary(total, shifted)}")
    for kind, names in total.items():
        if names:
            shown = " ".join(sorted(names)[:args.list])
            print(f"  {kind}: {shown}{' ...' if len(names) > args.list else ''}")
    percent = 100.0 * touched / cells
    print(f"{touched} instances touched, {percent:.2f}% of {cells} (limit {args.limit_percent:g}%, {int(limit)} instances)")
    if touched > limit:
        print(f"FAIL eco-count: {touched} instances touched, over {args.limit_percent:g}% of the base's {cells}")
        sys.exit(1)
    print("PASS eco-count")


if __name__ == "__main__":
    main()
