#!/usr/bin/env python3
"""Compare a block's LEF abstract with a reference: outline, pins and layers.

usage: lef_compare.py VIEW.lef REFERENCE        compare (REFERENCE: a LEF or a summary)
       lef_compare.py VIEW.lef --summary FILE   write the summary of VIEW.lef

A speed grade must drop into the chip floorplan with the same abstract, so the
macro's class, size and origin, every pin's direction, use and shapes (layer and
rectangle), and the obstruction layers and rectangles must match exactly.
Exit 0 when they match, 1 on a difference, 2 when a file can't be read.
"""
import sys


class Unreadable(Exception):
    pass


def parse_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    lines = [line.split("#")[0].strip() for line in text.splitlines()]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected one")
    entries = set()
    pin = None
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            section = "macro"
            entries.add(f"macro {words[1]}")
        elif key in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY") and section == "macro":
            entries.add(f"{key.lower()} {' '.join(words[1:])}")
        elif key == "PIN":
            pin = words[1]
            section = "pin"
            entries.add(f"pin {pin}")
        elif key in ("DIRECTION", "USE") and section == "pin":
            entries.add(f"pin {pin} {key.lower()} {words[1]}")
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("pin", "obs"):
            try:
                box = " ".join(f"{float(value):.4f}" for value in words[1:5])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable rectangle: {line}")
            if len(words) != 5 or layer is None:
                raise Unreadable(f"{path}:{number}: unreadable rectangle: {line}")
            owner = f"pin {pin}" if section == "pin" else "obs"
            entries.add(f"{owner} shape {layer} {box}")
        elif key == "END" and len(words) == 2 and section == "pin" and words[1] == pin:
            section = "macro"
            layer = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = "macro"
            layer = None
        elif key in ("POLYGON", "PATH"):
            raise Unreadable(f"{path}:{number}: {key} shapes are not compared: {line}")
    if not any(entry.startswith("size ") for entry in entries):
        raise Unreadable(f"{path}: no SIZE")
    return entries


def read_reference(path):
    try:
        first = open(path).readline()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if first.startswith("# lef summary"):
        entries = set()
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                entries.add(line.rstrip("\n"))
        return entries
    return parse_lef(path)


def pin_of(entry):
    words = entry.split()
    return words[1] if words[0] == "pin" else None


def main():
    args = sys.argv[1:]
    try:
        if len(args) == 3 and args[1] == "--summary":
            entries = parse_lef(args[0])
            with open(args[2], "w") as summary:
                summary.write("# lef summary: outline, pins and layers of a LEF abstract, written by\n")
                summary.write(f"# scripts/lef_compare.py --summary from {args[0]}\n")
                for entry in sorted(entries):
                    summary.write(entry + "\n")
            print(f"lef compare: summary of {len(entries)} entries written to {args[2]}")
            return 0
        if len(args) != 2:
            print(__doc__)
            return 2
        view = parse_lef(args[0])
        reference = read_reference(args[1])
    except Unreadable as error:
        print(f"lef compare: FAIL, cannot read {error}")
        return 2

    missing = sorted(reference - view)
    extra = sorted(view - reference)
    pins = lambda entries: {entry.split()[1] for entry in entries if entry.split()[:1] == ["pin"] and len(entry.split()) == 2}
    print(f"lef compare: {args[0]} against {args[1]}: {len(pins(view))} pins in the view, "
          f"{len(pins(reference))} in the reference")
    moved = sorted({pin_of(entry) for entry in missing + extra if pin_of(entry)})
    for entry in missing[:20]:
        print(f"FAIL only in the reference: {entry}")
    for entry in extra[:20]:
        print(f"FAIL only in the view: {entry}")
    if len(missing) + len(extra) > 40:
        print(f"FAIL ... {len(missing) + len(extra) - 40} more differences")
    if moved:
        print(f"FAIL pins that differ: {', '.join(moved[:20])}{' ...' if len(moved) > 20 else ''}")
    if missing or extra:
        print(f"lef compare: FAIL, {len(missing)} entries only in the reference, {len(extra)} only in the view")
        return 1
    print(f"lef compare: PASS, {len(view)} entries equal (outline, pins, layers)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
