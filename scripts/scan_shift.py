#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a netlist and check that it
comes out after exactly the chain's length, with the chain's polarity, under the
test settings that the chain description states.

scripts/scan_shift.py --netlist NETLIST.v --chains DESCRIPTION.scan [--work DIR]

The description is the hand-off view of the chains, a STIL file. Its flop
order and polarities are also held against the chains traced in the netlist.
"""

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CHAINS = 16
CLOCK = "clk"
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
BENCH = PROJECT / "tb" / "scan" / "scan_shift_tb.sv"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("RVT", "LVT", "SLVT")
BENCH_MODELS = ("ICGx1_ASAP7_75t_R.v", "ICGx2_ASAP7_75t_R.v", "fakeregfile_128x64.v")


class CannotRun(Exception):
    pass


def bare(name):
    return name.strip().replace("\\", "")


# STIL reading

token_pattern = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<punctuation>[{};=!])
  | (?P<word>[^\s{};="'!]+)
""", re.X | re.S)


class Statement:
    def __init__(self, words, line, block=None):
        self.words = words
        self.line = line
        self.block = block

    @property
    def keyword(self):
        return self.words[0] if self.words else ""


def tokens(path, text):
    position = 0
    line = 1
    while position < len(text):
        match = token_pattern.match(text, position)
        if not match:
            raise CannotRun(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield kind, match.group(), line
        line += match.group().count("\n")
        position = match.end()


def parse_block(path, stream, closed):
    """Statements up to the closing brace (or the end of the file at the top)."""
    statements = []
    words = []
    first = None
    for kind, value, line in stream:
        if first is None:
            first = line
        if kind == "annotation":
            if words != ["Ann"]:
                raise CannotRun(f"{path}:{line}: an annotation outside an Ann statement")
            statements.append(Statement(["Ann", value[2:-2].strip()], first))
            words, first = [], None
        elif value == ";" and kind == "punctuation":
            if not words:
                raise CannotRun(f"{path}:{line}: an empty statement")
            statements.append(Statement(words, first))
            words, first = [], None
        elif value == "{" and kind == "punctuation":
            if not words:
                raise CannotRun(f"{path}:{line}: a block without a name")
            statements.append(Statement(words, first, parse_block(path, stream, True)))
            words, first = [], None
        elif value == "}" and kind == "punctuation":
            if words or not closed:
                where = "after an unfinished statement" if words else "without a block"
                raise CannotRun(f"{path}:{line}: '}}' {where}")
            return statements
        elif kind == "string":
            words.append(value[1:-1])
        else:
            words.append(value)
    if closed or words:
        raise CannotRun(f"{path}: the file ends inside a {'block' if closed else 'statement'}")
    return statements


def fail(path, statement, message):
    raise CannotRun(f"{path}:{statement.line}: {message}")


def only(path, statements, keyword, where):
    found = [statement for statement in statements if statement.keyword == keyword]
    if len(found) != 1:
        raise CannotRun(f"{path}: {where} holds {len(found)} {keyword} statements, not one")
    return found[0]


def expect(path, statement, count, block=False):
    if len(statement.words) != count or (statement.block is not None) != block:
        fail(path, statement, f"cannot read '{' '.join(statement.words)}'")
    return statement.words[1:]


def nanoseconds(path, statement, text):
    match = re.fullmatch(r"'\s*(\d+(?:\.\d+)?)\s*(ps|ns|us)\s*'", text)
    if not match:
        fail(path, statement, f"cannot read the time {text}")
    return float(match.group(1)) * {"ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]


def assignments(path, statements, signals, groups, where):
    """{signal: wave character} of the assignments in a V or C block."""
    values = {}
    for statement in statements:
        if statement.keyword == "Ann":
            continue
        if len(statement.words) != 3 or statement.words[1] != "=" or statement.block is not None:
            fail(path, statement, f"cannot read '{' '.join(statement.words)}' in {where}")
        target, _, value = statement.words
        members = groups.get(target, [target] if target in signals else None)
        if members is None:
            fail(path, statement, f"{where} sets {target}, which is no signal")
        if len(value) != len(members):
            fail(path, statement, f"{where} gives {target} {len(value)} values for {len(members)} signals")
        for member, character in zip(members, value):
            values[member] = character
    return values


def read_description(path):
    text = Path(path).read_text()
    if not re.match(r"(\s|//[^\n]*)*STIL\s", text):
        raise CannotRun(f"{path}: not a STIL file, no 'STIL 1.0' statement at the top")
    top = parse_block(path, tokens(path, text), False)
    if not top or top[0].words[:2] != ["STIL", "1.0"]:
        raise CannotRun(f"{path}: no 'STIL 1.0' statement at the top")
    sections = {}
    for statement in top[1:]:
        if statement.block is None or statement.keyword not in (
                "Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "Procedures", "MacroDefs"):
            fail(path, statement, f"unexpected statement '{' '.join(statement.words)}'")
        if statement.keyword in sections:
            fail(path, statement, f"a second {statement.keyword} block")
        sections[statement.keyword] = statement
    for name in ("Signals", "SignalGroups", "ScanStructures", "Timing", "Procedures", "MacroDefs"):
        if name not in sections:
            raise CannotRun(f"{path}: no {name} block")

    # signals and groups
    signals = {}
    for statement in sections["Signals"].block:
        if len(statement.words) != 2 or statement.words[1] not in ("In", "Out", "InOut"):
            fail(path, statement, f"cannot read the signal '{' '.join(statement.words)}'")
        for attribute in statement.block or []:
            if attribute.words not in (["ScanIn"], ["ScanOut"]):
                fail(path, attribute, f"unexpected signal attribute '{' '.join(attribute.words)}'")
        if statement.words[0] in signals:
            fail(path, statement, f"signal {statement.words[0]} is declared twice")
        signals[statement.words[0]] = statement.words[1]
    groups = {}
    for statement in sections["SignalGroups"].block:
        if len(statement.words) != 3 or statement.words[1] != "=" or not statement.words[2].startswith("'"):
            fail(path, statement, f"cannot read the group '{' '.join(statement.words)}'")
        members = [name.strip() for name in statement.words[2][1:-1].split("+")]
        for name in members:
            if not re.fullmatch(r'"[^"]+"', name) or name[1:-1] not in signals:
                fail(path, statement, f"group {statement.words[0]} names {name}, which is no signal")
        if statement.words[0] in groups or statement.words[0] in signals:
            fail(path, statement, f"group {statement.words[0]} is declared twice")
        groups[statement.words[0]] = [name[1:-1] for name in members]

    chains = [read_chain(path, statement, signals) for statement in sections["ScanStructures"].block]
    if not chains:
        raise CannotRun(f"{path}: no ScanChain in ScanStructures")
    settings = read_settings(path, sections, signals, groups)
    return chains, settings


def read_chain(path, statement, signals):
    if len(statement.words) != 2 or statement.keyword != "ScanChain" or statement.block is None:
        fail(path, statement, f"cannot read '{' '.join(statement.words)}' in ScanStructures")
    name = statement.words[1]
    where = f"chain {name}"
    body = statement.block
    for inner in body:
        if inner.keyword not in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanEnable",
                                 "ScanMasterClock", "ScanCells", "Ann"):
            fail(path, inner, f"unexpected '{inner.keyword}' in {where}")
    length = expect(path, only(path, body, "ScanLength", where), 2)[0]
    inversion = expect(path, only(path, body, "ScanInversion", where), 2)[0]
    if not length.isdigit() or inversion not in ("0", "1"):
        fail(path, statement, f"{where} has length {length} and inversion {inversion}")
    ports = {}
    for keyword in ("ScanIn", "ScanOut", "ScanEnable", "ScanMasterClock"):
        ports[keyword] = expect(path, only(path, body, keyword, where), 2)[0]
        if ports[keyword] not in signals:
            fail(path, statement, f"{where}: {keyword} {ports[keyword]} is no signal")
    scan_in = re.fullmatch(r"scan_in\[(\d+)\]", ports["ScanIn"])
    scan_out = re.fullmatch(r"scan_out\[(\d+)\]", ports["ScanOut"])
    if not scan_in or not scan_out:
        fail(path, statement, f"{where} runs from {ports['ScanIn']} to {ports['ScanOut']}")

    # a '!' ahead of a cell inverts the bit between the cell before (or ScanIn) and it
    cells = only(path, body, "ScanCells", where)
    flops = []
    polarities = []
    polarity = 0
    words = cells.words[1:]
    for position, word in enumerate(words):
        if word == "!":
            if position + 1 == len(words) or words[position + 1] == "!":
                fail(path, cells, f"{where} has a '!' that no cell follows")
            polarity ^= 1
            continue
        flops.append(bare(word))
        polarities.append(polarity)
    if not flops:
        fail(path, cells, f"{where} lists no cells")
    return {"name": name, "in": int(scan_in.group(1)), "out": int(scan_out.group(1)), "length": int(length),
            "inversion": int(inversion), "enable": ports["ScanEnable"], "clock": ports["ScanMasterClock"],
            "flops": flops, "polarities": polarities}


def read_settings(path, sections, signals, groups):
    # waveforms of the one table
    tables = [statement for statement in sections["Timing"].block if statement.keyword == "WaveformTable"]
    if len(tables) != 1 or len(tables[0].words) != 2 or tables[0].block is None:
        raise CannotRun(f"{path}: Timing holds {len(tables)} waveform tables, not one")
    table = tables[0]
    where = f"waveform table {table.words[1]}"
    period_line = only(path, table.block, "Period", where)
    period = nanoseconds(path, period_line, expect(path, period_line, 2)[0])
    waves = {}
    for statement in table.block:
        if statement.keyword in ("Period", "Ann"):
            continue
        if statement.words != ["Waveforms"] or statement.block is None:
            fail(path, statement, f"unexpected '{' '.join(statement.words)}' in {where}")
        for target in statement.block:
            members = groups.get(target.keyword, [target.keyword] if target.keyword in signals else None)
            if len(target.words) != 1 or target.block is None or members is None:
                fail(path, target, f"cannot read the waveforms of '{' '.join(target.words)}'")
            for shape in target.block:
                if len(shape.words) != 1 or shape.block is None:
                    fail(path, shape, f"cannot read the waveform '{' '.join(shape.words)}'")
                characters = shape.keyword
                events = []
                for event in shape.block:
                    if len(event.words) != 2 or event.block is not None:
                        fail(path, event, f"cannot read the event '{' '.join(event.words)}'")
                    at = nanoseconds(path, event, event.words[0])
                    kinds = event.words[1].split("/")
                    if len(kinds) not in (1, len(characters)):
                        fail(path, event, f"{len(kinds)} events for the {len(characters)} characters {characters}")
                    events.append((at, kinds))
                for number, character in enumerate(characters):
                    wave = [(at, kinds[number] if len(kinds) > 1 else kinds[0]) for at, kinds in events]
                    for member in members:
                        waves[(member, character)] = wave

    # procedures and the test_setup macro
    procedures = {}
    for section, names in (("Procedures", ("load_unload", "capture")), ("MacroDefs", ("test_setup",))):
        for statement in sections[section].block:
            if statement.keyword not in names or statement.keyword in procedures:
                fail(path, statement, f"unexpected or repeated '{statement.keyword}' in {section}")
            if len(statement.words) != 1 or statement.block is None:
                fail(path, statement, f"cannot read '{' '.join(statement.words)}' in {section}")
            procedures[statement.keyword] = statement
    for name in ("load_unload", "capture", "test_setup"):
        if name not in procedures:
            raise CannotRun(f"{path}: no {name} procedure")
    shift = read_procedure(path, procedures["load_unload"], signals, groups, table.words[1])
    capture = read_procedure(path, procedures["capture"], signals, groups, table.words[1])
    setup = read_procedure(path, procedures["test_setup"], signals, groups, table.words[1])
    for label, values, needed in (("load_unload", shift["condition"], (TEST_MODE, SCAN_ENABLE, CLOCK)),
                                  ("capture", capture["condition"], (TEST_MODE, SCAN_ENABLE, CLOCK)),
                                  ("test_setup", setup["vectors"], (TEST_MODE, SCAN_ENABLE, CLOCK))):
        for signal in needed:
            if signal not in values:
                raise CannotRun(f"{path}: {label} does not set {signal}")
            if values[signal] not in ("0", "1"):
                raise CannotRun(f"{path}: {label} sets {signal} to '{values[signal]}', not 0 or 1")
    for label, found in (("load_unload", shift), ("capture", capture), ("test_setup", setup)):
        for values in [found["condition"], found["vectors"]] + found["shift"]:
            for signal, character in values.items():
                if character != "#" and (signal, character) not in waves:
                    raise CannotRun(f"{path}: {label} gives {signal} '{character}', which has no waveform")
    if len(shift["shift"]) != 1:
        raise CannotRun(f"{path}: load_unload shifts with {len(shift['shift'])} vectors, not one")
    return {"period": period, "waves": waves, "signals": signals, "groups": groups, "shift": shift,
            "capture": capture, "setup": setup}


def read_procedure(path, statement, signals, groups, table):
    name = statement.keyword
    found = {"condition": {}, "vectors": {}, "shift": []}
    wave_tables = []
    for inner in statement.block:
        if inner.keyword == "Ann":
            continue
        if inner.keyword == "W":
            wave_tables += expect(path, inner, 2)
        elif inner.words == ["C"] and inner.block is not None:
            found["condition"].update(assignments(path, inner.block, signals, groups, f"{name} C"))
        elif inner.words == ["V"] and inner.block is not None:
            found["vectors"].update(assignments(path, inner.block, signals, groups, f"{name} V"))
        elif inner.words == ["Shift"] and inner.block is not None:
            for vector in inner.block:
                if vector.words != ["V"] or vector.block is None:
                    fail(path, vector, f"unexpected '{' '.join(vector.words)}' in the shift of {name}")
                found["shift"].append(assignments(path, vector.block, signals, groups, f"{name} Shift V"))
        else:
            fail(path, inner, f"unexpected '{' '.join(inner.words)}' in {name}")
    if wave_tables != [table]:
        fail(path, statement, f"{name} uses the waveform tables {wave_tables}, not {table}")
    return found


def shift_timing(settings, chains):
    """Clock edge, input change and strobe in the test cycle, held to what the bench does."""
    period = settings["period"]
    waves = settings["waves"]
    vector = settings["shift"]["shift"][0]
    clock_wave = waves.get((CLOCK, vector.get(CLOCK, "")))
    if vector.get(CLOCK) is None or clock_wave is None:
        raise CannotRun(f"the shift vector pulses no {CLOCK} with a defined waveform")
    if [kind for _, kind in clock_wave] != ["D", "U"] or clock_wave[0][0] != 0:
        raise CannotRun(f"{CLOCK} in shift is {clock_wave}, not low at 0 ns and rising after")
    rise = clock_wave[1][0]

    # The bench drives clk low for the first half of each cycle and changes scan_in and samples
    # scan_out at the falling edge, which is equivalent only for this frame.
    if abs(rise - period / 2) > 1e-6:
        raise CannotRun(f"{CLOCK} rises at {rise:g} ns of a {period:g} ns cycle; the bench can only rise at half")
    for chain in chains:
        for signal, characters, role in ((f"scan_in[{chain['in']}]", "01", "input"),
                                         (f"scan_out[{chain['out']}]", "LH", "strobe")):
            for character in characters:
                wave = waves.get((signal, character))
                if wave is None:
                    raise CannotRun(f"no waveform for {signal} '{character}'")
                times = [at for at, kind in wave if kind in ("D", "U", "L", "H")]
                if len(times) != 1 or not (times[0] == 0 if role == "input" else 0 <= times[0] < rise):
                    raise CannotRun(f"the {role} of {signal} '{character}' at {times} ns does not fit a shift "
                                    f"rising at {rise:g} ns")
        if chain["clock"] != CLOCK or chain["enable"] != SCAN_ENABLE:
            raise CannotRun(f"chain {chain['name']} shifts on {chain['clock']} with {chain['enable']}, "
                            f"the bench on {CLOCK} with {SCAN_ENABLE}")
    for chain in chains:
        for signal in (f"scan_in[{chain['in']}]", f"scan_out[{chain['out']}]"):
            if vector.get(signal) != "#":
                raise CannotRun(f"the shift vector takes no data on {signal}")
    return rise


# netlist

instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\)\s*;", re.M)


def read_netlist(path):
    text = Path(path).read_text()
    if not re.search(r"^\s*module\s+sangli_mma\b", text, re.M):
        raise CannotRun(f"{path}: no module sangli_mma")
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", text, re.M))
    masters = {}
    pinless = set()
    scan_flops = set()
    clashes = []
    for match in instance_pattern.finditer(text):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters[master] = masters.get(master, 0) + 1
        if not pins.strip():
            pinless.add(master)
        if master.startswith("SDF"):
            scan_flops.add(bare(name))
        if name in nets:
            clashes.append(match)
    return text, masters, pinless, scan_flops, clashes


# chains in the netlist

repeater_pattern = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def netlist_chains(text, chains):
    """Each chain as the netlist wires it: from scan_in through buffers, inverters and
    flops (SI in, QN out) to a scan_out bit. Per chain, the flops, the polarity of each
    flop's bit against scan_in, the polarity at the end and the end, or why the walk stopped."""
    loads = {}
    outputs = {}
    for match in instance_pattern.finditer(text):
        master, name, body = match.groups()
        pins = {pin: bare(net) for pin, net in pin_pattern.findall(body)}
        if master.startswith("SDF"):
            outputs[bare(name)] = pins.get("QN", "")
            loads.setdefault(pins.get("SI", ""), []).append(("flop", bare(name)))
        elif repeater_pattern.match(master) and "A" in pins and "Y" in pins:
            loads.setdefault(pins["A"], []).append(("inverter" if "INV" in master else "buffer", pins["Y"]))
    for left, right in assign_pattern.findall(text):
        loads.setdefault(bare(right), []).append(("buffer", bare(left)))

    def step(net):
        found = []
        stack = [(net, 0)]
        while stack:
            current, inversions = stack.pop()
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append((current, inversions))
            for kind, item in loads.get(current, []):
                if kind == "flop":
                    found.append((item, inversions))
                else:
                    stack.append((item, inversions + (kind == "inverter")))
        return found

    traced = {}
    for chain in chains:
        flops = []
        polarities = []
        polarity = 0
        net = f"scan_in[{chain['in']}]"
        end = None
        while end is None:
            found = step(net)
            if not found:
                end = f"no scan input from net {net}"
                break
            if len(found) > 1:
                end = f"{len(found)} scan inputs ({', '.join(item for item, _ in found[:3])}) from net {net}"
                break
            item, inversions = found[0]
            polarity ^= inversions % 2
            if item.startswith("scan_out["):
                end = item
            elif item in flops or len(flops) > len(outputs):
                end = f"a loop back to {item}"
            else:
                flops.append(item)
                polarities.append(polarity)
                polarity ^= 1
                net = outputs[item]
        traced[chain["in"]] = {"flops": flops, "polarities": polarities, "inversion": polarity, "end": end}
    return traced


def compare_chain(chain, traced):
    """Differences between a chain as described and as wired, as FAIL lines."""
    label = f"chain {chain['in']:2d}"
    found = []
    if traced["end"] != f"scan_out[{chain['out']}]":
        found.append(f"{label} order: the netlist chain from scan_in[{chain['in']}] reaches {traced['end']} "
                     f"after {len(traced['flops'])} flops")
    described, wired = chain["flops"], traced["flops"]
    moved = [number for number in range(max(len(described), len(wired)))
             if number >= len(described) or number >= len(wired) or described[number] != wired[number]]
    if moved:
        first = moved[0]
        found.append(f"{label} order: {len(moved)} of {len(described)} cells differ from the netlist, first cell "
                     f"{first}: {described[first] if first < len(described) else '(none)'} in the description, "
                     f"{wired[first] if first < len(wired) else '(none)'} in the netlist")
    flipped = [number for number, (a, b) in enumerate(zip(chain["polarities"], traced["polarities"])) if a != b]
    if flipped:
        first = flipped[0]
        found.append(f"{label} polarity: {len(flipped)} of {len(described)} cells given the wrong polarity, "
                     f"first cell {first} ({described[first]}) given {chain['polarities'][first]}, "
                     f"wired {traced['polarities'][first]}")
    if traced["end"] == f"scan_out[{chain['out']}]" and chain["inversion"] != traced["inversion"]:
        found.append(f"{label} polarity: ScanInversion {chain['inversion']}, wired {traced['inversion']} "
                     f"at scan_out[{chain['out']}]")
    return found


# shift cone

pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
net_pattern = re.compile(r"\\\S+|[^{},\s]+")
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


def directions(files):
    found = {}
    for path in files:
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", Path(path).read_text(), re.M | re.S):
            pins = {}
            for kind, rest in re.findall(r"^\s*(input|output)\b(.*)$", match.group(2), re.M):
                rest = re.sub(r"\b(wire|reg|logic)\b|\[[^]]*\]", " ", rest)
                for name in re.findall(r"[A-Za-z_]\w*", rest.split(";")[0].split(")")[0]):
                    pins[name] = kind
            found[match.group(1)] = pins
    return found


def shift_cone(text, models):
    """The netlist cut down to what shifting uses: every flop with the cones of its
    SI, SE and CLK pins, the cones of other cells those reach, and scan_out."""
    instances = []
    drivers = {}
    for match in instance_pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_pattern.findall(nets) for pin, nets in pin_pattern.findall(body)}
        if master not in models:
            raise CannotRun(f"no model for {master}")
        for pin, nets in pins.items():
            if models[master].get(pin) == "output":
                for net in nets:
                    drivers[net] = len(instances)
        instances.append((match, master, pins))
    assigned = dict(assign_pattern.findall(text))

    # trace back from the scan pins; a flop's D pin is never followed
    wanted = [f"scan_out[{index}]" for index in range(CHAINS)]
    keep = set()
    for number, (_, master, pins) in enumerate(instances):
        if master.startswith("SDF"):
            keep.add(number)
            wanted += [net for pin in ("SI", "SE", "CLK") for net in pins.get(pin, [])]
    seen = set()
    while wanted:
        net = wanted.pop()
        if net in seen or not net:
            continue
        seen.add(net)
        if net in assigned:
            wanted.append(assigned[net])
        number = drivers.get(net)
        if number is None or number in keep:
            continue
        keep.add(number)
        _, master, pins = instances[number]
        wanted += [net for pin, nets in pins.items() if models[master].get(pin) == "input" for net in nets]

    pieces = []
    position = 0
    for number, (match, master, pins) in enumerate(instances):
        pieces.append(text[position:match.start()])
        position = match.end()
        if number not in keep:
            continue
        statement = match.group(0)
        if master.startswith("SDF"):
            statement = re.sub(r"\.D\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".D(1'b0)", statement, count=1)
        pieces.append(statement)
    pieces.append(text[position:])
    return "".join(pieces), len(keep), len(instances)


# simulation models

def cell_models(platform, work):
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(Path(platform, "lib", "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise CannotRun(f"no {group} {flavour} TT Liberty in {platform}/lib/NLDM")
            libraries.append(found[0])
    target = work / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {target}"], work / "cells.log", 300)
    return target


def run(command, log, limit):
    with open(log, "w") as channel:
        try:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran over {limit} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(True)[-15:])
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", default=str(PROJECT / "build" / "checks_own" / "scan_shift"))
    parser.add_argument("--platform", default=str(PROJECT / "build" / "platform" / "asap7_m7"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--whole", action="store_true", help="simulate the whole netlist, not only the shift cone")
    options = parser.parse_args()

    start = time.time()
    print(f"scan shift: {options.netlist}, chains from {options.chains}")
    try:
        failed = check(options)
    except CannotRun as problem:
        print(f"scan shift: cannot run: {problem}")
        print("scan shift: FAIL")
        return 2
    except Exception as problem:
        print(f"scan shift: cannot run: {type(problem).__name__}: {problem}")
        print("scan shift: FAIL")
        raise
    print(f"scan shift: {time.time() - start:.0f} s, {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def check(options):
    for path in (options.netlist, options.chains):
        if not Path(path).is_file():
            raise CannotRun(f"{path} is missing")
    work = Path(options.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    chains, settings = read_description(options.chains)
    pairs = sorted((chain["in"], chain["out"]) for chain in chains)
    if pairs != [(index, index) for index in range(CHAINS)]:
        raise CannotRun(f"the chains run from scan_in to scan_out {pairs[:4]}..., not from each of the "
                        f"{CHAINS} bits to the scan_out bit of the same index")
    rise = shift_timing(settings, chains)
    text, masters, pinless, scan_flops, clashes = read_netlist(options.netlist)

    # settings
    shift = settings["shift"]["condition"]
    capture = settings["capture"]["condition"]
    setup = settings["setup"]["vectors"]
    print(f"description: shift on {CLOCK} at {settings['period']:g} ns, rising edge at {rise:g} ns; "
          f"{TEST_MODE} {setup[TEST_MODE]} from test_setup on; "
          f"{SCAN_ENABLE} {shift[SCAN_ENABLE]} in shift, {capture[SCAN_ENABLE]} in capture")
    problems = []
    if not setup[TEST_MODE] == shift[TEST_MODE] == capture[TEST_MODE]:
        problems.append(f"{TEST_MODE} is {setup[TEST_MODE]} in test_setup, {shift[TEST_MODE]} in shift "
                        f"and {capture[TEST_MODE]} in capture, not held")
    if shift[SCAN_ENABLE] == capture[SCAN_ENABLE]:
        problems.append(f"{SCAN_ENABLE} is {shift[SCAN_ENABLE]} in both shift and capture")

    # the description against the netlist
    listed = {}
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {chain['in']} states {chain['length']} flops and lists {len(chain['flops'])}")
        for flop in chain["flops"]:
            listed[flop] = listed.get(flop, 0) + 1
    twice = [flop for flop, count in listed.items() if count > 1]
    missing = [flop for flop in listed if flop not in scan_flops]
    unlisted = [flop for flop in scan_flops if flop not in listed]
    print(f"description: {len(chains)} chains, {len(listed)} flops listed, {len(scan_flops)} scan flops "
          f"in the netlist, {len(missing)} not in it, {len(unlisted)} unlisted, {len(twice)} listed twice")
    for label, names in (("not in the netlist", missing), ("unlisted", unlisted), ("listed twice", twice)):
        if names:
            problems.append(f"{len(names)} flops {label}, such as {', '.join(sorted(names)[:3])}")
    lengths = [chain["length"] for chain in chains]
    print(f"description: lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops in all")
    if max(lengths) > 1.1 * min(lengths):
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} lie more than 10% apart")

    # order and polarity of every cell against the chains traced in the netlist
    traced = netlist_chains(text, chains)
    mismatches = [line for chain in chains for line in compare_chain(chain, traced[chain["in"]])]
    print(f"netlist: {sum(len(item['flops']) for item in traced.values())} flops traced on {len(traced)} chains, "
          f"differences from the description: {len(mismatches)}")

    # models: Liberty functions for the cells, the bench's own for the clock gate and macro
    cells = cell_models(options.platform, work)
    bench_models = [PROJECT / "tb" / "models" / model for model in BENCH_MODELS]
    models = directions([cells] + bench_models)
    stubs = sorted(master for master in pinless if master not in models)
    unmodelled = sorted(master for master in masters if master not in models and master not in stubs)
    if unmodelled:
        raise CannotRun(f"no model for {', '.join(unmodelled[:5])}")
    for master in stubs:
        models[master] = {}
    stub_file = work / "pinless.v"
    stub_file.write_text("".join(f"module {master};\nendmodule\n" for master in stubs))

    # stimulus: a different random bit stream on each chain
    cycles = 2 * max(lengths) + 64
    streams = []
    for index in range(CHAINS):
        generator = random.Random(options.seed * 1000 + index)
        streams.append([generator.getrandbits(1) for _ in range(cycles)])
    with open(work / "stimulus.hex", "w") as channel:
        for cycle in range(cycles):
            word = sum(streams[index][cycle] << index for index in range(CHAINS))
            channel.write(f"{word:04x}\n")

    # Verilator refuses an instance named like a net (the SI tie cells are), so
    # such instances are renamed in the copy that is simulated.
    if clashes:
        pieces = []
        position = 0
        for match in clashes:
            pieces.append(text[position:match.start(2)])
            pieces.append(match.group(2).rstrip() + "_cell ")
            position = match.end(2)
        pieces.append(text[position:])
        text = "".join(pieces)
        print(f"netlist: {len(clashes)} instances named like nets renamed")

    # The functional logic behind the D pins is idle while scan_en is high, and
    # building it takes most of the simulator's time, so it is left out unless
    # --whole is given. Flops, clock gates and the cones of SI, SE and CLK stay.
    if not options.whole:
        text, kept, total = shift_cone(text, models)
        print(f"netlist: {kept} of {total} instances kept in the shift cone, D pins tied low")
    netlist = work / "netlist.v"
    netlist.write_text(text)

    # The bench ties the test ports and runs clk at a fixed period, so its copy takes those
    # from the description.
    bench = BENCH.read_text()
    for pattern, value in ((rf"\.{TEST_MODE}\(1'b[01]\)", f".{TEST_MODE}(1'b{shift[TEST_MODE]})"),
                           (rf"\.{SCAN_ENABLE}\(1'b[01]\)", f".{SCAN_ENABLE}(1'b{shift[SCAN_ENABLE]})"),
                           (r"HALF_PERIOD = [\d.]+;", f"HALF_PERIOD = {settings['period'] / 2!r};")):
        bench, count = re.subn(pattern, value, bench)
        if count != 1:
            raise CannotRun(f"{BENCH} has {count} places for '{value}', not one")
    if not re.search(r"`timescale\s+1ns/", bench):
        raise CannotRun(f"{BENCH} does not count in ns")
    bench_file = work / "scan_shift_tb.sv"
    bench_file.write_text(bench)

    # build and run
    sources = [str(bench_file), str(netlist), str(cells), str(stub_file)]
    sources += [str(model) for model in bench_models]
    trace = work / "trace.txt"
    plusargs = [f"+stimulus={work / 'stimulus.hex'}", f"+trace={trace}", f"+cycles={cycles}"]
    built = time.time()
    if options.simulator == "verilator":
        # Verilator's dataflow pass and C++ optimization took most of the build
        # on netlists and buy nothing in a run under a second, so both are off.
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
             "--x-assign", "unique", "--top-module", "scan_shift_tb", "-j", str(options.threads),
             "-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--Mdir", str(work / "obj"), "-o", "sim"] + sources, work / "build.log", options.timeout)
        binary = [str(work / "obj" / "sim"), "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"]
    else:
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "sim.vvp")] + sources,
            work / "build.log", options.timeout)
        binary = ["vvp", "-n", str(work / "sim.vvp")]
    ran = time.time()
    run(binary + plusargs, work / "sim.log", options.timeout)
    print(f"simulation: {options.simulator}, {cycles} shift cycles, build {ran - built:.0f} s, run {time.time() - ran:.0f} s")

    lines = trace.read_text().split()
    if len(lines) != cycles + 1 or any(len(line) != CHAINS for line in lines):
        raise CannotRun(f"{trace} holds {len(lines)} lines, not {cycles + 1} of {CHAINS} bits")

    # Line t of the trace is scan_out after t + 1 rising edges, and bit j of a
    # stream is taken in by edge j + 2, so a chain of L flops shows it on line j + L.
    passed = 0
    for problem in problems:
        print(f"FAIL description: {problem}")
    for line in mismatches:
        print(f"FAIL {line}")
    for chain in sorted(chains, key=lambda item: item["in"]):
        index = chain["in"]
        seen = [line[CHAINS - 1 - chain["out"]] for line in lines]
        stream = streams[index]
        length = chain["length"]
        inversion = chain["inversion"]
        label = (f"chain {index:2d}  scan_in[{index}] -> scan_out[{chain['out']}]  "
                 f"{length} flops, {'inverting' if inversion else 'non-inverting'}")
        wrong = sum(1 for t in range(length, cycles + 1) if seen[t] != str(stream[t - length] ^ inversion))
        if length <= cycles and wrong == 0:
            print(f"PASS {label}")
            passed += 1
            continue
        found = measured(seen, stream, cycles)
        unknown = sum(1 for bit in seen[length:] if bit not in "01")
        print(f"FAIL {label}: {wrong} of {cycles + 1 - length} bits wrong ({unknown} unknown), {found}")
    failed = CHAINS - passed + len(problems) + len(mismatches)
    print(f"{passed} passed, {failed} failed")
    return failed


def measured(seen, stream, cycles):
    for delay in range(1, cycles - 15):
        for inversion in (0, 1):
            if all(seen[t] == str(stream[t - delay] ^ inversion) for t in range(delay, cycles + 1)):
                return f"the pattern comes out after {delay} shifts, {'inverting' if inversion else 'non-inverting'}"
    return "the pattern never comes out"


if __name__ == "__main__":
    sys.exit(main())
