#!/usr/bin/env python3
"""Die windows that sign-off's DRC draws ran on, counted from their clips.

Sign-off's drc check runs the deck on a fifth of the die's windows and keeps
one clip of the layout for each (drc/window*.gds), but does not name the
window. The die is cut into COLUMNS x ROWS windows; each clip holds the shapes
of its window and a small halo, so the window is the one that holds most of
the clip's small shapes. Where two clips of one draw fall in one window, both
are left out, and the count is a lower bound.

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
    parser.add_argument("--least-share", type=float, default=0.5)
    arguments = parser.parse_args()

    covered = set()
    unsure = 0
    print("draw\twindows\tnew\tcovered")
    for entry in arguments.draws:
        name, separator, folder = entry.partition("=")
        if not separator:
            fail(f"{entry}: expected NAME=FOLDER")
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if len(clips) != arguments.clips:
            fail(f"{folder}: {len(clips)} clips, {arguments.clips} expected")
        placed = [window_of(clip, arguments.columns, arguments.rows, arguments.least_share) for clip in clips]
        # Over a memory a clip holds few shapes of its own, and its halo can
        # outvote them; two clips of one draw in one window are therefore
        # counted as neither, so that the union is a lower bound.
        seen = Counter(placed)
        windows = {window for window in placed if seen[window] == 1}
        clashes = len(clips) - len(windows)
        if clashes:
            unsure += clashes
            print(f"{name}: {clashes} clips share a window with another and are left out")
        new = windows - covered
        covered |= windows
        print(f"{name}\t{len(windows)}\t{len(new)}\t{len(covered)}")
    bound = "at least " if unsure else ""
    print(f"covered {bound}{len(covered)} of {arguments.columns * arguments.rows} windows")


if __name__ == "__main__":
    main()
