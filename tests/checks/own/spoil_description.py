"""Spoiled copies of a chain description for the shift check.

python3 tests/checks/own/spoil_description.py GOOD.scan FOLDER

unbalanced.scan: the last 100 cells of chain 0 move to the head of chain 1,
whose lengths, marks and inversions are rewritten to agree, so the file is
consistent in itself and the chains lie 200 flops apart.
swapped_cells.scan: cells 300 and 301 of chain 4 trade places.
cell_polarity.scan: cell 400 of chain 7 is given the wrong polarity, and no
other cell.
chain_inversion.scan: chain 9 is said to invert the other way at scan_out.
no_shift_enable.scan: load_unload does not set scan_en.
shift_enable_low.scan: load_unload sets scan_en to 0.
"""

import re
import sys
from pathlib import Path

cell_pattern = re.compile(r'^(\s*)(! )?("[^"]*")\s*$')


def chain_lines(lines, index):
    """Line numbers of the chain's ScanLength, ScanInversion and cells."""
    start = lines.index(f'  ScanChain "chain{index}" {{')
    found = {"cells": []}
    for number in range(start + 1, len(lines)):
        text = lines[number].strip()
        if text.startswith("ScanLength "):
            found["length"] = number
        elif text.startswith("ScanInversion "):
            found["inversion"] = number
        elif cell_pattern.match(lines[number]):
            found["cells"].append(number)
        elif text == ";":
            return found
    sys.exit(f"spoil_description: chain {index} has no end")


def toggle_mark(lines, number):
    indent, mark, name = cell_pattern.match(lines[number]).groups()
    lines[number] = f"{indent}{'' if mark else '! '}{name}"


def settings_line(lines, procedure, signal):
    start = lines.index(f'  "{procedure}" {{')
    for number in range(start, len(lines)):
        if lines[number].strip().startswith(f'"{signal}" ='):
            return number
    sys.exit(f"spoil_description: {procedure} sets no {signal}")


def unbalance(lines):
    first, second = chain_lines(lines, 0), chain_lines(lines, 1)
    names = [[cell_pattern.match(lines[number]).group(3) for number in chain["cells"]] for chain in (first, second)]
    names = [names[0][:-100], names[0][-100:] + names[1]]
    indent = cell_pattern.match(lines[first["cells"][0]]).group(1)

    # the later chain first, so that the earlier line numbers hold
    for chain, chain_names in ((second, names[1]), (first, names[0])):
        cells = [f"{indent}{'! ' if number else ''}{name}" for number, name in enumerate(chain_names)]
        lines[chain["cells"][0]:chain["cells"][-1] + 1] = cells
        lines[chain["inversion"]] = re.sub(r"\d+", str(len(chain_names) % 2), lines[chain["inversion"]])
        lines[chain["length"]] = re.sub(r"\d+", str(len(chain_names)), lines[chain["length"]])
    return lines


def main():
    good, folder = sys.argv[1:3]
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    original = Path(good).read_text().splitlines()
    spoiled = {}

    spoiled["unbalanced"] = unbalance(list(original))

    lines = list(original)
    first, second = chain_lines(lines, 4)["cells"][300:302]
    marks = [cell_pattern.match(lines[number]) for number in (first, second)]
    lines[first] = f"{marks[0].group(1)}{marks[0].group(2) or ''}{marks[1].group(3)}"
    lines[second] = f"{marks[1].group(1)}{marks[1].group(2) or ''}{marks[0].group(3)}"
    spoiled["swapped_cells"] = lines

    lines = list(original)
    cells = chain_lines(lines, 7)["cells"]
    toggle_mark(lines, cells[400])
    toggle_mark(lines, cells[401])
    spoiled["cell_polarity"] = lines

    lines = list(original)
    number = chain_lines(lines, 9)["inversion"]
    lines[number] = re.sub(r"[01]", lambda match: "1" if match.group() == "0" else "0", lines[number])
    spoiled["chain_inversion"] = lines

    lines = list(original)
    del lines[settings_line(lines, "load_unload", "scan_en")]
    spoiled["no_shift_enable"] = lines

    lines = list(original)
    number = settings_line(lines, "load_unload", "scan_en")
    lines[number] = lines[number].replace("1", "0")
    spoiled["shift_enable_low"] = lines

    for name, lines in spoiled.items():
        (folder / f"{name}.scan").write_text("\n".join(lines) + "\n")
    print(f"spoil_description: {', '.join(spoiled)} written to {folder}")


if __name__ == "__main__":
    main()
