#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a netlist and check that it
comes out after exactly the chain's length, with the chain's parity.

scripts/scan_shift.py --netlist NETLIST.v --chains DESCRIPTION.scan [--work DIR]

The description lists each chain on a header line that names its scan_in and
scan_out bits, its length and its parity (inverting or non-inverting), and then
the flops from scan_in on, either on the same line or one a line below it.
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
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("RVT", "LVT", "SLVT")
BENCH_MODELS = ("ICGx1_ASAP7_75t_R.v", "fakeregfile_128x64.v")


class CannotRun(Exception):
    pass


def bare(name):
    return name.strip().replace("\\", "")


# description

header_port = re.compile(r"scan_in\[(\d+)\]|scan_out\[(\d+)\]")
inverting_words = {"inverting", "inverted", "invert", "odd", "yes", "true", "1"}
plain_words = {"non-inverting", "noninverting", "non_inverting", "not-inverting", "even", "no", "false", "0"}
length_keys = {"length", "len", "flops", "size"}
parity_keys = {"parity", "inversion", "polarity"}
skipped_words = {"chain", "scan_in", "scan_out", "in", "out", "->", "-", "|"}


def read_header(path, number, text, chain):
    words = re.sub(r"[,:=]", " ", header_port.sub(" ", text)).split()
    numbers = []
    key = None
    for word in words:
        lower = word.lower()
        if key in length_keys and lower.isdigit():
            chain["length"] = int(lower)
        elif key in parity_keys and (lower in inverting_words or lower in plain_words):
            chain["parity"] = 1 if lower in inverting_words else 0
        elif lower in length_keys or lower in parity_keys:
            key = lower
            continue
        elif lower.isdigit():
            numbers.append(int(lower))
        elif lower in inverting_words:
            chain["parity"] = 1
        elif lower in plain_words:
            chain["parity"] = 0
        elif lower in skipped_words:
            pass
        elif chain["length"] is None and not numbers:
            raise CannotRun(f"{path}:{number}: cannot read '{word}' ahead of the chain's length")
        else:
            chain["flops"].append(bare(word))
        key = None
    # a chain index may stand ahead of the length
    if chain["length"] is None and numbers:
        chain["length"] = numbers[-1]


def read_description(path):
    chains = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        ports = header_port.findall(text)
        if ports:
            inputs = [int(a) for a, _ in ports if a]
            outputs = [int(b) for _, b in ports if b]
            if len(inputs) != 1 or len(outputs) != 1:
                raise CannotRun(f"{path}:{number}: a chain line needs one scan_in and one scan_out bit")
            current = {"in": inputs[0], "out": outputs[0], "length": None, "parity": None, "flops": []}
            chains.append(current)
            read_header(path, number, text, current)
            continue
        if current is None:
            raise CannotRun(f"{path}:{number}: flop names ahead of the first chain line")
        current["flops"].extend(bare(word) for word in text.split())
    if not chains:
        raise CannotRun(f"{path}: no chain line (one naming scan_in[N] and scan_out[N])")
    return chains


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
    print(f"scan shift: {time.time() - start:.0f} s")
    return 1 if failed else 0


def check(options):
    for path in (options.netlist, options.chains):
        if not Path(path).is_file():
            raise CannotRun(f"{path} is missing")
    work = Path(options.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    chains = read_description(options.chains)
    text, masters, pinless, scan_flops, clashes = read_netlist(options.netlist)

    # the description against the netlist
    problems = []
    seen_in = sorted(chain["in"] for chain in chains)
    if seen_in != list(range(CHAINS)) or sorted(chain["out"] for chain in chains) != list(range(CHAINS)):
        problems.append(f"chains use scan_in {seen_in}, not each of the {CHAINS} bits once")
    listed = {}
    for chain in chains:
        if chain["flops"] and chain["length"] is not None and chain["length"] != len(chain["flops"]):
            problems.append(f"chain {chain['in']} states {chain['length']} flops and lists {len(chain['flops'])}")
        if chain["length"] is None:
            if not chain["flops"]:
                problems.append(f"chain {chain['in']} has neither a length nor flops")
            chain["length"] = len(chain["flops"])
        # with no parity stated, every SDFH stage inverts once
        if chain["parity"] is None:
            chain["parity"] = chain["length"] % 2
        for flop in chain["flops"]:
            listed[flop] = listed.get(flop, 0) + 1
    if listed:
        twice = [flop for flop, count in listed.items() if count > 1]
        missing = [flop for flop in listed if flop not in scan_flops]
        unlisted = [flop for flop in scan_flops if flop not in listed]
        print(f"description: {len(chains)} chains, {len(listed)} flops listed, {len(scan_flops)} scan flops "
              f"in the netlist, {len(missing)} not in it, {len(unlisted)} unlisted, {len(twice)} listed twice")
        for label, names in (("not in the netlist", missing), ("unlisted", unlisted), ("listed twice", twice)):
            if names:
                problems.append(f"{len(names)} flops {label}, such as {', '.join(sorted(names)[:3])}")
    total = sum(chain["length"] for chain in chains)
    if not listed and total != len(scan_flops):
        problems.append(f"chains hold {total} flops and the netlist {len(scan_flops)}")
    lengths = [chain["length"] for chain in chains]
    print(f"description: lengths {min(lengths)} to {max(lengths)}, {total} flops in all")
    if len(chains) != CHAINS:
        problems.append(f"{len(chains)} chains, {CHAINS} expected")
    if max(lengths) > 1.1 * min(lengths):
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} lie more than 10% apart")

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

    # build and run
    sources = [str(PROJECT / "tb" / "scan" / "scan_shift_tb.sv"), str(netlist), str(cells), str(stub_file)]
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
    for chain in sorted(chains, key=lambda item: item["in"]):
        index = chain["in"]
        seen = [line[CHAINS - 1 - chain["out"]] for line in lines]
        stream = streams[index]
        length = chain["length"]
        parity = chain["parity"]
        label = (f"chain {index:2d}  scan_in[{index}] -> scan_out[{chain['out']}]  "
                 f"{length} flops, {'inverting' if parity else 'non-inverting'}")
        wrong = sum(1 for t in range(length, cycles + 1) if seen[t] != str(stream[t - length] ^ parity))
        if length <= cycles and wrong == 0:
            print(f"PASS {label}")
            passed += 1
            continue
        found = measured(seen, stream, cycles)
        unknown = sum(1 for bit in seen[length:] if bit not in "01")
        print(f"FAIL {label}: {wrong} of {cycles + 1 - length} bits wrong ({unknown} unknown), {found}")
    failed = CHAINS - passed + len(problems)
    print(f"{passed} passed, {failed} failed")
    return failed


def measured(seen, stream, cycles):
    for delay in range(1, cycles - 15):
        for parity in (0, 1):
            if all(seen[t] == str(stream[t - delay] ^ parity) for t in range(delay, cycles + 1)):
                return f"the pattern comes out after {delay} shifts, {'inverting' if parity else 'non-inverting'}"
    return "the pattern never comes out"


if __name__ == "__main__":
    sys.exit(main())
