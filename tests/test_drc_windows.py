"""scripts/drc_windows.py on made-up clips of a 40 x 30 um L die with its notch from
(20, 15) um on a 4 x 3 grid: full coverage passes, an unchecked window, a clip in the notch,
an empty folder and a clip without a window-sized layer fail; a clip whose window holds
layout only at its west side, with whole cells reaching into the western neighbour, and a
clip with a margin and wires across its east edge are placed at their own windows, and a
clip whose shapes lie further apart than two windows fails. Draw records: a passed draw
with its full clip count gets one; a failed draw, a short draw, a draw without a report and
one whose report names another window count get none; coverage is counted from records
alone and refuses a record of a failed or short draw, a repeated seed, another layout's GDS
hash, an unread or missing line, more than 40 draws and a GDS hash other than the release
build's."""
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "drc_windows.py"


def clip(folder, index, column, row, window=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    outline = layout.layer(235, 0)
    top.shapes(outline).insert(db.DBox(0, 0, 40, 30))
    if window:
        shapes = layout.layer(19, 0)
        top.shapes(shapes).insert(db.DBox(column * 10 + 2, row * 10 + 2, column * 10 + 8, row * 10 + 8))
    folder.mkdir(parents=True, exist_ok=True)
    layout.write(str(folder / f"window{index}.gds"))


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


# windows wholly in the notch: columns 2 and 3 of rows 2 (x >= 20, y >= 20)
LAYOUT = [(c, r) for r in range(3) for c in range(4) if not (c >= 2 and r >= 2)]


def draws(tmp_path, cells_by_draw):
    folders = []
    for number, cells in enumerate(cells_by_draw):
        folder = tmp_path / f"seed{number}"
        for index, (column, row) in enumerate(cells):
            clip(folder, index, column, row)
        folders.append(folder)
    return folders


def test_full_coverage_passes(tmp_path):
    folders = draws(tmp_path, [LAYOUT[:5], LAYOUT[4:]])
    result = run("--notch", 20, 15, 4, 3, *folders)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 windows lie wholly in the notch" in result.stdout
    assert "2:2 3:2" in result.stdout
    assert "10 of the 10 windows that hold layout checked in all, 0 unchecked" in result.stdout


def test_unchecked_window_fails(tmp_path):
    folders = draws(tmp_path, [LAYOUT[:-1]])
    result = run("--notch", 20, 15, 4, 3, *folders)
    assert result.returncode == 1
    assert "1 unchecked: 1:2" in result.stdout


def test_clip_in_notch_fails(tmp_path):
    folders = draws(tmp_path, [LAYOUT + [(3, 2)]])
    result = run("--notch", 20, 15, 4, 3, *folders)
    assert result.returncode != 0
    assert "wholly in the notch: 3:2" in result.stderr


def test_empty_folder_fails(tmp_path):
    (tmp_path / "none").mkdir()
    result = run("--notch", 20, 15, 4, 3, tmp_path / "none")
    assert result.returncode != 0
    assert "no window*.gds" in result.stderr


def test_clip_without_window_fails(tmp_path):
    clip(tmp_path / "bad", 0, 0, 0, window=False)
    result = run(4, 3, tmp_path / "bad")
    assert result.returncode != 0
    assert "no window-sized layer" in result.stderr


def test_without_notch_counts_all(tmp_path):
    folders = draws(tmp_path, [LAYOUT[:3]])
    result = run(4, 3, *folders)
    assert result.returncode == 0
    assert "3 of 12 windows checked in all" in result.stdout


def edge_clip(folder, index, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 40, 30))
    for layer, box in enumerate(boxes, start=1):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(*box))
    folder.mkdir(parents=True, exist_ok=True)
    layout.write(str(folder / f"window{index}.gds"))


def test_edge_window_placed_at_its_own_cell(tmp_path):
    # window 1:1 (x 10 to 20) holds layout only from x 10 to 12; three cells reach back into
    # window 0:1, so the median of the layers' centres (x 9.25) lies in 0:1; all four shapes
    # overlap 1:1, three overlap 0:1
    boxes = [(7, 12, 11.5, 18), (7.5, 12, 11, 18), (8, 12, 10.5, 18), (11, 12, 12, 18)]
    edge_clip(tmp_path / "edge", 0, boxes)
    clip(tmp_path / "edge", 1, 0, 1)
    result = run(4, 3, tmp_path / "edge")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 windows, 0 of them checked before" in result.stdout
    assert "0:1 1:1" in result.stdout


