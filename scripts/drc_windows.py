#!/usr/bin/env python3
"""Die windows that sign-off's DRC draws ran on, counted from their clips.

Sign-off's drc check runs the deck on a fifth of the die's windows and keeps
one clip of the layout for each (drc/window*.gds), but does not name the
window. The die is cut into COLUMNS x ROWS windows; each clip holds the shapes
of its window and a small halo, so the window is the one that holds most of
the clip's small shapes.

Usage: drc_windows.py NAME=FOLDER ... (each FOLDER a sign-off run's drc/)
"""
import argparse
import glob
import os
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    sys.exit(f"drc_windows: {message}")


def window_of(path, columns, rows, least_share):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.bbox()
    width = die.width() / columns
    height = die.height() / rows
    votes_x = Counter()
    votes_y = Counter()
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() < width / 2 and box.height() < height / 2:
                votes_x[int(((box.left + box.right) / 2 - die.left) // width)] += 1
                votes_y[int(((box.bottom + box.top) / 2 - die.bottom) // height)] += 1
            shapes.next()
    if not votes_x:
        fail(f"{path}: no small shape to place the clip by")
    (column, count_x), = votes_x.most_common(1)
    (row, count_y), = votes_y.most_common(1)
    share = min(count_x / sum(votes_x.values()), count_y / sum(votes_y.values()))
    if share < least_share:
        fail(f"{path}: window ({column}, {row}) holds only {share:.0%} of the small shapes")
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{path}: window ({column}, {row}) lies outside the die")
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER, a sign-off run's drc folder")
    parser.add_argument("--columns", type=int, default=30)
    parser.add_argument("--rows", type=int, default=20)
    parser.add_argument("--clips", type=int, default=120, help="clips a draw must hold")
    parser.add_argument("--least-share", type=float, default=0.6)
    arguments = parser.parse_args()

    covered = set()
    print("draw\twindows\tnew\tcovered")
    for entry in arguments.draws:
        name, separator, folder = entry.partition("=")
        if not separator:
            fail(f"{entry}: expected NAME=FOLDER")
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if len(clips) != arguments.clips:
            fail(f"{folder}: {len(clips)} clips, {arguments.clips} expected")
        windows = {window_of(clip, arguments.columns, arguments.rows, arguments.least_share) for clip in clips}
        if len(windows) != len(clips):
            fail(f"{folder}: {len(clips)} clips fall in {len(windows)} windows")
        new = windows - covered
        covered |= windows
        print(f"{name}\t{len(windows)}\t{len(new)}\t{len(covered)}")
    print(f"covered {len(covered)} of {arguments.columns * arguments.rows} windows")


if __name__ == "__main__":
    main()
