"""Lists the windows that sign-off drc runs checked, from the clips in their drc folders,
and keeps a record of each draw from which coverage is counted.

usage: python drc_windows.py [--notch X Y] COLUMNS ROWS DRC_FOLDER [DRC_FOLDER ...]
       python drc_windows.py record --level LEVEL --seed SEED --count N --jobs J --seconds S
              [--again REASON] [--notch X Y] COLUMNS ROWS GDS DRAW_FOLDER RECORD
       python drc_windows.py coverage --count N [--recorded TABLE] [--notch X Y]
              COLUMNS ROWS RECORD [RECORD ...]

Each clip is placed on the COLUMNS x ROWS grid of the die by the span that all of its
shapes reach into (shapes of its window-sized layers): a clip keeps whole every cell and
wire that reaches into its window and a small margin, so the span runs from the leftmost
right edge to the rightmost left edge of its shapes, and likewise in y; the cell holds the
middle of that span. A clip whose span is wider than two windows stops the script.
DRC_WINDOWS_JOBS (default 1) sets how many clips are read side by side. Prints each
folder's windows as column:row, how many an earlier folder had checked too, and the count
of distinct windows.

With --notch X Y (um, the notch's inner corner of an L whose notch lies to the north-east),
the windows that lie wholly in the notch hold no layout: they are listed as empty, a clip
that falls on one stops the script, and the windows that hold layout but were in no
folder are listed as unchecked. Exit 1 if any is left unchecked.

record: writes RECORD for one finished draw, the folder that sign-off's run was given as
--out (its report.json and drc/window*.gds): the level, the seed ('default' for the draw
without --seed), the sha256 of GDS with its header dates blanked (the layout that the draw
read), the die's size, the drc check's verdict, the draw's wall time S and job count J, whether the seed was drawn before
(--again and why) and the draw's windows. Only a draw that passed with N clips on N
distinct windows gets a record: a failed draw, one with fewer or more clips, a missing or
unreadable report, or a clip that cannot be placed writes none and exits 1.

coverage: counts the windows from RECORD files alone. Each must be complete and name the
same level and GDS hash, pass, and hold N windows; seeds may not repeat, and at most 40
draws count. Prints each draw, the distinct windows after 1, 5, 10, 20, 30 and 40 draws,
and, with --notch, the empty and the unchecked windows (exit 1 if any is unchecked). With
--recorded TABLE (the CSV that scripts/build_compare.py --recorded reads), the records'
GDS hash must start with the digits recorded there for the level's 6_final.gds.
"""
import csv
import glob
import json
import math
import multiprocessing
import os
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from build_compare import gds_hash  # noqa: E402

MOST_DRAWS = 40
MILESTONES = (1, 5, 10, 20, 30, 40)
KEYS = ("level", "seed", "gds_sha256", "die", "verdict", "clips", "seconds", "jobs", "run", "windows")


def place(clip, columns, rows):
    """The clip's die size and its grid cell, or an error.

    Each shape in a clip reaches into the clip's window (with the small margin that the
    clip keeps around it), so the window spans from the leftmost right edge to the
    rightmost left edge of the shapes, and from the lowest top edge to the highest bottom
    edge; the middle of that span gives the cell."""
    layout = db.Layout()
    layout.read(clip)
    top = layout.top_cell()
    die = top.dbbox()
    size = (die.width(), die.height())
    step_x, step_y = die.width() / columns, die.height() / rows
    right = top_edge = math.inf
    left = bottom = -math.inf
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() >= die.width() / 4 or box.height() >= die.height() / 4:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape().dbbox().transformed(shapes.dtrans())
            right = min(right, shape.right)
            left = max(left, shape.left)
            top_edge = min(top_edge, shape.top)
            bottom = max(bottom, shape.bottom)
            shapes.next()
    if right == math.inf:
        return size, None, f"drc windows: {clip} has no window-sized layer"
    if left - right > 2 * step_x or bottom - top_edge > 2 * step_y:
        return size, None, (f"drc windows: {clip}: its shapes span {left - right:.2f} x "
                            f"{bottom - top_edge:.2f} um between their inner edges, more than one window")
    x, y = (right + left) / 2, (top_edge + bottom) / 2
    return size, (min(columns - 1, max(0, int(x / step_x))), min(rows - 1, max(0, int(y / step_y)))), None


def listing(cells):
    return " ".join(f"{c}:{r}" for c, r in sorted(cells, key=lambda cell: (cell[1], cell[0])))


