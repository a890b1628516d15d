"""Spoiled copies of the block's func SS timing view: one port's arcs changed
in each of four, and the library renamed to the shift view's in the fifth.

python3 tests/checks/own/spoil_timing_model.py VIEW.lib FOLDER
"""

import re
import sys
from pathlib import Path

source, folder = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().split("\n")
folder.mkdir(parents=True, exist_ok=True)


def groups(pin, timing_type):
    """First and last line of each timing group of the type under the pin."""
    start = lines.index(f'    pin("{pin}") {{')
    found = []
    first = None
    for number in range(start, lines.index("    }", start)):
        if lines[number] == "      timing() {":
            first = number
        elif lines[number] == "      }" and first is not None:
            if f"        timing_type : {timing_type};" in lines[first:number]:
                found.append((first, number))
            first = None
    if not found:
        sys.exit(f"spoil_timing_model: {pin} has no {timing_type} arc in {source}")
    return found


def changed(pin, timing_type, tables, change):
    """The view with every value of the named tables changed in each group."""
    result = list(lines)
    for first, last in groups(pin, timing_type):
        table = None
        for number in range(first, last):
            heading = re.match(r"\s+(\w+)\(\w+\) \{$", lines[number])
            if heading:
                table = heading.group(1)
            elif table in tables and re.match(r'\s*(values\()?"', lines[number]):
                result[number] = re.sub(r"-?\d+(\.\d+)?", lambda value: f"{change(float(value.group())):.2f}", lines[number])
    return "\n".join(result)


def dropped(pin, timing_type):
    first, last = groups(pin, timing_type)[0]
    return "\n".join(lines[:first] + lines[last + 1:])


constraints = ("rise_constraint", "fall_constraint")
delays = ("cell_rise", "cell_fall")
(folder / "setup_doubled.lib").write_text(changed("op_data[5]", "setup_rising", constraints, lambda value: 2 * value))
(folder / "output_late.lib").write_text(changed("rd_data[3]", "rising_edge", delays, lambda value: value + 100))
(folder / "hold_relaxed.lib").write_text(changed("wr_data[7]", "hold_rising", constraints, lambda value: value - 50))
(folder / "hold_dropped.lib").write_text(dropped("op_valid", "hold_rising"))
(folder / "renamed.lib").write_text("\n".join(lines).replace("library (sangli_mma_ss)", "library (sangli_mma_shift_ss)", 1))
print(f"spoil_timing_model: five views in {folder}")
