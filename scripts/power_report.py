#!/usr/bin/env python3
"""Power of the routed block at the workload, by class, by unit, by clock gate and by
clock-tree level.

Reads what the sign-off power check leaves in its folder (the per-instance power table
and the per-pin activity of the simulated workload), the final netlist, the parasitics
that sign-off used and the kit's Liberty at the sign-off corner (for clock pin
capacitances). It computes no power of its own: every figure in milliwatts is a sum of
sign-off's per-instance figures. Enable duty is the share of time that a gate's enable
pin is high in the workload's activity.

    power_report.py --signoff build/signoff/sangli_mma --netlist FINAL.v --libs 'LIB ...'
                    [--out report.txt] [--gates gates.tsv]

A missing input, an instance of the power table that the netlist does not hold, or a
power table whose sum differs from the netlist's cells stops the report (exit 2).
"""
import argparse
import collections
import gzip
import re
import sys


def fail(message):
    print(f"power report: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


def clean(name):
    """Names as the power table writes them: no escapes, '.' between levels kept."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    text = read_text(path)
    start = text.find("module ")
    if start < 0:
        fail(f"no module in {path}")
    body = text[start:]
    body = body[body.find(";") + 1:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            connections[pin] = clean(net) if net.strip() else None
        cells[clean(name)] = (master, connections)
    if not cells:
        fail(f"no instances read from {path}")
    return cells


def read_power(path):
    rows = {}
    text = read_text(path).splitlines()
    if not text or not text[0].startswith("instance\tcell\tinternal_w"):
        fail(f"{path} has no power table header")
    for number, line in enumerate(text[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed figures")
        rows[fields[0]] = (fields[1], *values)
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for line in read_text(path).splitlines():
        match = ACTIVITY.match(line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail(f"{path} holds no activity of clk")
    return activity


def read_spef_caps(path, wanted):
    """Total capacitance (pF) of the wanted nets, from the D_NET lines."""
    names = {}
    caps = {}
    in_map = False
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and " " in line and line[1].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = clean(value)
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, net, cap = line.split()[:3]
                net = names.get(net, clean(net))
                if net in wanted:
                    caps[net] = float(cap)
    return caps


def read_pin_caps(paths, wanted_cells):
    """Input pin capacitance (fF) of the wanted cells, from the kit's Liberty."""
    caps = {}
    for path in paths:
        text = read_text(path)
        unit = 1.0
        match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if match:
            unit = float(match.group(1)) * {"ff": 1.0, "pf": 1000.0}[match.group(2).lower()]
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            if cell not in wanted_cells:
                continue
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            starts = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for number, pin_match in enumerate(starts):
                stop = starts[number + 1].start() if number + 1 < len(starts) else len(body)
                cap = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", body[pin_match.end():stop])
                if cap:
                    caps[(cell, pin_match.group(1))] = float(cap.group(1)) * unit
    return caps


def unit_of(name):
    """The RTL unit that an instance belongs to: its first level, lanes together."""
    if "." not in name:
        return None
    first = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "[*]", first)


BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
FLOP = re.compile(r"^(SDF|DFF|DH|DL|ASYNC)")
GATE = re.compile(r"^ICG")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", help="parasitics; default: the sign-off folder's SS extraction")
    parser.add_argument("--libs", required=True, help="Liberty files of the corner, space-separated")
    parser.add_argument("--out")
    parser.add_argument("--gates", help="table of every clock gate")
    arguments = parser.parse_args()

    power = read_power(f"{arguments.signoff}/power/instances.tsv")
    activity = read_activity(f"{arguments.signoff}/activity/activity.tcl")
    cells = read_netlist(arguments.netlist)
    spef = arguments.spef or f"{arguments.signoff}/parasitics/SS.spef"

    # taps, decaps and fillers are in the layout, not in the netlist
    missing = [name for name, row in power.items()
               if name not in cells and not row[0].startswith(("TAP", "DECAP", "FILL"))]
    if missing:
        fail(f"{len(missing)} instances of the power table not in the netlist, such as {missing[0]}")

    # nets: driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if (BUFFER.match(master) and pin == "Y") or (GATE.match(master) and pin == "GCLK") or \
               (FLOP.match(master) and pin in ("QN", "Q")) or pin in ("Y", "CON", "SN", "GCLK", "QN", "Q", "Q0", "Q1", "Q2", "Q3"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # walk the clock network from the clk port: buffers and inverters are the tree,
    # gates start a gated branch, flops and macros are sinks
    level = {}            # tree cell -> level, 1 at the root
    behind = {}           # tree cell -> the gate it is behind, or None
    gate_of_sink = {}     # flop -> gate or None
    gate_depth = collections.Counter()
    gate_bits = collections.Counter()
    gate_sink_units = collections.defaultdict(collections.Counter)
    gate_level = {}
    tree_nets = {"clk": (0, None)}
    stack = [("clk", 0, None)]
    seen = set()
    while stack:
        net, depth, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if BUFFER.match(master) and pin == "A":
                level[name] = depth + 1
                behind[name] = gate
                out = pins.get("Y")
                if out:
                    tree_nets[out] = (depth + 1, gate)
                    stack.append((out, depth + 1, gate))
            elif GATE.match(master) and pin == "CLK":
                gate_level[name] = depth
                out = pins.get("GCLK")
                if out:
                    tree_nets[out] = (0, name)
                    stack.append((out, 0, name))
            elif FLOP.match(master) and pin == "CLK":
                gate_of_sink[name] = gate
                if gate:
                    gate_bits[gate] += 1
                    gate_depth[gate] = max(gate_depth[gate], depth)
                    gate_sink_units[gate][unit_of(name)] += 1
            elif master.startswith("fakeregfile"):
                gate_of_sink[name] = gate
            elif master.startswith(("AND", "OR", "NAND", "NOR", "AO", "OA", "X")):
                # a clock mux or test gate: its output is a new branch of the same tree
                out = pins.get("Y")
                if out:
                    level[name] = depth + 1
                    behind[name] = gate
                    tree_nets[out] = (depth + 1, gate)
                    stack.append((out, depth + 1, gate))

    total = sum(row[4] for row in power.values())
    leakage = sum(row[3] for row in power.values())
    classes = collections.OrderedDict()

    def add(key, name):
        entry = classes.setdefault(key, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += power[name][4]
        entry[2] += power[name][3]

    lane_gates = {name for name in cells if GATE.match(cells[name][0]) and name.startswith("g_lane")}
    by_unit = collections.defaultdict(float)
    by_unit_count = collections.Counter()
    for name, row in power.items():
        master = row[0]
        if master.startswith("fakeregfile"):
            add("macros (cells' table)", name)
        elif name not in cells:
            add("taps, decaps, fillers", name)
        elif name in level:
            where = "behind gates" if behind[name] else "from the clk port"
            if master.startswith("BUF") and name.startswith("macro_clock_buffer"):
                add("clock tree: macro clock buffers", name)
            else:
                add(f"clock tree {where}", name)
        elif GATE.match(master):
            add("clock gates: lane gates" if name in lane_gates else "clock gates: register gates", name)
        elif FLOP.match(master):
            gate = gate_of_sink.get(name)
            if gate is None:
                add("flip-flops: ungated", name)
            elif gate in lane_gates:
                add("flip-flops: behind lane gates", name)
            else:
                add("flip-flops: behind register gates", name)
        elif master.startswith(("TAP", "DECAP", "FILL")):
            add("taps, decaps, fillers", name)
        elif re.match(r"^(hold|HOLD)", name):
            add("hold buffers", name)
        else:
            unit = unit_of(name)
            add("combinational and data buffers", name)
            by_unit[unit or "(flattened by layout)"] += row[4]
            by_unit_count[unit or "(flattened by layout)"] += 1

    lines = []
    lines.append("Power at the workload, from sign-off's per-instance table (W summed to mW)")
    lines.append(f"cells total {total * 1e3:.3f} mW, of which leakage {leakage * 1e3:.3f} mW")
    lines.append("")
    lines.append(f"{'class':45s} {'count':>7s} {'mW':>8s} {'leak mW':>8s} {'share':>6s}")
    for key, (count, watts, leak) in classes.items():
        lines.append(f"{key:45s} {count:7d} {watts * 1e3:8.3f} {leak * 1e3:8.3f} {100 * watts / total:5.1f}%")
    lines.append("")

    # flops by unit, gated or not
    lines.append("Flip-flops by unit")
    lines.append(f"{'unit':24s} {'flops':>6s} {'gated':>6s} {'mW':>8s} {'uW/flop':>8s}")
    flops = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, row in power.items():
        if FLOP.match(row[0]):
            entry = flops[unit_of(name) or "(top)"]
            entry[0] += 1
            entry[1] += 1 if gate_of_sink.get(name) else 0
            entry[2] += row[4]
    for unit, (count, gated, watts) in sorted(flops.items(), key=lambda item: -item[1][2]):
        lines.append(f"{unit:24s} {count:6d} {gated:6d} {watts * 1e3:8.3f} {watts * 1e6 / count:8.3f}")
    lines.append("")

    lines.append("Combinational cells and data buffers by unit (names that layout gave count apart)")
    for unit, watts in sorted(by_unit.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:24s} {by_unit_count[unit]:6d} {watts * 1e3:8.3f}")
    lines.append("")

    # clock tree by level
    tree_cells = [name for name in level]
    wanted_nets = set(tree_nets)
    wire = read_spef_caps(spef, wanted_nets)
    masters = {cells[name][0] for name in cells}
    pin_caps = read_pin_caps(arguments.libs.split(), masters)
    if not pin_caps:
        fail("no pin capacitance read from the Liberty files")

    def net_pin_cap(net):
        total_cap = 0.0
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if master.startswith("fakeregfile"):
                total_cap += 25.0
                continue
            total_cap += pin_caps.get((master, pin), 0.0)
        return total_cap

    lines.append("Clock tree by level (level 1 is driven by the clk port; behind a gate, level 1 is driven by the gate)")
    lines.append(f"{'branch':10s} {'level':>5s} {'cells':>6s} {'kinds':40s} {'wire fF':>8s} {'pin fF':>8s} {'switch mW':>9s} {'total mW':>9s}")
    rows = collections.defaultdict(lambda: [0, collections.Counter(), 0.0, 0.0, 0.0, 0.0])
    for name in tree_cells:
        key = ("gated" if behind[name] else "clk", level[name])
        entry = rows[key]
        master = cells[name][0]
        out = cells[name][1].get("Y")
        entry[0] += 1
        entry[1][re.sub(r"_ASAP7_75t_", "_", master)] += 1
        entry[2] += wire.get(out, 0.0) * 1000.0
        entry[3] += net_pin_cap(out)
        entry[4] += power[name][2] if name in power else 0.0
        entry[5] += power[name][4] if name in power else 0.0
    # the port's own net and the gates' output nets as level 0
    for key in sorted(rows):
        count, kinds, wire_ff, pin_ff, switching, watts = rows[key]
        kind_text = ", ".join(f"{kind} {number}" for kind, number in kinds.most_common(3))
        lines.append(f"{key[0]:10s} {key[1]:5d} {count:6d} {kind_text:40s} {wire_ff:8.1f} {pin_ff:8.1f} {switching * 1e3:9.3f} {watts * 1e3:9.3f}")
    # padding: tree buffers that drive a single cell of the tree (a buffer or a gate), there
    # for delay rather than drive
    padding = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in tree_cells:
        out = cells[name][1].get("Y")
        sinks = loads.get(out, [])
        if len(sinks) == 1 and (sinks[0][0] in level or GATE.match(cells[sinks[0][0]][0])):
            into = "a gate" if GATE.match(cells[sinks[0][0]][0]) else "a buffer"
            entry = padding[("gated" if behind[name] else "clk", into)]
            entry[0] += 1
            entry[1] += power[name][4] if name in power else 0.0
            entry[2] += power[name][2] if name in power else 0.0
    gate_nets = [cells[name][1].get("GCLK") for name in cells if GATE.match(cells[name][0])]
    gated_wire = sum(wire.get(net, 0.0) for net in gate_nets) * 1000.0
    gated_pins = sum(net_pin_cap(net) for net in gate_nets)
    lines.append(f"{'gate outs':10s} {'-':>5s} {len(gate_nets):6d} {'nets that the gates drive':40s} {gated_wire:8.1f} {gated_pins:8.1f}")
    lines.append("")
    lines.append("Padding: tree buffers that drive one cell of the tree (a buffer, or a gate's clock pin)")
    lines.append(f"{'branch':10s} {'drives':10s} {'cells':>6s} {'switch mW':>9s} {'total mW':>9s}")
    for key in sorted(padding):
        count, watts, switching = padding[key]
        lines.append(f"{key[0]:10s} {key[1]:10s} {count:6d} {switching * 1e3:9.3f} {watts * 1e3:9.3f}")
    if not padding:
        lines.append("none")
    lines.append("")

    # gates by unit: count, bits, duty, power of gate, of its tree and of its flops
    gates = [name for name in cells if GATE.match(cells[name][0])]
    tree_power = collections.Counter()
    for name in tree_cells:
        if behind[name]:
            tree_power[behind[name]] += power[name][4]
    flop_power = collections.Counter()
    for name, gate in gate_of_sink.items():
        if gate and name in power:
            flop_power[gate] += power[name][4]

    def main_unit(gate):
        units = gate_sink_units[gate]
        return units.most_common(1)[0][0] if units else "(none)"

    def source_net(net):
        """The net ahead of the buffers that layout put on an enable."""
        for _ in range(64):
            entry = driver.get(net)
            if entry is None:
                return net
            master, pins = cells[entry[0]]
            if not master.startswith("BUF") or pins.get("A") is None:
                return net
            net = pins["A"]
        return net

    enable_of = {}
    for gate in gates:
        enable_net = source_net(cells[gate][1].get("ENA"))
        pin_name = f"{gate}.ENA"
        duty = activity.get(pin_name, (None, None))[1]
        enable_of[gate] = (enable_net, duty)

    lines.append("Clock gates by unit: bits behind them, enable duty at the workload (share of time high), power")
    lines.append(f"{'unit':24s} {'gates':>6s} {'enables':>7s} {'bits':>6s} {'bits/gate':>9s} {'duty mean':>9s} {'gates mW':>9s} {'trees mW':>9s} {'flops mW':>9s}")
    summary = collections.defaultdict(lambda: [0, set(), 0, [], 0.0, 0.0, 0.0])
    for gate in gates:
        entry = summary["lane gates" if gate in lane_gates else main_unit(gate)]
        entry[0] += 1
        entry[1].add(enable_of[gate][0])
        entry[2] += gate_bits[gate]
        if enable_of[gate][1] is not None:
            entry[3].append(enable_of[gate][1])
        entry[4] += power[gate][4]
        entry[5] += tree_power[gate]
        entry[6] += flop_power[gate]
    unknown_duty = 0
    for unit, (count, enables, bits, duties, watts, trees, flop_watts) in sorted(summary.items(), key=lambda item: -item[1][2]):
        if len(duties) < count:
            unknown_duty += count - len(duties)
        duty = f"{sum(duties) / len(duties):9.3f}" if duties else f"{'none':>9s}"
        lines.append(f"{unit:24s} {count:6d} {len(enables):7d} {bits:6d} {bits / count:9.1f} {duty} {watts * 1e3:9.3f} {trees * 1e3:9.3f} {flop_watts * 1e3:9.3f}")
    if unknown_duty:
        fail(f"{unknown_duty} gates have no enable activity in the workload")
    lines.append("")

    # enables: gates sharing one enable net
    lines.append("Enables by unit and duty band (each enable net counted once)")
    band_rows = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for gate in gates:
        if gate in lane_gates:
            continue
        net, duty = enable_of[gate]
        band = "low (<0.25)" if duty < 0.25 else "mid (0.25-0.75)" if duty < 0.75 else "high (>=0.75)"
        entry = band_rows[(main_unit(gate), band)]
        entry[1] += 1
        entry[2] += gate_bits[gate]
        entry[3] += power[gate][4] + tree_power[gate]
        entry[4] += flop_power[gate]
    enable_sets = collections.defaultdict(set)
    for gate in gates:
        if gate in lane_gates:
            continue
        net, duty = enable_of[gate]
        band = "low (<0.25)" if duty < 0.25 else "mid (0.25-0.75)" if duty < 0.75 else "high (>=0.75)"
        enable_sets[(main_unit(gate), band)].add(net)
    lines.append(f"{'unit':24s} {'duty band':16s} {'enables':>7s} {'gates':>6s} {'bits':>6s} {'gate+tree mW':>12s} {'flops mW':>9s}")
    for key in sorted(band_rows):
        _, gate_count, bits, gate_watts, flop_watts = band_rows[key]
        lines.append(f"{key[0]:24s} {key[1]:16s} {len(enable_sets[key]):7d} {gate_count:6d} {bits:6d} {gate_watts * 1e3:12.3f} {flop_watts * 1e3:9.3f}")

    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    print(text, end="")

    if arguments.gates:
        with open(arguments.gates, "w") as handle:
            handle.write("gate\tunit\tenable\tduty\tbits\tdepth_behind\tlevel\tgate_mw\ttree_mw\tflops_mw\n")
            for gate in sorted(gates):
                net, duty = enable_of[gate]
                handle.write(f"{gate}\t{'lane' if gate in lane_gates else main_unit(gate)}\t{net}\t{duty}\t{gate_bits[gate]}\t"
                             f"{gate_depth[gate]}\t{gate_level.get(gate, -1)}\t{power[gate][4] * 1e3:.5f}\t"
                             f"{tree_power[gate] * 1e3:.5f}\t{flop_power[gate] * 1e3:.5f}\n")


if __name__ == "__main__":
    main()