def parse_cells(text):
    cells = []
    for word in text.split():
        column, _, row = word.partition(":")
        if not column.isdigit() or not row.isdigit():
            raise ValueError(f"'{word}' is not a window column:row")
        cells.append((int(column), int(row)))
    return cells


def empty_windows(notch, columns, rows, width, height):
    return {(c, r) for c in range(columns) for r in range(rows)
            if c * width / columns >= notch[0] - 1e-6 and r * height / rows >= notch[1] - 1e-6}


def place_folders(folders, columns, rows):
    """each folder's set of cells and the die size, or an error"""
    jobs = int(os.environ.get("DRC_WINDOWS_JOBS", "1"))
    clips_by_folder = []
    for folder in folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            return None, None, f"drc windows: no window*.gds in {folder}"
        clips_by_folder.append(clips)
    every_clip = [clip for clips in clips_by_folder for clip in clips]
    with multiprocessing.Pool(max(1, jobs)) as pool:
        placed = dict(zip(every_clip, pool.starmap(place, [(clip, columns, rows) for clip in every_clip])))
    die_size = None
    cells_by_folder = []
    for folder, clips in zip(folders, clips_by_folder):
        cells = set()
        for clip in clips:
            size, cell, error = placed[clip]
            if die_size is None:
                die_size = size
            elif abs(size[0] - die_size[0]) > 1e-3 or abs(size[1] - die_size[1]) > 1e-3:
                return None, None, (f"drc windows: {clip} has a die of {size[0]} x {size[1]} um, "
                                    f"not {die_size[0]} x {die_size[1]} um")
            if error:
                return None, None, error
            cells.add(cell)
        if len(cells) != len(clips):
            return None, None, f"drc windows: {folder}: {len(clips)} clips fall on {len(cells)} grid cells"
        cells_by_folder.append(cells)
    return cells_by_folder, die_size, None


def folders_main(args):
    notch = None
    if args[:1] == ["--notch"]:
        notch = (float(args[1]), float(args[2]))
        args = args[3:]
    if len(args) < 3:
        sys.exit(__doc__)
    columns, rows = int(args[0]), int(args[1])
    folders = args[2:]
    cells_by_folder, die_size, error = place_folders(folders, columns, rows)
    if error:
        sys.exit(error)
    seen = []
    for folder, cells in zip(folders, cells_by_folder):
        shared = sum(1 for cell in cells if any(cell in earlier for earlier in seen))
        print(f"drc windows: {folder}: {len(cells)} windows, {shared} of them checked before")
        print("  " + listing(cells))
        seen.append(cells)
    checked = set().union(*seen)
    if notch is None:
        print(f"drc windows: {len(checked)} of {columns * rows} windows checked in all")
        sys.exit(0)
    width, height = die_size
    empty = empty_windows(notch, columns, rows, width, height)
    drawn_empty = checked & empty
    if drawn_empty:
        sys.exit(f"drc windows: clips fall on windows wholly in the notch: {listing(drawn_empty)}")
    holding = columns * rows - len(empty)
    unchecked = {(c, r) for c in range(columns) for r in range(rows)} - empty - checked
    print(f"drc windows: {len(empty)} windows lie wholly in the notch from ({notch[0]}, {notch[1]}) um "
          f"and hold no layout: {listing(empty)}")
    print(f"drc windows: {len(checked)} of the {holding} windows that hold layout checked in all, "
          f"{len(unchecked)} unchecked" + (f": {listing(unchecked)}" if unchecked else ""))
    sys.exit(1 if unchecked else 0)


def options(args, names, flags=("--notch",)):
    """--name VALUE options (--notch takes two values) and the positional rest"""
    found, rest = {}, []
    index = 0
    while index < len(args):
        word = args[index]
        if word == "--notch":
            found["notch"] = (float(args[index + 1]), float(args[index + 2]))
            index += 3
        elif word.startswith("--") and word[2:] in names:
            if index + 1 >= len(args):
                sys.exit(f"drc windows: {word} needs a value")
            found[word[2:]] = args[index + 1]
            index += 2
        elif word.startswith("--"):
            sys.exit(f"drc windows: unknown option {word}")
        else:
            rest.append(word)
            index += 1
    return found, rest


def drc_check(report_path):
    """the drc check's entry of a sign-off report, or an error"""
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        return None, f"drc windows: no readable sign-off report: {error}"
    checks = report.get("checks") if isinstance(report, dict) else None
    if isinstance(checks, dict):
        checks = [dict(entry, name=name) if isinstance(entry, dict) else entry for name, entry in checks.items()]
    drc = [check for check in checks or [] if isinstance(check, dict) and check.get("name") == "drc"]
    if len(drc) != 1:
        return None, f"drc windows: {report_path} holds {len(drc)} drc checks, not one"
    return drc[0], None


