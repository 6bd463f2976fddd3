#!/usr/bin/env python3
"""Which via cuts of a band of a layout lie in the windows that sign-off's DRC deck ran on.

usage: drc_windows.py LAYOUT.gds --band X0 Y0 X1 Y1 [--band ...] [--layer N] DRC_FOLDER...

Each DRC_FOLDER is the drc folder of a sign-off run, holding the window*.gds files that its deck read.
A cut counts as checked when a window file holds it. Exits 1 if any cut of the bands is in no window,
or if a folder holds no window file.
"""
import argparse
import glob
import sys

import klayout.db as db


def cuts(layout, layer, bands):
    found = set()
    index = layout.find_layer(layer, 0)
    if index is None:
        return found
    for shape in db.Region(layout.top_cell().begin_shapes_rec(index)).each():
        box = shape.bbox()
        x = (box.left + box.right) / 2 * layout.dbu
        y = (box.bottom + box.top) / 2 * layout.dbu
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in bands):
            found.add((round(x, 3), round(y, 3)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--band", nargs=4, type=float, action="append", required=True)
    parser.add_argument("--layer", type=int, default=45)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    wanted = cuts(layout, arguments.layer, arguments.band)
    if not wanted:
        print("drc_windows: no cut of layer %d in the bands" % arguments.layer)
        return 1

    checked = set()
    failed = False
    for folder in arguments.folders:
        files = glob.glob(folder + "/window*.gds")
        if not files:
            print("drc_windows: no window files in %s" % folder)
            failed = True
        covered = set()
        for name in files:
            window = db.Layout()
            window.read(name)
            covered |= cuts(window, arguments.layer, arguments.band) & wanted
        print("%s: %d windows, %d of %d cuts" % (folder, len(files), len(covered), len(wanted)))
        checked |= covered

    missing = sorted(wanted - checked)
    print("checked %d of %d cuts of layer %d in the bands" % (len(checked), len(wanted), arguments.layer))
    for x, y in missing:
        print("not checked: (%.3f, %.3f)" % (x, y))
    return 1 if failed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
