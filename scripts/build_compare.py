#!/usr/bin/env python3
"""Compare a rebuilt layout with a reference build of the same level, or with the hashes
that a run recorded for a release build.

    python3 scripts/build_compare.py REFERENCE_RESULTS BUILD_RESULTS
    python3 scripts/build_compare.py --recorded TABLE LEVEL BUILD_RESULTS

Each folder is a flow results folder (.../results/asap7/sangli_mma/base). The final
DEF and netlist must be equal byte for byte. The GDS is compared with the dates of its
library and structure headers (BGNLIB, BGNSTR) blanked, since the writer stamps the time
of the run there; every other record must be equal. Prints one line a file and exits 1
if any file differs or is missing, 2 on a GDS that cannot be read.

With --recorded, TABLE is a CSV file with the columns level, file, sha256 and run: the
leading hex digits of each file's hash as a run recorded them for LEVEL's release build
(the GDS's with the header dates blanked). Each of the three files must have one row, and
its hash must start with the recorded digits (at least 16).
"""
import csv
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


def hashes(folder):
    """each file's sha256 (the GDS's with its header dates blanked) and how it was taken"""
    found = {}
    for name in BYTE_FOR_BYTE + (GDS,):
        path = folder / name
        if not path.is_file():
            found[name] = (None, f"missing: {path}")
        elif name == GDS:
            digest, dated = gds_hash(path)
            found[name] = (digest, f"with the dates of {dated} header records blanked")
        else:
            found[name] = (file_hash(path), "byte for byte")
    return found


def recorded(table, level, build):
    rows = {}
    with open(table, newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            if row.get("level") != level:
                continue
            name, digits = row.get("file", ""), (row.get("sha256") or "").lower()
            if name not in BYTE_FOR_BYTE + (GDS,) or len(digits) < 16 \
                    or any(c not in "0123456789abcdef" for c in digits) or name in rows:
                print(f"FAIL {table}: bad or repeated row for {level}: {row}")
                return 2
            rows[name] = (digits, row.get("run", ""))
    if len(rows) != 3:
        print(f"FAIL {table}: {len(rows)} of 3 files recorded for level '{level}'")
        return 2
    try:
        found = hashes(build)
    except ValueError as error:
        print(f"FAIL {error}")
        return 2
    differ = 0
    for name in BYTE_FOR_BYTE + (GDS,):
        digits, run = rows[name]
        digest, how = found[name]
        if digest is None:
            print(f"MISSING {name}: {how}")
            differ += 1
            continue
        same = digest.startswith(digits)
        print(f"{'same' if same else 'DIFFERS'} {name} {how}: sha256 {digest[:16]}, "
              f"recorded {digits[:16]} ({run})")
        differ += not same
    print(f"build compare: {'PASS' if not differ else 'FAIL'}, {differ} of 3 files differ from "
          f"the hashes recorded for {level} or are missing")
    return 1 if differ else 0


def main(argv):
    if len(argv) == 5 and argv[1] == "--recorded":
        return recorded(argv[2], argv[3], Path(argv[4]))
    if len(argv) != 3:
        print("\n".join(__doc__.strip().splitlines()[3:5]))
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