def record_main(args):
    found, rest = options(args, ("level", "seed", "count", "jobs", "seconds", "again"))
    for name in ("level", "seed", "count", "jobs", "seconds"):
        if name not in found:
            sys.exit(f"drc windows: record needs --{name}\n" + __doc__)
    if len(rest) != 5:
        sys.exit(__doc__)
    columns, rows = int(rest[0]), int(rest[1])
    gds, folder, record = rest[2], Path(rest[3]), Path(rest[4])
    count = int(found["count"])
    seed = found["seed"]
    if seed != "default" and not seed.isdigit():
        sys.exit(f"drc windows: seed '{seed}' is neither 'default' nor a number")
    check, error = drc_check(folder / "report.json")
    if error:
        sys.exit(error + f" (draw {seed}: no record written)")
    status = str(check.get("status", "")).upper()
    items = [item for item in check.get("items") or [] if isinstance(item, dict)]
    passed = sum(1 for item in items if str(item.get("status", "")).lower() == "pass")
    summary = f"{passed} of {len(items)} items passed"
    failed = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in items
                       if str(item.get("status", "")).lower() != "pass")
    if status != "PASS" or not items or failed:
        sys.exit(f"drc windows: draw {seed} did not pass: drc {status or 'without a status'}, {summary}"
                 f"{': ' + failed if failed else ''} (no record written)")
    drawn = [note for note in check.get("notes") or [] if isinstance(note, str) and " windows; " in note
             and note.startswith("the deck ran on ")]
    if len(drawn) != 1 or not drawn[0].startswith(f"the deck ran on {count} of "):
        sys.exit(f"drc windows: draw {seed}: the report does not say that the deck ran on {count} windows "
                 f"({drawn[0] if drawn else 'no such note'}; no record written)")
    summary += f"; {drawn[0].split(';')[0]}"
    clips = sorted(glob.glob(str(folder / "drc" / "window*.gds")))
    if len(clips) != count:
        sys.exit(f"drc windows: draw {seed} has {len(clips)} clips, not the draw's {count} (no record written)")
    cells_by_folder, die_size, error = place_folders([str(folder / "drc")], columns, rows)
    if error:
        sys.exit(error + f" (draw {seed}: no record written)")
    cells = cells_by_folder[0]
    if "notch" in found:
        drawn_empty = cells & empty_windows(found["notch"], columns, rows, *die_size)
        if drawn_empty:
            sys.exit(f"drc windows: clips fall on windows wholly in the notch: {listing(drawn_empty)}")
    try:
        digest, _ = gds_hash(gds)
    except (OSError, ValueError) as error:
        sys.exit(f"drc windows: cannot hash {gds}: {error}")
    lines = [
        f"# drc draw record, written by scripts/drc_windows.py record from the draw's folder;",
        f"# coverage is counted from these records (scripts/drc_windows.py coverage)",
        f"level: {found['level']}",
        f"seed: {seed}",
        f"gds_sha256: {digest}",
        f"die: {die_size[0]:.3f} x {die_size[1]:.3f} um",
        f"verdict: {status} drc: {summary}",
        f"clips: {len(clips)} of {count}",
        f"seconds: {round(float(found['seconds']))}",
        f"jobs: {found['jobs']}",
        f"run: again: {found['again']}" if found.get("again") else "run: first",
        f"windows: {listing(cells)}",
    ]
    record.parent.mkdir(parents=True, exist_ok=True)
    record.write_text("\n".join(lines) + "\n")
    print(f"drc windows: draw {seed} of {found['level']}: {len(cells)} windows, record {record}")


def read_record(path):
    fields = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        key, colon, value = line.partition(":")
        if not colon or key not in KEYS or key in fields:
            raise ValueError(f"{path}:{number}: unread line '{line}'")
        fields[key] = value.strip()
    missing = [key for key in KEYS if key not in fields]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return fields


def seed_order(seed):
    return (-1, 0) if seed == "default" else (0, int(seed))


def recorded_gds(table, level):
    with open(table, newline="") as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))
                if row.get("level") == level and row.get("file") == "6_final.gds"]
    if len(rows) != 1:
        sys.exit(f"drc windows: {table} records {len(rows)} GDS hashes for {level}, not one")
    return rows[0]["sha256"].lower(), rows[0].get("run", "")


