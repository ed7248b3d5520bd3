#!/usr/bin/env python3

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*\\?\w+_ASAP7_75t_(R|L|SL|SRAM)\s+\\?\S+\s*\(", re.M)
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells of a netlist by Vt and hold SLVT to its share.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-percent", type=float, default=35.0)
    args = parser.parse_args()
    with open(args.netlist) as source:
        counts = collections.Counter(NAMES[flavour] for flavour in CELL.findall(source.read()))
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 cell in {args.netlist}")
    share = 100.0 * counts["SLVT"] / total
    flavours = " ".join(f"{name} {counts[name]}" for name in ("RVT", "LVT", "SLVT", "SRAM") if counts[name])
    print(f"{args.netlist}: {total} cells, {flavours}, SLVT {share:.1f}% (limit {args.max_slvt_percent:g}%)")
    if share > args.max_slvt_percent:
        sys.exit(1)


if __name__ == "__main__":
    main()