def test_window_with_margin_placed_at_its_own_cell(tmp_path):
    # window 1:1 (x 10 to 20, y 10 to 20) clipped with a margin of 0.5 um: shapes reach
    # 0.4 um into the margin on every side, and twelve wires start in the east margin and
    # run into 2:1, so more shapes overlap 2:1 than 1:1
    boxes = [(9.6, 10.2, 12, 12), (18, 18, 20.4, 20.4), (9.6, 9.6, 10.4, 19)]
    boxes += [(20.1, 11 + k * 0.5, 25 + k, 11.2 + k * 0.5) for k in range(12)]
    edge_clip(tmp_path / "margin", 0, boxes)
    result = run(4, 3, tmp_path / "margin")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  1:1" in result.stdout


def test_clip_wider_than_two_windows_fails(tmp_path):
    edge_clip(tmp_path / "wide", 0, [(1, 12, 3, 18), (35, 12, 37, 18)])
    result = run(4, 3, tmp_path / "wide")
    assert result.returncode != 0
    assert "more than one window" in result.stderr


# draw records: scripts/drc_windows.py record and coverage

def report(folder, status="pass", items=("pass", "pass", "pass"), drawn=None):
    """a sign-off report of a drc draw as its run folder holds it"""
    import json
    folder.mkdir(parents=True, exist_ok=True)
    notes = ["black boxes with no layout, taken as their LEF pins: macro"]
    if drawn is not None:
        notes.append(f"the deck ran on {drawn} of the die's 12 windows; --seed draws others")
    check = {"status": status, "seconds": 1.0, "notes": notes,
             "items": [{"name": f"item{k}", "status": s, "text": f"item {k} {s}"} for k, s in enumerate(items)]}
    (folder / "report.json").write_text(json.dumps({"verdict": "PARTIAL", "checks": {"drc": check}}))


def gds_file(path):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.create_cell("TOP").shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 40, 30))
    layout.write(str(path))
    return path


def draw_folder(tmp_path, name, cells, status="pass", items=("pass", "pass", "pass"), drawn=None):
    folder = tmp_path / name
    for index, (column, row) in enumerate(cells):
        clip(folder / "drc", index, column, row)
    report(folder, status, items, len(cells) if drawn is None else drawn)
    return folder


def record(tmp_path, folder, seed, count, *extra):
    out = tmp_path / "records" / f"{seed}.txt"
    gds = gds_file(tmp_path / "final.gds")
    result = run("record", "--level", "lvl", "--seed", seed, "--count", count, "--jobs", 4, "--seconds", 12,
                 *extra, "--notch", 20, 15, 4, 3, gds, folder, out)
    return result, out


def test_record_of_a_passed_draw(tmp_path):
    folder = draw_folder(tmp_path, "d0", LAYOUT[:5])
    result, out = record(tmp_path, folder, "default", 5)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    assert "level: lvl\nseed: default\n" in text
    assert "die: 40.000 x 30.000 um" in text
    assert "verdict: PASS drc: 3 of 3 items passed; the deck ran on 5 of the die's 12 windows" in text
    assert "clips: 5 of 5\nseconds: 12\njobs: 4\nrun: first\n" in text
    assert "windows: 0:0 1:0 2:0 3:0 0:1\n" in text


def test_record_refuses_a_failed_draw(tmp_path):
    folder = draw_folder(tmp_path, "d0", LAYOUT[:5], status="fail", items=("pass", "pass", "fail"))
    result, out = record(tmp_path, folder, "3", 5)
    assert result.returncode == 1
    assert "draw 3 did not pass: drc FAIL, 2 of 3 items passed: item2: item 2 fail" in result.stderr
    assert not out.exists()


def test_record_refuses_a_short_draw(tmp_path):
    # a draw cut off before its last clips: four clips where the die's draw has five
    folder = draw_folder(tmp_path, "d0", LAYOUT[:4], drawn=5)
    result, out = record(tmp_path, folder, "4", 5)
    assert result.returncode == 1
    assert "draw 4 has 4 clips, not the draw's 5" in result.stderr
    assert not out.exists()


def test_record_refuses_a_draw_without_report(tmp_path):
    folder = draw_folder(tmp_path, "d0", LAYOUT[:5])
    (folder / "report.json").unlink()
    result, out = record(tmp_path, folder, "5", 5)
    assert result.returncode == 1
    assert "no readable sign-off report" in result.stderr
    assert not out.exists()


def test_record_refuses_another_window_count(tmp_path):
    folder = draw_folder(tmp_path, "d0", LAYOUT[:5], drawn=6)
    result, out = record(tmp_path, folder, "6", 5)
    assert result.returncode == 1
    assert "does not say that the deck ran on 5 windows" in result.stderr


