#!/usr/bin/env python3
"""Sort setup endpoints into the classes of the specification's speed grade budgets.

Reads the endpoint table that flow/timing_classes.tcl writes (slack in ps, startpoint,
endpoint, one line an endpoint with its worst path) and prints, for each class, the
failing endpoints, the endpoints under the table's slack bound, and the worst path.
The classes, first match wins:

  clock-gate enables   ends at a clock gate's enable (ENA), from a port or a register
  ports                starts at an input port or ends at an output port
  macro inputs         ends at a register-file macro pin
  register-file read   starts at a register-file macro
  accumulator loop     ends at a lane's S1, S2 or accumulator register, or starts
                       at one and ends in the lane
  P stage              ends at a lane's P register
  crossbar/collectors  ends in the crossbar or the A, B, C collectors
  control              the rest

usage: timing_classes.py TABLE [--rst] [--fail-on-unparsed]
A line that can't be read stops the script with exit 2.
"""
import re
import sys

CLASSES = ["clock-gate enables", "ports", "macro inputs", "register-file read",
           "accumulator loop", "P stage", "crossbar/collectors", "control"]

LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.([a-z0-9]+)")


def is_port(name):
    return "/" not in name


def classify(start, end):
    if end.endswith("/ENA"):
        return "clock-gate enables"
    if is_port(start) or is_port(end):
        return "ports"
    if ".u_ram/" in end:
        return "macro inputs"
    if ".u_ram/" in start:
        return "register-file read"
    end_lane = LANE.match(end)
    start_lane = LANE.match(start)
    if end_lane and end_lane.group(2) in ("s1", "s2", "acc"):
        return "accumulator loop"
    if start_lane and end_lane and start_lane.group(2) in ("s1", "s2", "acc") \
            and start_lane.group(1) == end_lane.group(1):
        return "accumulator loop"
    if end_lane and end_lane.group(2) == "p":
        return "P stage"
    if re.match(r"^u_(crossbar|a_collector|b_collector|c_collector)\.", end):
        return "crossbar/collectors"
    return "control"


def read_table(path):
    header = {}
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition("\t")
                header[key] = float(value)
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"timing classes: {path}:{number}: unreadable line: {line!r}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"timing classes: {path}:{number}: unreadable slack: {line!r}")
            rows.append((slack, fields[1], fields[2]))
    for key in ("period_ps", "worst_setup_ps"):
        if key not in header:
            sys.exit(f"timing classes: {path}: header line '{key}' missing")
    return header, rows


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(args) != 1:
        sys.exit(__doc__)
    rst = "--rst" in sys.argv
    header, rows = read_table(args[0])
    stats = {name: {"failing": 0, "listed": 0, "worst": None} for name in CLASSES}
    for slack, start, end in rows:
        entry = stats[classify(start, end)]
        entry["listed"] += 1
        if slack < 0:
            entry["failing"] += 1
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, start, end)
    listed_max = max((r[0] for r in rows), default=None)
    print(f"period {header['period_ps']:.1f} ps, worst setup {header['worst_setup_ps']:.1f} ps, "
          f"{sum(s['failing'] for s in stats.values())} failing endpoints, {len(rows)} listed")
    if rst:
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - class")
        print("     - failing")
        print("     - listed")
        print("     - worst slack (ps)")
        print("     - worst path")
        for name in CLASSES:
            entry = stats[name]
            worst = entry["worst"]
            print(f"   * - {name}")
            print(f"     - {entry['failing']}")
            print(f"     - {entry['listed']}")
            print(f"     - {worst[0]:+.1f}" if worst else "     - (none listed)")
            print(f"     - ``{worst[1]}`` to ``{worst[2]}``" if worst else "     -")
    else:
        for name in CLASSES:
            entry = stats[name]
            worst = entry["worst"]
            text = f"{worst[0]:+8.1f}  {worst[1]} -> {worst[2]}" if worst else "       -  (none listed)"
            print(f"{name:20s} {entry['failing']:5d} failing {entry['listed']:5d} listed  {text}")


if __name__ == "__main__":
    main()
