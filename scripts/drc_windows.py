#!/usr/bin/env python3
"""Which of the die's 10 um windows each drc draw judged.

The sign-off drc check writes each window it runs as drc/windowN.gds, cut
from the block's GDS: whole cells and wires around one window of the die's
36 x 9 grid (layer 235 gives the die). The cut reaches a few um past the
window, and in a window with few cells the cells kept can lie further out.
So a window is placed by its routing and cut layers alone (M1 to M9 and
V1 to V8), on the median centre of their shapes of at most 5 um, which
leaves out rails and straps that cross it. Of that place and its eight
neighbours, the window is the one that, grown by 3 um, holds the most of
those shapes; it must hold at least 95% of them and one point more than the
next, or the script stops, since the place is not decided.
"""
import argparse
import glob
import statistics
import sys

import klayout.db as db

COLUMNS, ROWS = 36, 9
# ASAP7 GDS layer numbers of M1 to M9 and V1 to V8
ROUTING_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
LONGEST_UM = 5.0
GROWN_UM = 3.0
HELD_SHARE = 0.95
MARGIN_SHARE = 0.01


def window_place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boundary = layout.find_layer(235, 0)
    if boundary is None:
        raise SystemExit(f"drc windows: {path} has no die boundary on layer 235")
    die = top.bbox(boundary).to_dtype(layout.dbu)
    width, height = die.width() / COLUMNS, die.height() / ROWS
    boxes = []
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in ROUTING_LAYERS:
            continue
        for shape in top.shapes(layer).each():
            box = shape.bbox().to_dtype(layout.dbu)
            if box.width() <= LONGEST_UM and box.height() <= LONGEST_UM:
                boxes.append(box)
    if not boxes:
        raise SystemExit(f"drc windows: {path} holds no routing shape to place it by")
    column = int(statistics.median(box.center().x for box in boxes) // width)
    row = int(statistics.median(box.center().y for box in boxes) // height)

    def held(place):
        c, r = place
        grown = db.DBox(c * width - GROWN_UM, r * height - GROWN_UM,
                        (c + 1) * width + GROWN_UM, (r + 1) * height + GROWN_UM)
        return sum(1 for box in boxes if grown.contains(box.p1) and grown.contains(box.p2)) / len(boxes)

    shares = sorted(((held((c, r)), (c, r)) for c in range(column - 1, column + 2)
                     for r in range(row - 1, row + 2) if 0 <= c < COLUMNS and 0 <= r < ROWS), reverse=True)
    (best, place), (second, _) = shares[0], shares[1]
    if best < HELD_SHARE or best - second < MARGIN_SHARE:
        raise SystemExit(f"drc windows: {path} is not placed: column {place[0]}, row {place[1]} grown by "
                         f"{GROWN_UM} um holds {100 * best:.1f}% of its routing shapes, the next place "
                         f"{100 * second:.1f}%")
    column, row = place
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
