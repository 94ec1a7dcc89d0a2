#!/usr/bin/env python3
"""Windows of the die that sign-off's sampled DRC draws covered.

Usage: drc_windows.py [--def FINAL_DEF] WINDOW_SIZE_UM DIE_X_UM DIE_Y_UM RUN_DIR [RUN_DIR ...]

Each RUN_DIR is the --out folder of a drc run; its drc/window*.gds are the
clips that the deck read. The die is cut into as many columns and rows as
windows of WINDOW_SIZE_UM would need (24 x 10 for the engine), and a clip is
counted at the grid cell under its centre. With --def, the windows that hold
a logic cell (anything placed but fill, taps, decaps and macros) are counted
too, and how many of them the draws covered.
"""
import glob
import math
import os
import re
import sys

import klayout.db as db


def covered(run_dir, step_x, step_y):
    cells = set()
    clips = sorted(glob.glob(os.path.join(run_dir, "drc", "window*.gds")))
    if not clips:
        sys.exit(f"no window clips in {run_dir}")
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        # The outline layer spans the die, so the clip is taken as the box
        # of the layer with the most shapes, cells cut at the clip's edge
        # widening it by less than a cell on each side.
        boxes = []
        for layer in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(layer))
            if region.count() > 1:
                boxes.append((region.count(), region.bbox().to_dtype(layout.dbu)))
        if not boxes:
            sys.exit(f"empty clip {clip}")
        centre = max(boxes, key=lambda entry: entry[0])[1].center()
        cells.add((int(centre.x // step_x), int(centre.y // step_y)))
    return cells


def logic_windows(def_path, step_x, step_y):
    cells = set()
    inside = False
    component = re.compile(r"\s*-\s+\S+\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = component.match(line) if inside else None
            if not match:
                continue
            master = match.group(1)
            if re.match(r"(FILL|TAP|DECAP)", master) or re.match(r"(fakeram|fakeregfile|rve_engine)", master):
                continue
            x = int(match.group(2)) / units
            y = int(match.group(3)) / units
            cells.add((int(x // step_x), int(y // step_y)))
    if not cells:
        sys.exit(f"no logic cells in {def_path}")
    return cells


def main():
    arguments = sys.argv[1:]
    def_path = None
    if arguments[:1] == ["--def"]:
        def_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 4:
        sys.exit(__doc__)
    size, die_x, die_y = (float(value) for value in arguments[:3])
    columns = math.ceil(die_x / size)
    rows = math.ceil(die_y / size)
    total = columns * rows
    union = set()
    for run_dir in arguments[3:]:
        cells = covered(run_dir, die_x / columns, die_y / rows)
        new = len(cells - union)
        union |= cells
        print(f"{run_dir}: {len(cells)} windows, {new} new, {len(union)} of {total} so far")
    print(f"covered {len(union)} of {total} windows ({100.0 * len(union) / total:.0f}%)")
    if def_path:
        logic = logic_windows(def_path, die_x / columns, die_y / rows)
        print(f"windows with logic cells: {len(logic)}, covered {len(logic & union)} "
              f"({100.0 * len(logic & union) / len(logic):.0f}%)")


if __name__ == "__main__":
    main()
