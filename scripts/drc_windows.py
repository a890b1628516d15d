"""Lists the windows that sign-off drc runs checked, from the clips in their drc folders.

usage: python drc_windows.py COLUMNS ROWS DRC_FOLDER [DRC_FOLDER ...]
Each clip is placed on the COLUMNS x ROWS grid of the die by the centre of its
window-sized layers. Prints each folder's windows as column:row, how many an earlier
folder had checked too, and the count of distinct windows.
"""
import glob
import os
import re
import statistics
import sys

import klayout.db as db

columns, rows = int(sys.argv[1]), int(sys.argv[2])
seen = []
for folder in sys.argv[3:]:
    clips = glob.glob(os.path.join(folder, "window*.gds"))
    if not clips:
        sys.exit(f"drc windows: no window*.gds in {folder}")
    cells = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        die = top.dbbox()
        centres = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty() and box.width() < die.width() / 4 and box.height() < die.height() / 4:
                centres.append(box.center())
        if not centres:
            sys.exit(f"drc windows: {clip} has no window-sized layer")
        x = statistics.median(point.x for point in centres)
        y = statistics.median(point.y for point in centres)
        cells.add((int(x / die.width() * columns), int(y / die.height() * rows)))
    if len(cells) != len(clips):
        sys.exit(f"drc windows: {folder}: {len(clips)} clips fall on {len(cells)} grid cells")
    shared = sum(1 for cell in cells if any(cell in earlier for earlier in seen))
    print(f"drc windows: {folder}: {len(cells)} windows, {shared} of them checked before")
    print("  " + " ".join(f"{c}:{r}" for c, r in sorted(cells, key=lambda cell: (cell[1], cell[0]))))
    seen.append(cells)
print(f"drc windows: {len(set().union(*seen))} of {columns * rows} windows checked in all")
