"""Small layouts for the layer check: one drawn on M1 to M7 and V6 only, the
same with one M8 shape added, the same with one M2 shape beyond the outline,
and a DEF outline that the first one spans.

$PYTHON_EXE tests/checks/own/make_gds.py FOLDER
"""

import sys
from pathlib import Path

import klayout.db as db

# kit numbers: M1 19, M2 20, M3 30 ... M7 70, V6 65, M8 80
ALLOWED = [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (65, 0), (70, 0)]
M8 = (80, 0)


def write(path, layers, outside=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sangli_mma")
    for number, (layer, datatype) in enumerate(layers):
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(db.Box(0, number * 200, 1000, number * 200 + 100))
    if outside:
        top.shapes(layout.layer(20, 0)).insert(db.Box(1000, 0, 1200, 100))
    layout.write(str(path))


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write(folder / "good.gds", ALLOWED)
write(folder / "m8_shape.gds", ALLOWED + [M8])
write(folder / "outside.gds", ALLOWED, outside=True)
(folder / "outline.def").write_text("VERSION 5.8 ;\nDESIGN sangli_mma ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                                    "DIEAREA ( 0 0 ) ( 1000 1500 ) ;\nEND DESIGN\n")
(folder / "not_a_layout.gds").write_text("this is not a GDS stream\n")
