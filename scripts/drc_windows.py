#!/usr/bin/env python3
"""Compare the DRC windows of two or more sign-off runs of the same die.

Sign-off's DRC runs its deck on a draw of windows, each written as drc/windowN.gds in the run's
folder. A window's place is taken as the median edges of its layers' bounding boxes (shapes are
clipped near the window, long straps are not), rounded to 1 um. The script prints how many windows
each draw has, how many places each pair of draws shares, and how many all draws cover together. Run it with the klayout module
($PYTHON_EXE).
"""

import argparse
import glob
import os
import statistics
import sys

import klayout.db as db


def window_places(folder):
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        raise ValueError(f"{folder}: no drc/window*.gds")
    places = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                boxes.append(region.bbox())
        if not boxes:
            raise ValueError(f"{path}: no shapes")
        edges = [statistics.median(getattr(box, side) for box in boxes) for side in ("left", "bottom", "right", "top")]
        places.add(tuple(round(edge * layout.dbu) for edge in edges))
    return len(files), places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders, two or more")
    args = parser.parse_args()
    if len(args.folders) < 2:
        print("FAIL drc-windows: cannot run: give two or more folders")
        sys.exit(1)
    draws = []
    try:
        for folder in args.folders:
            draws.append((folder, *window_places(folder)))
    except (OSError, ValueError) as error:
        print(f"FAIL drc-windows: cannot run: {error}")
        sys.exit(1)
    for folder, count, places in draws:
        print(f"{folder}: {count} windows, {len(places)} places")
    for index, (first, _, places_a) in enumerate(draws):
        for second, _, places_b in draws[index + 1:]:
            print(f"shared places: {len(places_a & places_b)} ({first} and {second})")
    covered = set().union(*(places for _, _, places in draws))
    print(f"in all draws together: {len(covered)}")


if __name__ == "__main__":
    main()
