#!/usr/bin/env python3
"""Compare a rebuilt layout with a reference build of the same level.

    python3 scripts/build_compare.py REFERENCE_RESULTS BUILD_RESULTS

Each folder is a flow results folder (.../results/asap7/sangli_mma/base). The final
DEF and netlist must be equal byte for byte. The GDS is compared with the dates of its
library and structure headers (BGNLIB, BGNSTR) blanked, since the writer stamps the time
of the run there; every other record must be equal. Prints one line a file and exits 1
if any file differs or is missing, 2 on a GDS that cannot be read.
"""
import hashlib
import struct
import sys
from pathlib import Path

BYTE_FOR_BYTE = ("6_final.def", "6_final.v")
GDS = "6_final.gds"
# record types whose 24 data bytes are two dates
DATED = {0x01, 0x05}  # BGNLIB, BGNSTR


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_hash(path):
    """sha256 of the GDS stream with the header dates blanked, and the count of dated records"""
    digest = hashlib.sha256()
    dated = 0
    data = Path(path).read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            if length == 0 and not data[offset:].strip(b"\0"):
                break  # padding after ENDLIB
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED and length == 28:
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        offset += length
        if kind == 0x04:  # ENDLIB
            break
    return digest.hexdigest(), dated


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2].strip())
        return 2
    reference, build = Path(argv[1]), Path(argv[2])
    differ = 0
    for name in BYTE_FOR_BYTE + (GDS,):
        old, new = reference / name, build / name
        if not old.is_file() or not new.is_file():
            print(f"MISSING {name}: {old if not old.is_file() else new}")
            differ += 1
            continue
        if name == GDS:
            try:
                (old_hash, old_dated), (new_hash, new_dated) = gds_hash(old), gds_hash(new)
            except ValueError as error:
                print(f"FAIL {error}")
                return 2
            same = old_hash == new_hash
            how = f"with the dates of {new_dated} header records blanked"
        else:
            old_hash, new_hash = file_hash(old), file_hash(new)
            same = old_hash == new_hash
            how = "byte for byte"
        print(f"{'same' if same else 'DIFFERS'} {name} {how} (sha256 {new_hash[:16]})")
        differ += not same
    print(f"build compare: {'PASS' if not differ else 'FAIL'}, {differ} of 3 files differ or are missing")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
