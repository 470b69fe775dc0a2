"""Counts the distinct windows that sign-off's drc check ran on, over one or
more of its drc folders. Each windowN.gds holds the die's outline and the
layout clipped to its window; the window is read as the box of the layout on
the well layer (1/0), to the nearest 0.1 um. A folder without windows, or a
window without that layer, stops the script with exit 1.
Usage: $PYTHON_EXE runs/drc_windows.py DRC_FOLDER [DRC_FOLDER ...]
"""
import glob
import os
import sys

import klayout.db as db


def windows(folder):
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        raise SystemExit(f"{folder}: no window*.gds")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        index = layout.find_layer(1, 0)
        box = layout.top_cell().dbbox_per_layer(index) if index is not None else db.DBox()
        if box.empty():
            raise SystemExit(f"{path}: nothing on layer 1/0")
        found.add((round(box.left, 1), round(box.bottom, 1), round(box.right, 1), round(box.top, 1)))
    return found


def main(folders):
    union = set()
    for folder in folders:
        drawn = windows(folder)
        print(f"{folder}: {len(drawn)} windows, {len(drawn - union)} not drawn before")
        union |= drawn
    print(f"DRC WINDOWS {len(union)} distinct over {len(folders)} draws")


if __name__ == "__main__":
    main(sys.argv[1:])
