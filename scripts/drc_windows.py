#!/usr/bin/env python3
"""Which of the die's 10 um windows each drc draw judged.

The sign-off drc check writes each window it runs as drc/windowN.gds, cut
from the block's GDS. A window's place is the median centre of its layers'
boxes, leaving out shapes longer than 40 um (rails and straps that cross
it), on the 36 x 9 grid of the die's boundary (layer 235).
"""
import argparse
import glob
import statistics
import sys

import klayout.db as db

COLUMNS, ROWS = 36, 9


def window_place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boundary = layout.find_layer(235, 0)
    if boundary is None:
        raise SystemExit(f"drc windows: {path} has no die boundary on layer 235")
    die = top.bbox(boundary).to_dtype(layout.dbu)
    xs, ys = [], []
    for layer in layout.layer_indexes():
        box = top.bbox(layer).to_dtype(layout.dbu)
        if box.empty() or box.width() > 40 or box.height() > 40:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise SystemExit(f"drc windows: {path} holds no shape to place it by")
    column = int(statistics.median(xs) // (die.width() / COLUMNS))
    row = int(statistics.median(ys) // (die.height() / ROWS))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="*", help="NAME=FOLDER, a drc output folder of one draw")
    parser.add_argument("--map", action="store_true", help="print the die's windows, judged or not")
    parser.add_argument("--list", action="store_true", help="print each draw's windows, one a line")
    parser.add_argument("--choose", metavar="FOLDER",
                        help="pick seeds from the lists of scripts/drc_seed_windows.sh in FOLDER, "
                             "each adding the most windows not yet judged by the draws given")
    args = parser.parse_args()

    judged = {}
    for item in args.draws:
        name, _, folder = item.partition("=")
        files = glob.glob(f"{folder}/window*.gds")
        if not files:
            raise SystemExit(f"drc windows: {folder} holds no window")
        places = {window_place(path) for path in files}
        if len(places) != len(files):
            raise SystemExit(f"drc windows: {folder} has {len(files)} windows on {len(places)} places")
        new = places - set().union(*judged.values()) if judged else places
        judged[name] = places
        if args.list:
            for column, row in sorted(places):
                print(name, column, row)
            continue
        print(f"{name}: {len(places)} windows, {len(new)} not judged before")
    if args.list:
        return 0

    if args.choose:
        offered = {}
        for path in glob.glob(f"{args.choose}/seed_*.txt"):
            for line in open(path):
                name, column, row = line.split()
                offered.setdefault(name, set()).add((int(column), int(row)))
        covered = set().union(*judged.values()) if judged else set()
        reachable = covered.union(*offered.values())
        while covered != reachable:
            name = max(sorted(offered), key=lambda key: len(offered[key] - covered))
            print(f"choose {name}: {len(offered[name] - covered)} more windows")
            covered |= offered.pop(name)
        print(f"reachable: {len(reachable)} windows over {len(glob.glob(f'{args.choose}/seed_*.txt'))} seeds")
        return 0

    union = set().union(*judged.values())
    print(f"judged: {len(union)} of {COLUMNS * ROWS} windows")
    if args.map:
        for row in range(ROWS - 1, -1, -1):
            print("".join("#" if (column, row) in union else "." for column in range(COLUMNS)))
        for column, row in sorted(set((c, r) for c in range(COLUMNS) for r in range(ROWS)) - union):
            print(f"not judged: column {column}, row {row}")


if __name__ == "__main__":
    sys.exit(main())
