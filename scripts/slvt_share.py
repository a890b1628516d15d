#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF.

scripts/slvt_share.py NETLIST.v|LAYOUT.def [--limit PERCENT]
"""

import argparse
import re
import sys
from pathlib import Path

# tap, fill and decap cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

verilog_instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
def_component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)

# flip-flops by group, to show where the faster flavours went
REGISTER = re.compile(r"^(SDF|DFF)")
GROUPS = [
    ("loop registers (S1, S2, acc)", re.compile(r"^\\?g_lane\[\d+\]\.u_lane\.(s1|s2|acc)_")),
    ("other lane registers", re.compile(r"^\\?g_lane\[\d+\]\.u_lane\.")),
    ("collector and crossbar registers", re.compile(r"^\\?u_(a_collector|b_collector|c_collector|crossbar)\.")),
    ("other registers", re.compile(r"")),
]


def masters(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError("no COMPONENTS section")
        found = [(master, name.replace("\\", "")) for name, master in def_component.findall(section.group(2))]
        if len(found) != int(section.group(1)):
            raise ValueError(f"COMPONENTS states {section.group(1)} and holds {len(found)}")
        return found
    if not re.search(r"^\s*module\s+\S+", text, re.M):
        raise ValueError("no module")
    return [(master, name) for master, name in verilog_instance.findall(text)
            if master not in ("module", "input", "output", "wire")]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design")
    parser.add_argument("--limit", type=float, default=32.0)
    options = parser.parse_args()

    print(f"slvt share: standard cells of {options.design}, without tap, fill and decap cells")
    try:
        found = masters(options.design)
    except (OSError, ValueError) as problem:
        print(f"slvt share: cannot read {options.design}: {problem}")
        print("slvt share: FAIL")
        return 2

    counts = {flavour: 0 for flavour in FLAVOURS}
    registers = {group: {flavour: 0 for flavour in FLAVOURS} for group, _ in GROUPS}
    physical = 0
    other = 0
    for master, name in found:
        match = STANDARD.search(master)
        if not match:
            other += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[match.group(1)] += 1
            if REGISTER.match(master):
                group = next(group for group, pattern in GROUPS if pattern.match(name))
                registers[group][match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print("slvt share: no standard cell found")
        print("slvt share: FAIL")
        return 2

    share = 100.0 * counts["SL"] / total
    for flavour, name in FLAVOURS.items():
        print(f"  {name:5s} {counts[flavour]:8d}  {100.0 * counts[flavour] / total:5.1f}%")
    print(f"  {total} standard cells counted, {physical} tap, fill and decap cells and {other} others left out")
    for group, flavours in registers.items():
        print(f"  {group}: " + ", ".join(f"{FLAVOURS[flavour]} {count}" for flavour, count in flavours.items()))
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"slvt share: {share:.1f}% against at most {options.limit:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
