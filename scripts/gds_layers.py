#!/usr/bin/env python3
"""Shapes per layer in a GDS, failing on any shape above M7, and, with
--outline, on a top cell whose extent is not the DEF's die area.

$PYTHON_EXE scripts/gds_layers.py LAYOUT.gds [--outline DEF] [--platform-map LYP] [--kit-map LYP]

Layer names come from KLayout layer property files. The seven-metal platform's
map has lost M8 and up, so those numbers are read from the kit's own map.
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as tree
from pathlib import Path

import klayout.db as db

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TOP_METAL = 7


class CannotRun(Exception):
    pass


def layer_map(path):
    if not Path(path).is_file():
        raise CannotRun(f"layer map {path} is missing")
    try:
        root = tree.parse(path).getroot()
    except tree.ParseError as problem:
        raise CannotRun(f"layer map {path}: {problem}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = (entry.findtext("name") or "").split()
        # names read like "80   / 0     M8 drawing", and the die area's may be empty
        if source:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(words[3:]) or "(no name)"
    if not names:
        raise CannotRun(f"layer map {path} names no layer")
    return names


def above_top(name):
    layer = name.split()[0]
    metal = re.fullmatch(r"M(\d+)", layer)
    via = re.fullmatch(r"V(\d+)", layer)
    return bool(metal and int(metal.group(1)) > TOP_METAL or via and int(via.group(1)) >= TOP_METAL or layer == "Pad")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--platform-map", default=str(PROJECT / "build" / "platform" / "asap7_m7" / "KLayout" / "asap7.lyp"))
    parser.add_argument("--kit-map", default=f"{FLOW_HOME}/platforms/asap7/KLayout/asap7.lyp")
    parser.add_argument("--outline", help="DEF whose DIEAREA the top cell must span")
    options = parser.parse_args()

    print(f"gds layers: {options.gds}, no shape above M7")
    try:
        failures = check(options)
    except CannotRun as problem:
        print(f"gds layers: cannot run: {problem}")
        print("gds layers: FAIL")
        return 2
    print(f"gds layers: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def check(options):
    platform = layer_map(options.platform_map)
    kit = layer_map(options.kit_map)
    forbidden = {number: name for number, name in kit.items() if above_top(name)}
    if not forbidden:
        raise CannotRun(f"the kit's map {options.kit_map} names no layer above M{TOP_METAL}")

    if not Path(options.gds).is_file():
        raise CannotRun(f"{options.gds} is missing")
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as problem:
        raise CannotRun(f"{options.gds} cannot be read: {problem}")
    if layout.top_cells() == []:
        raise CannotRun(f"{options.gds} holds no cell")

    # shapes in every cell, counted once in the cell that draws them, not per placement
    failures = 0
    print(f"  {'layer':9s} {'name':24s} {'shapes':>10s}")
    for index in sorted(layout.layer_indexes(), key=lambda item: (layout.get_info(item).layer, layout.get_info(item).datatype)):
        info = layout.get_info(index)
        number = (info.layer, info.datatype)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        name = platform.get(number) or kit.get(number) or "(in neither map)"
        verdict = ""
        if number in forbidden and shapes:
            verdict = "  FAIL above M7"
        elif number not in platform and shapes:
            verdict = "  FAIL not in the seven-metal map"
        failures += 1 if verdict else 0
        print(f"  {info.layer:4d}/{info.datatype:<4d} {name:24s} {shapes:10d}{verdict}")
    names = sorted({name.split()[0] for name in forbidden.values()})
    print(f"  layers above M7 in the kit's map: {', '.join(names)}")
    if options.outline:
        failures += outline_check(layout, options.outline)
    return failures


def die_box(path):
    """Bounding box of a DEF's DIEAREA, in um."""
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    units = None
    with open(path) as channel:
        for line in channel:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    raise CannotRun(f"{path}: DIEAREA or UNITS not understood")
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                return [value / units for value in (min(xs), min(ys), max(xs), max(ys))]
    raise CannotRun(f"{path} has no DIEAREA")


def outline_check(layout, path):
    die = die_box(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"  FAIL {len(tops)} top cells, one expected")
        return 1
    box = tops[0].bbox()
    extent = [value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)]
    text = " ".join(f"{value:.3f}" for value in extent)
    if any(abs(a - b) > 0.0005 for a, b in zip(extent, die)):
        print(f"  FAIL top cell {tops[0].name} spans {text} um, the outline {' '.join(f'{v:.3f}' for v in die)} um")
        return 1
    print(f"  top cell {tops[0].name} spans {text} um, the outline of {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
