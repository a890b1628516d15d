"""Lists the windows that sign-off drc runs checked, from the clips in their drc folders.

usage: python drc_windows.py [--notch X Y] COLUMNS ROWS DRC_FOLDER [DRC_FOLDER ...]
Each clip is placed on the COLUMNS x ROWS grid of the die by the span that all of its
shapes reach into (shapes of its window-sized layers): a clip keeps whole every cell and
wire that reaches into its window and a small margin, so the span runs from the leftmost
right edge to the rightmost left edge of its shapes, and likewise in y; the cell holds the
middle of that span. A clip whose span is wider than two windows stops the script.
DRC_WINDOWS_JOBS (default 1) sets how many clips are read side by side. Prints each
folder's windows as column:row, how many an earlier folder had checked too, and the count
of distinct windows.

With --notch X Y (um, the notch's inner corner of an L whose notch lies to the north-east),
the windows that lie wholly in the notch hold no layout: they are listed as empty, a clip
that falls on one stops the script, and the windows that hold layout but were in no
folder are listed as unchecked. Exit 1 if any is left unchecked.
"""
import glob
import math
import multiprocessing
import os
import sys

import klayout.db as db


def place(clip, columns, rows):
    """The clip's die size and its grid cell, or an error.

    Each shape in a clip reaches into the clip's window (with the small margin that the
    clip keeps around it), so the window spans from the leftmost right edge to the
    rightmost left edge of the shapes, and from the lowest top edge to the highest bottom
    edge; the middle of that span gives the cell."""
    layout = db.Layout()
    layout.read(clip)
    top = layout.top_cell()
    die = top.dbbox()
    size = (die.width(), die.height())
    step_x, step_y = die.width() / columns, die.height() / rows
    right = top_edge = math.inf
    left = bottom = -math.inf
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() >= die.width() / 4 or box.height() >= die.height() / 4:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape().dbbox().transformed(shapes.dtrans())
            right = min(right, shape.right)
            left = max(left, shape.left)
            top_edge = min(top_edge, shape.top)
            bottom = max(bottom, shape.bottom)
            shapes.next()
    if right == math.inf:
        return size, None, f"drc windows: {clip} has no window-sized layer"
    if left - right > 2 * step_x or bottom - top_edge > 2 * step_y:
        return size, None, (f"drc windows: {clip}: its shapes span {left - right:.2f} x "
                            f"{bottom - top_edge:.2f} um between their inner edges, more than one window")
    x, y = (right + left) / 2, (top_edge + bottom) / 2
    return size, (min(columns - 1, max(0, int(x / step_x))), min(rows - 1, max(0, int(y / step_y)))), None


args = sys.argv[1:]
notch = None
if args[:1] == ["--notch"]:
    notch = (float(args[1]), float(args[2]))
    args = args[3:]
if len(args) < 3:
    sys.exit(__doc__)
columns, rows = int(args[0]), int(args[1])
jobs = int(os.environ.get("DRC_WINDOWS_JOBS", "1"))
folders = args[2:]
clips_by_folder = []
for folder in folders:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        sys.exit(f"drc windows: no window*.gds in {folder}")
    clips_by_folder.append(clips)
every_clip = [clip for clips in clips_by_folder for clip in clips]
with multiprocessing.Pool(max(1, jobs)) as pool:
    placed = dict(zip(every_clip, pool.starmap(place, [(clip, columns, rows) for clip in every_clip])))
seen = []
die_size = None
for folder, clips in zip(folders, clips_by_folder):
    cells = set()
    for clip in clips:
        size, cell, error = placed[clip]
        if die_size is None:
            die_size = size
        elif abs(size[0] - die_size[0]) > 1e-3 or abs(size[1] - die_size[1]) > 1e-3:
            sys.exit(f"drc windows: {clip} has a die of {size[0]} x {size[1]} um, "
                     f"not {die_size[0]} x {die_size[1]} um")
        if error:
            sys.exit(error)
        cells.add(cell)
    if len(cells) != len(clips):
        sys.exit(f"drc windows: {folder}: {len(clips)} clips fall on {len(cells)} grid cells")
    shared = sum(1 for cell in cells if any(cell in earlier for earlier in seen))
    print(f"drc windows: {folder}: {len(cells)} windows, {shared} of them checked before")
    print("  " + " ".join(f"{c}:{r}" for c, r in sorted(cells, key=lambda cell: (cell[1], cell[0]))))
    seen.append(cells)
checked = set().union(*seen)


def listing(cells):
    return " ".join(f"{c}:{r}" for c, r in sorted(cells, key=lambda cell: (cell[1], cell[0])))


if notch is None:
    print(f"drc windows: {len(checked)} of {columns * rows} windows checked in all")
    sys.exit(0)

width, height = die_size
empty = {(c, r) for c in range(columns) for r in range(rows)
         if c * width / columns >= notch[0] - 1e-6 and r * height / rows >= notch[1] - 1e-6}
drawn_empty = checked & empty
if drawn_empty:
    sys.exit(f"drc windows: clips fall on windows wholly in the notch: {listing(drawn_empty)}")
holding = columns * rows - len(empty)
unchecked = {(c, r) for c in range(columns) for r in range(rows)} - empty - checked
print(f"drc windows: {len(empty)} windows lie wholly in the notch from ({notch[0]}, {notch[1]}) um "
      f"and hold no layout: {listing(empty)}")
print(f"drc windows: {len(checked)} of the {holding} windows that hold layout checked in all, "
      f"{len(unchecked)} unchecked" + (f": {listing(unchecked)}" if unchecked else ""))
sys.exit(1 if unchecked else 0)
