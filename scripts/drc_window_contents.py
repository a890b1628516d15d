#!/usr/bin/env python3
"""What the given windows of a die hold: the share of each window under a macro, in a
macro's halo, in the notch (outside the die's outline) and in the rest, where cells stand.

usage: python drc_window_contents.py DEF MACRO_LEF HALO_UM COLUMNS ROWS WINDOW [WINDOW ...]

DEF is the final layout (its DIEAREA outline and the components of the macro that MACRO_LEF
describes, whose SIZE gives each macro's box); HALO_UM is the halo kept around each macro;
WINDOW is column:row on the COLUMNS x ROWS grid of the die's box, from the south-west
corner, as scripts/drc_windows.py lists them. A macro instance u_bank_ab_0.u_ram is named
AB0. Prints one line a window, and exits 1 if the DEF or the LEF cannot be read.
"""
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"drc window contents: {message}")


def read_lef(path):
    text = open(path).read()
    name = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not name or not size:
        fail(f"{path} has no MACRO name and SIZE")
    return name.group(1), float(size.group(1)), float(size.group(2))


def read_def(path, macro):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    area = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not area:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    places = re.findall(rf"-\s+(\S+)\s+{re.escape(macro)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        text)
    if not places:
        fail(f"{path} places no {macro}")
    return points, [(name, int(x) / scale, int(y) / scale, orient) for name, x, y, orient in places]


def short_name(instance):
    match = re.match(r"u_bank_(\w+)_(\d+)", instance)
    return f"{match.group(1).upper()}{match.group(2)}" if match else instance


def main(argv):
    if len(argv) < 7:
        sys.exit(__doc__)
    def_path, lef_path, halo = argv[1], argv[2], float(argv[3])
    columns, rows = int(argv[4]), int(argv[5])
    macro, width, height = read_lef(lef_path)
    outline, places = read_def(def_path, macro)
    grid = 1000  # nm a unit for the region arithmetic
    die = db.Region(db.Polygon([db.Point(round(x * grid), round(y * grid)) for x, y in outline]))
    box = die.bbox()
    boxes = {}
    for name, x, y, orient in places:
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes[short_name(name)] = db.Box(round(x * grid), round(y * grid), round((x + w) * grid), round((y + h) * grid))
    macros, halos = db.Region(), db.Region()
    for each in boxes.values():
        macros.insert(each)
        halos.insert(each.enlarged(round(halo * grid), round(halo * grid)))
    halos = halos.merged() - macros
    step_x, step_y = box.width() / columns, box.height() / rows
    for word in argv[6:]:
        column, _, row = word.partition(":")
        if not column.isdigit() or not row.isdigit():
            fail(f"'{word}' is not a window column:row")
        column, row = int(column), int(row)
        window = db.Box(round(box.left + column * step_x), round(box.bottom + row * step_y),
                        round(box.left + (column + 1) * step_x), round(box.bottom + (row + 1) * step_y))
        whole = window.area()
        inside = db.Region(window) & die
        under = inside & macros
        halo_part = (inside & halos) - macros
        notch = whole - inside.area()
        rest = inside.area() - under.area() - halo_part.area()
        names = [name for name, each in boxes.items() if each.overlaps(window)]
        print(f"{column}:{row} x {window.left / grid:.1f}-{window.right / grid:.1f} "
              f"y {window.bottom / grid:.1f}-{window.top / grid:.1f} um: "
              f"macro {100 * under.area() / whole:.0f}%{' (' + ' and '.join(names) + ')' if names else ''}, "
              f"halo {100 * halo_part.area() / whole:.0f}%, notch {100 * notch / whole:.0f}%, "
              f"rest {100 * rest / whole:.0f}%")


if __name__ == "__main__":
    main(sys.argv)
