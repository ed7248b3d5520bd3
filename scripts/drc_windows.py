#!/usr/bin/env python3
"""Compare the DRC windows of two sign-off runs of the same die.

Sign-off's DRC runs its deck on a draw of windows, each written as drc/windowN.gds in the run's
folder. A window's place is taken as the median edges of its layers' bounding boxes (shapes are
clipped near the window, long straps are not), rounded to 1 um. The script prints how many windows
each draw has and how many places the two draws share. Run it with the klayout module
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
    parser.add_argument("first", help="sign-off output folder of one run")
    parser.add_argument("second", help="sign-off output folder of the other run")
    args = parser.parse_args()
    try:
        count_a, places_a = window_places(args.first)
        count_b, places_b = window_places(args.second)
    except (OSError, ValueError) as error:
        print(f"FAIL drc-windows: cannot run: {error}")
        sys.exit(1)
    shared = places_a & places_b
    print(f"{args.first}: {count_a} windows, {len(places_a)} places")
    print(f"{args.second}: {count_b} windows, {len(places_b)} places")
    print(f"shared places: {len(shared)}; in both draws together: {len(places_a | places_b)}")


if __name__ == "__main__":
    main()
