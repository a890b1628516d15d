#!/usr/bin/env python3
"""Seven-metal platform against the kit: its technology LEF and KLayout layer files
must be the kit's with the layers above M7 taken out, and nothing else changed.

scripts/check_platform.py [--kit DIR] [--derived DIR] [--top M7]
"""

import argparse
import os
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KLAYOUT_SUFFIXES = (".lyt", ".lyp", ".map", ".layermap")


class CannotRun(Exception):
    pass


def lef_units(lines):
    """Top-level statements of a LEF file, a block from its header to its END as one."""
    units = []
    block = None
    for number, line in enumerate(lines, 1):
        if block:
            block[1].append(line)
            if re.fullmatch(rf"\s*END\s+{re.escape(block[2])}\s*", line):
                units.append((block[0], "\n".join(block[1])))
                block = None
            continue
        opener = re.fullmatch(r"\s*([A-Za-z]\w*)(?:\s+(\S+))?[^;]*", line)
        if opener and opener.group(1) != "END" and not line.lstrip().startswith("#"):
            block = [number, [line], opener.group(2) or opener.group(1)]
        else:
            units.append((number, line))
    if block:
        raise CannotRun(f"line {block[0]}: '{block[1][0].strip()}' has no END {block[2]}")
    return units


def xml_units(lines):
    """Elements below the root as one statement each, other lines alone."""
    units = []
    root = None
    block = None
    for number, line in enumerate(lines, 1):
        if block:
            block[1].append(line)
            if line.strip() == f"</{block[2]}>":
                units.append((block[0], "\n".join(block[1])))
                block = None
            continue
        opener = re.fullmatch(r"\s*<([\w-]+)>\s*", line)
        if opener and root is None:
            root = opener.group(1)
        elif opener:
            block = [number, [line], opener.group(1)]
            continue
        units.append((number, line))
    if block:
        raise CannotRun(f"line {block[0]}: <{block[2]}> is not closed")
    return units


def map_units(lines):
    """Lines, with each item of a layer_map(...) line a statement of its own."""
    units = []
    for number, line in enumerate(lines, 1):
        if "layer_map('" not in line:
            units.append((number, line))
            continue
        items = re.findall(r"'[^']*'", line)
        units.append((number, line[: line.index(items[0])]))
        units.extend((number, item) for item in items)
        units.append((number, line[line.rindex(items[-1]) + len(items[-1]) :]))
    return units


def units_of(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    lines = path.read_text().split("\n")
    if path.suffix == ".lef":
        found = lef_units(lines)
    elif path.suffix == ".lyp":
        found = xml_units(lines)
    else:
        found = map_units(lines)
    # blank lines between statements carry nothing
    return [(number, text) for number, text in found if text.strip()]


def removed_layers(kit_lef, top):
    layers = re.findall(r"(?m)^\s*LAYER\s+(\S+)\s*$", kit_lef.read_text())
    if top not in layers:
        raise CannotRun(f"{kit_lef} has no layer {top}")
    return layers[layers.index(top) + 1 :]


def compare(kit_path, derived_path, naming):
    """Failures, the counts of kept and removed statements, and the layers that the removed ones name."""
    kit = units_of(kit_path)
    derived = units_of(derived_path)
    failures = []
    named = set()
    removed = 0

    def drop(units):
        nonlocal removed
        for number, text in units:
            layer = naming.search(text)
            if layer:
                named.add(layer.group(1))
                removed += 1
            else:
                failures.append(f"the kit's line {number} is missing and names no removed layer: "
                                f"{text.splitlines()[0].strip()}")

    at = 0
    for number, text in derived:
        for offset, line in enumerate(text.split("\n")):
            layer = naming.search(line)
            if layer:
                failures.append(f"line {number + offset} names {layer.group(1)}: {line.strip()}")
        found = next((index for index in range(at, len(kit)) if kit[index][1] == text), None)
        if found is None:
            # the kit's statement with the same first line shows what was edited
            head = text.split("\n")[0]
            found = next((index for index in range(at, len(kit)) if kit[index][1].split("\n")[0] == head), None)
            if found is None:
                failures.append(f"line {number}: '{head.strip()}' is not in the kit's copy, or out of order")
                continue
            pairs = enumerate(zip(text.split("\n"), kit[found][1].split("\n")))
            offset, (ours, theirs) = next(((offset, pair) for offset, pair in pairs if pair[0] != pair[1]), (0, (head, head)))
            failures.append(f"line {number + offset}: '{ours.strip()}' where the kit has '{theirs.strip()}'")
        drop(kit[at:found])
        at = found + 1
    drop(kit[at:])
    return failures, len(derived), removed, named


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--kit", default=f"{FLOW_HOME}/platforms/asap7")
    parser.add_argument("--derived", default=str(PROJECT / "build" / "platform" / "asap7_m7"))
    parser.add_argument("--top", default="M7")
    options = parser.parse_args()
    kit = Path(options.kit)
    derived = Path(options.derived)

    try:
        tech_lefs = sorted(kit.glob("lef/*tech*.lef"))
        klayout = sorted(path for path in kit.glob("KLayout/*") if path.suffix in KLAYOUT_SUFFIXES)
        if not tech_lefs or not klayout:
            raise CannotRun(f"{kit} has no technology LEF or no KLayout layer file")
        removed = removed_layers(tech_lefs[0], options.top)
        if not removed:
            raise CannotRun(f"{tech_lefs[0]} has no layer above {options.top}")
        naming = re.compile(rf"(?<![\w])({'|'.join(map(re.escape, removed))})(?![\w])")
        print(f"platform: {derived} against {kit}, layers above {options.top}: {', '.join(removed)}")

        failures = 0
        for kit_path in tech_lefs + klayout:
            name = kit_path.relative_to(kit)
            problems, kept, dropped, named = compare(kit_path, derived / name, naming)
            for problem in problems[:5]:
                print(f"FAIL {name} {problem}")
            if len(problems) > 5:
                print(f"FAIL {name}: {len(problems) - 5} more")
            if not problems and dropped == 0:
                print(f"FAIL {name} is the kit's copy, nothing removed")
                problems.append("nothing removed")
            if not problems:
                print(f"ok   {name}: {kept} statements as in the kit and in its order, "
                      f"{dropped} removed, each naming one of {', '.join(layer for layer in removed if layer in named)}")
            failures += len(problems)
    except (CannotRun, OSError, UnicodeDecodeError) as problem:
        print(f"platform: cannot run: {problem}")
        print("platform: FAIL")
        return 2

    if failures:
        print(f"platform: FAIL, {failures} failures")
        return 1
    print("platform: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
