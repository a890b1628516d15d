"""scripts/build_compare.py on small made-up results folders: equal builds pass with other
header dates, and a changed DEF, netlist or GDS body, a missing file or a broken GDS fail."""
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "build_compare.py"


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def gds(year, width=1000):
    dates = struct.pack(">12H", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
    return b"".join([
        record(0x00, 0x02, struct.pack(">H", 600)),          # HEADER
        record(0x01, 0x02, dates),                            # BGNLIB
        record(0x02, 0x06, b"LIB\0"),                         # LIBNAME
        record(0x05, 0x02, dates),                            # BGNSTR
        record(0x06, 0x06, b"TOP\0"),                         # STRNAME
        record(0x08, 0x00),                                   # BOUNDARY
        record(0x0D, 0x02, struct.pack(">H", 1)),             # LAYER
        record(0x10, 0x03, struct.pack(">10i", 0, 0, width, 0, width, 10, 0, 10, 0, 0)),
        record(0x11, 0x00),                                   # ENDEL
        record(0x07, 0x00),                                   # ENDSTR
        record(0x04, 0x00),                                   # ENDLIB
    ])


def results(folder, year=2025, width=1000, netlist="module top; endmodule\n", gds_bytes=None):
    folder.mkdir(parents=True)
    (folder / "6_final.def").write_text("DESIGN top ;\nEND DESIGN\n")
    (folder / "6_final.v").write_text(netlist)
    (folder / "6_final.gds").write_bytes(gds(year, width) if gds_bytes is None else gds_bytes)
    return folder


def compare(reference, build):
    run = subprocess.run([sys.executable, str(SCRIPT), str(reference), str(build)],
                         capture_output=True, text=True)
    return run.returncode, run.stdout


def test_equal_builds_pass_with_other_dates(tmp_path):
    code, out = compare(results(tmp_path / "a", year=2025), results(tmp_path / "b", year=2026))
    assert code == 0, out
    assert "PASS" in out and "2 header records blanked" in out


def test_changed_gds_body_fails(tmp_path):
    code, out = compare(results(tmp_path / "a"), results(tmp_path / "b", width=1001))
    assert code == 1 and "DIFFERS 6_final.gds" in out


def test_changed_netlist_fails(tmp_path):
    code, out = compare(results(tmp_path / "a"), results(tmp_path / "b", netlist="module top2; endmodule\n"))
    assert code == 1 and "DIFFERS 6_final.v" in out


def test_changed_def_fails(tmp_path):
    build = results(tmp_path / "b")
    (build / "6_final.def").write_text("DESIGN top ;\nDIEAREA ( 0 0 ) ( 1 1 ) ;\nEND DESIGN\n")
    code, out = compare(results(tmp_path / "a"), build)
    assert code == 1 and "DIFFERS 6_final.def" in out


def test_missing_file_fails(tmp_path):
    build = results(tmp_path / "b")
    (build / "6_final.v").unlink()
    code, out = compare(results(tmp_path / "a"), build)
    assert code == 1 and "MISSING 6_final.v" in out


def test_broken_gds_cannot_pass(tmp_path):
    code, out = compare(results(tmp_path / "a"), results(tmp_path / "b", gds_bytes=gds(2025)[:-7]))
    assert code == 2 and "FAIL" in out


def recorded(table, level, build):
    run = subprocess.run([sys.executable, str(SCRIPT), "--recorded", str(table), level, str(build)],
                         capture_output=True, text=True)
    return run.returncode, run.stdout


def table(path, level, folder, change=None):
    """a hash table for LEVEL from FOLDER's files, with one recorded hash changed"""
    sys.path.insert(0, str(ROOT / "scripts"))
    import build_compare
    rows = ["# made by the test", "level,file,sha256,run"]
    for name, (digest, _) in build_compare.hashes(folder).items():
        if name == change:
            digest = ("0" if digest[0] != "0" else "1") + digest[1:]
        rows.append(f"{level},{name},{digest[:16]},run 0")
    path.write_text("\n".join(rows) + "\n")
    return path


def test_recorded_hashes_pass_with_other_dates(tmp_path):
    hashes = table(tmp_path / "t.csv", "lvl", results(tmp_path / "a", year=2025))
    code, out = recorded(hashes, "lvl", results(tmp_path / "b", year=2026))
    assert code == 0, out
    assert "build compare: PASS" in out and "recorded" in out


def test_recorded_hash_differs_fails(tmp_path):
    for name in ("6_final.def", "6_final.v", "6_final.gds"):
        hashes = table(tmp_path / f"{name}.csv", "lvl", results(tmp_path / f"a{name}"), change=name)
        code, out = recorded(hashes, "lvl", results(tmp_path / f"b{name}"))
        assert code == 1, out
        assert f"DIFFERS {name}" in out


def test_recorded_level_missing_fails(tmp_path):
    hashes = table(tmp_path / "t.csv", "lvl", results(tmp_path / "a"))
    code, out = recorded(hashes, "other", results(tmp_path / "b"))
    assert code == 2
    assert "0 of 3 files recorded for level 'other'" in out
