#!/usr/bin/env python3
"""Spoiled copies of the block's LEF view.

tests/checks/own/spoil_lef.py GOOD.lef FOLDER
"""

import re
import sys
from pathlib import Path


def spoil(text, pattern, replace, what):
    spoiled, count = re.subn(pattern, replace, text, count=1, flags=re.M | re.S)
    if not count:
        sys.exit(f"spoil: {what} not found")
    return spoiled


def main():
    good, folder = Path(sys.argv[1]), Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    text = good.read_text()
    height = re.search(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.M).group(1)

    # the upper arm's M5 obstruction 10 um into the notch
    def widen(match):
        x2 = float(match.group(2)) + 10
        return f"{match.group(1)}{x2:g}{match.group(3)}"
    (folder / "obstruction_in_notch.lef").write_text(spoil(
        text, rf"(^\s*OBS\s*$.*?^\s*LAYER M5 ;\s*$(?:\s*RECT[^;]*;)*?\s*RECT \S+ \S+ )(\S+)( {re.escape(height)} ;)",
        widen, "an M5 obstruction up to the north edge"))

    # wr_data[3] and wr_data[4] trade places
    swapped = re.sub(r"(PIN|END) wr_data\[([34])\]$", lambda m: f"{m.group(1)} wr_data[{7 - int(m.group(2))}]",
                     text, flags=re.M)
    if swapped.count("wr_data[") != text.count("wr_data[") or swapped == text:
        sys.exit("spoil: wr_data[3] and wr_data[4] not found")
    (folder / "notch_pins_swapped.lef").write_text(swapped)

    # an M8 obstruction, which the LEF reader drops with only a warning
    (folder / "m8_obstruction.lef").write_text(spoil(
        text, r"(^\s*OBS\s*$.*?)(^\s*END\s*$)", r"\1    LAYER M8 ;\n     RECT 0 0 10 10 ;\n\2", "the OBS section"))

    # no obstructions at all
    (folder / "no_obstructions.lef").write_text(spoil(
        text, r"^\s*OBS\s*$.*?^\s*END\s*$\n", "", "the OBS section"))
    print(f"spoil: four copies of {good} in {folder}")


if __name__ == "__main__":
    main()
