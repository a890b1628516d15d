#!/usr/bin/env python3
"""Spoiled copies of the platform's technology LEF and KLayout files.

tests/checks/own/spoil_platform.py DERIVED_PLATFORM FOLDER
"""

import re
import shutil
import sys
from pathlib import Path


def copy(source, target):
    for pattern in ("lef/*tech*.lef", "KLayout/*"):
        for path in source.glob(pattern):
            (target / path.parent.name).mkdir(parents=True, exist_ok=True)
            shutil.copy(path, target / path.relative_to(source))
    return next(target.glob("lef/*tech*.lef"))


def main():
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])

    # M2's spacing one nanometre wider
    lef = copy(source, folder / "spacing_changed")
    text = lef.read_text()
    block = re.search(r"(?ms)^LAYER M2\n.*?^END M2\n", text)
    spaced, count = re.subn(r"(\n\s*SPACING )0\.018( ;)", r"\g<1>0.019\g<2>", block.group(0), count=1)
    if not count:
        sys.exit("spoil: no SPACING 0.018 in LAYER M2")
    lef.write_text(text.replace(block.group(0), spaced))

    # M6 taken out with the layers above M7
    lef = copy(source, folder / "m6_removed")
    text = lef.read_text()
    block = re.search(r"(?ms)^LAYER M6\n.*?^END M6\n", text)
    if not block:
        sys.exit("spoil: no LAYER M6")
    lef.write_text(text.replace(block.group(0), ""))
    print(f"spoil: copies of {source} in {folder}")


if __name__ == "__main__":
    main()
