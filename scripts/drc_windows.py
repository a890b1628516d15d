"""Lists the windows that sign-off drc runs checked, from the clips in their drc folders.

usage: python drc_windows.py [--notch X Y] COLUMNS ROWS DRC_FOLDER [DRC_FOLDER ...]
Each clip is placed on the COLUMNS x ROWS grid of the die at the grid cell that the most
of its shapes overlap (shapes of its window-sized layers: a clip keeps whole every cell and
wire that reaches into its window, so the median of the layers' centres can fall into the
neighbouring cell where the window holds layout only at one side, as at the notch's edge);
a clip whose shapes overlap two cells equally often stops the script. Prints each folder's windows as column:row, how many an earlier
folder had checked too, and the count of distinct windows.

With --notch X Y (um, the notch's inner corner of an L whose notch lies to the north-east),
the windows that lie wholly in the notch hold no layout: they are listed as empty, a clip
that falls on one stops the script, and the windows that hold layout but were in no
folder are listed as unchecked. Exit 1 if any is left unchecked.
"""
import glob
import math
import os
import sys

import klayout.db as db

args = sys.argv[1:]
notch = None
if args[:1] == ["--notch"]:
    notch = (float(args[1]), float(args[2]))
    args = args[3:]
if len(args) < 3:
    sys.exit(__doc__)
columns, rows = int(args[0]), int(args[1])
seen = []
die_size = None
for folder in args[2:]:
    clips = glob.glob(os.path.join(folder, "window*.gds"))
    if not clips:
        sys.exit(f"drc windows: no window*.gds in {folder}")
    cells = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        die = top.dbbox()
        if die_size is None:
            die_size = (die.width(), die.height())
        elif abs(die.width() - die_size[0]) > 1e-3 or abs(die.height() - die_size[1]) > 1e-3:
            sys.exit(f"drc windows: {clip} has a die of {die.width()} x {die.height()} um, "
                     f"not {die_size[0]} x {die_size[1]} um")
        step_x, step_y = die.width() / columns, die.height() / rows
        counts = {}
        layers = 0
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box.width() >= die.width() / 4 or box.height() >= die.height() / 4:
                continue
            layers += 1
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape().dbbox().transformed(shapes.dtrans())
                # the grid cells whose inside the shape overlaps (a shape that only touches a
                # cell's edge does not count for it)
                first_c = max(0, math.floor(shape.left / step_x + 1e-9))
                last_c = min(columns - 1, math.ceil(shape.right / step_x - 1e-9) - 1)
                first_r = max(0, math.floor(shape.bottom / step_y + 1e-9))
                last_r = min(rows - 1, math.ceil(shape.top / step_y - 1e-9) - 1)
                for c in range(first_c, max(first_c, last_c) + 1):
                    for r in range(first_r, max(first_r, last_r) + 1):
                        counts[(c, r)] = counts.get((c, r), 0) + 1
                shapes.next()
        if not layers or not counts:
            sys.exit(f"drc windows: {clip} has no window-sized layer")
        ranked = sorted(counts.items(), key=lambda item: -item[1])
        if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
            sys.exit(f"drc windows: {clip}: its shapes overlap {ranked[0][0][0]}:{ranked[0][0][1]} and "
                     f"{ranked[1][0][0]}:{ranked[1][0][1]} equally often ({ranked[0][1]}), no single window")
        cells.add(ranked[0][0])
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