def coverage_main(args):
    found, rest = options(args, ("count", "recorded"))
    if "count" not in found or len(rest) < 3:
        sys.exit(__doc__)
    count = int(found["count"])
    columns, rows = int(rest[0]), int(rest[1])
    draws = []
    for path in rest[2:]:
        try:
            fields = read_record(path)
            cells = parse_cells(fields["windows"])
        except (OSError, ValueError) as error:
            sys.exit(f"drc windows: {error}")
        if not fields["verdict"].startswith("PASS drc: "):
            sys.exit(f"drc windows: {path}: the draw did not pass ({fields['verdict']})")
        if fields["clips"] != f"{count} of {count}" or len(set(cells)) != count or len(cells) != count:
            sys.exit(f"drc windows: {path}: {len(set(cells))} windows and clips {fields['clips']}, "
                     f"not the draw's {count}")
        if any(c >= columns or r >= rows for c, r in cells):
            sys.exit(f"drc windows: {path}: a window lies off the {columns} x {rows} grid")
        if fields["seed"] != "default" and not fields["seed"].isdigit():
            sys.exit(f"drc windows: {path}: seed '{fields['seed']}'")
        draws.append((path, fields, set(cells)))
    levels = {fields["level"] for _, fields, _ in draws}
    hashes = {fields["gds_sha256"] for _, fields, _ in draws}
    dies = {fields["die"] for _, fields, _ in draws}
    if len(levels) != 1 or len(hashes) != 1 or len(dies) != 1:
        sys.exit(f"drc windows: the records name {len(levels)} levels, {len(hashes)} GDS hashes and "
                 f"{len(dies)} die sizes, not one each")
    level, digest = levels.pop(), hashes.pop()
    try:
        width, _, height = dies.pop().removesuffix(" um").partition(" x ")
        die = (float(width), float(height))
    except ValueError:
        sys.exit("drc windows: the records' die size is not 'W x H um'")
    seeds = [fields["seed"] for _, fields, _ in draws]
    repeated = sorted({seed for seed in seeds if seeds.count(seed) > 1}, key=seed_order)
    if repeated:
        sys.exit(f"drc windows: seeds recorded more than once: {' '.join(repeated)}")
    if len(draws) > MOST_DRAWS:
        sys.exit(f"drc windows: {len(draws)} draws recorded, more than the {MOST_DRAWS} that count")
    if "recorded" in found:
        digits, run = recorded_gds(found["recorded"], level)
        if not digest.startswith(digits):
            sys.exit(f"drc windows: the draws read GDS {digest[:16]}, not the release build's {digits} ({run})")
        print(f"drc windows: {level}: every draw read the GDS recorded for its release build, "
              f"sha256 {digest[:16]} ({run})")
    draws.sort(key=lambda draw: seed_order(draw[1]["seed"]))
    seen = set()
    after = []
    for number, (path, fields, cells) in enumerate(draws, start=1):
        shared = len(cells & seen)
        seen |= cells
        note = "" if fields["run"] == "first" else f", {fields['run']}"
        print(f"drc windows: {level} draw {fields['seed']}: {len(cells)} windows, {shared} of them checked "
              f"before, {fields['seconds']} s at {fields['jobs']} jobs{note}")
        print("  " + listing(cells))
        if number in MILESTONES:
            after.append(f"{len(seen)} after {number}")
    print(f"drc windows: distinct windows {', '.join(after)} draws" + ("" if len(draws) in MILESTONES else
          f", {len(seen)} after {len(draws)}"))
    if "notch" not in found:
        print(f"drc windows: {len(seen)} of {columns * rows} windows checked in all")
        return 0
    notch = found["notch"]
    empty = empty_windows(notch, columns, rows, *die)
    if seen & empty:
        sys.exit(f"drc windows: records hold windows wholly in the notch: {listing(seen & empty)}")
    holding = columns * rows - len(empty)
    unchecked = {(c, r) for c in range(columns) for r in range(rows)} - empty - seen
    print(f"drc windows: {len(empty)} windows lie wholly in the notch from ({notch[0]}, {notch[1]}) um "
          f"and hold no layout: {listing(empty)}")
    print(f"drc windows: {len(seen)} of the {holding} windows that hold layout checked in all, "
          f"{len(unchecked)} unchecked" + (f": {listing(unchecked)}" if unchecked else ""))
    return 1 if unchecked else 0


if __name__ == "__main__":
    if sys.argv[1:2] == ["record"]:
        record_main(sys.argv[2:])
    elif sys.argv[1:2] == ["coverage"]:
        sys.exit(coverage_main(sys.argv[2:]))
    else:
        folders_main(sys.argv[1:])
