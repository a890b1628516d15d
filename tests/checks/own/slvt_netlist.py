"""Copy of a netlist with RVT instances moved to the SLVT twin of their master
until SLVT makes up the given share of the standard cells.

python3 tests/checks/own/slvt_netlist.py NETLIST.v OUT.v PERCENT
"""

import re
import sys
from pathlib import Path

source, target, percent = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = Path(source).read_text()

instance = re.compile(r"^(\s*)([A-Za-z]\w*)_ASAP7_75t_(R|L|SL)(\s)", re.M)
found = [match for match in instance.finditer(text) if not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2))]
slvt = sum(1 for match in found if match.group(3) == "SL")
needed = int(percent / 100.0 * len(found)) + 1 - slvt
if needed <= 0:
    sys.exit(f"slvt_netlist: {source} is already at {100.0 * slvt / len(found):.1f}% SLVT")

pieces = []
position = 0
for match in found:
    if needed == 0:
        break
    if match.group(3) != "R":
        continue
    pieces.append(text[position:match.start()])
    pieces.append(f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}")
    position = match.end()
    needed -= 1
pieces.append(text[position:])
Path(target).write_text("".join(pieces))
print(f"slvt_netlist: {target} at just over {percent:g}% SLVT")
