"""scripts/drc_windows.py on made-up clips of a 40 x 30 um L die with its notch from
(20, 15) um on a 4 x 3 grid: full coverage passes, an unchecked window, a clip in the notch,
an empty folder and a clip without a window-sized layer fail; a clip whose window holds
layout only at its west side, with whole cells reaching into the western neighbour, and a
clip with a margin and wires across its east edge are placed at their own windows, and a
clip whose shapes lie further apart than two windows fails."""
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