def test_record_of_a_draw_made_again(tmp_path):
    folder = draw_folder(tmp_path, "d0", LAYOUT[:5])
    result, out = record(tmp_path, folder, "7", 5, "--again", "the first run timed out")
    assert result.returncode == 0, result.stderr
    assert "run: again: the first run timed out" in out.read_text()


def records(tmp_path, cells_by_seed):
    outs = []
    for seed, cells in cells_by_seed:
        result, out = record(tmp_path, draw_folder(tmp_path, f"d{seed}", cells), seed, len(cells))
        assert result.returncode == 0, result.stderr
        outs.append(out)
    return outs


def coverage(count, *paths, recorded=None):
    extra = ["--recorded", recorded] if recorded else []
    return run("coverage", "--count", count, *extra, "--notch", 20, 15, 4, 3, *paths)


def test_coverage_from_records(tmp_path):
    outs = records(tmp_path, [("default", LAYOUT[:5]), ("1", LAYOUT[5:]), ("2", LAYOUT[3:8])])
    result = coverage(5, *outs)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "lvl draw default: 5 windows, 0 of them checked before, 12 s at 4 jobs" in result.stdout
    assert "lvl draw 2: 5 windows, 5 of them checked before" in result.stdout
    assert "distinct windows 5 after 1 draws, 10 after 3" in result.stdout
    assert "10 of the 10 windows that hold layout checked in all, 0 unchecked" in result.stdout


def test_coverage_lists_unchecked(tmp_path):
    outs = records(tmp_path, [("default", LAYOUT[:5])])
    result = coverage(5, *outs)
    assert result.returncode == 1
    assert "5 unchecked: 1:1 2:1 3:1 0:2 1:2" in result.stdout


def test_coverage_refuses_a_record_of_a_failed_or_short_draw(tmp_path):
    outs = records(tmp_path, [("default", LAYOUT[:5]), ("1", LAYOUT[5:])])
    text = outs[1].read_text()
    outs[1].write_text(text.replace("verdict: PASS", "verdict: FAIL"))
    result = coverage(5, *outs)
    assert result.returncode == 1 and "the draw did not pass" in result.stderr
    outs[1].write_text(text.replace("windows: 1:1 2:1 3:1 0:2 1:2", "windows: 1:1 2:1 3:1 0:2"))
    result = coverage(5, *outs)
    assert result.returncode == 1 and "4 windows and clips 5 of 5, not the draw's 5" in result.stderr


def test_coverage_refuses_repeats_other_layouts_and_unread_lines(tmp_path):
    outs = records(tmp_path, [("default", LAYOUT[:5]), ("1", LAYOUT[5:])])
    text = outs[1].read_text()
    outs[1].write_text(text.replace("seed: 1", "seed: default"))
    assert "seeds recorded more than once: default" in coverage(5, *outs).stderr
    outs[1].write_text(text.replace("gds_sha256: ", "gds_sha256: 0"))
    assert "2 GDS hashes" in coverage(5, *outs).stderr
    outs[1].write_text(text + "extra: 1\n")
    assert "unread line 'extra: 1'" in coverage(5, *outs).stderr
    outs[1].write_text(text.replace("jobs: 4\n", ""))
    assert "no jobs" in coverage(5, *outs).stderr


def test_coverage_holds_the_recorded_gds(tmp_path):
    outs = records(tmp_path, [("default", LAYOUT[:5]), ("1", LAYOUT[5:])])
    digest = outs[0].read_text().split("gds_sha256: ")[1][:16]
    table = tmp_path / "builds.csv"
    table.write_text(f"level,file,sha256,run\nlvl,6_final.gds,{digest},run 0\n")
    assert coverage(5, *outs, recorded=table).returncode == 0
    table.write_text("level,file,sha256,run\nlvl,6_final.gds,0000000000000000,run 0\n")
    result = coverage(5, *outs, recorded=table)
    assert result.returncode == 1 and "not the release build's 0000000000000000" in result.stderr


def test_coverage_counts_at_most_40_draws(tmp_path):
    outs = records(tmp_path, [("default", LAYOUT[:5])])
    text = outs[0].read_text()
    for seed in range(1, 41):
        path = outs[0].parent / f"{seed}.txt"
        path.write_text(text.replace("seed: default", f"seed: {seed}"))
        outs.append(path)
    result = coverage(5, *outs)
    assert result.returncode == 1 and "41 draws recorded, more than the 40 that count" in result.stderr
