#!/usr/bin/env python3
"""Copy of a netlist with the function of one gate changed: the first gate
behind an output port, or behind the data pin of a register, whose cell has a
twin of another function on the same pins. Buffers and inverters on the way
are passed.

python3 tests/checks/own/spoil_gate.py NETLIST.v OUT.v PORT|REGISTER
"""

import re
import sys

TWINS = {
    "AND2x2": "OR2x2", "OR2x2": "AND2x2",
    "AND3x1": "OR3x1", "OR3x1": "AND3x1",
    "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1",
    "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2",
    "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1",
    "AO21x1": "OA21x2", "OA21x2": "AO21x1",
    "AO22x1": "OA22x2", "OA22x2": "AO22x1",
    "AO33x2": "OA33x2", "OA33x2": "AO33x2",
    "AO211x2": "OA211x2", "OA211x2": "AO211x2",
    "AO332x1": "OA332x1", "OA332x1": "AO332x1",
    "AO221x1": "OA221x2", "AO221x2": "OA221x2", "OA221x2": "AO221x2",
}
PASSED = re.compile(r"^(BUF|INV|HB)")
OUTPUTS = ("Y", "CON", "SN", "QN", "Q")

source, target, register = sys.argv[1:4]
text = open(source).read()

# instances as (start, end, master, name, pins)
instances = []
for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
    master, name, body = match.groups()
    if master in ("input", "output", "wire", "inout", "assign", "module"):
        continue
    pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances.append((match.start(1), master, name.lstrip("\\"), pins))
driver = {}
for index, (_, master, _, pins) in enumerate(instances):
    for pin in OUTPUTS:
        if pin in pins:
            driver[pins[pin]] = index

flop = [index for index, (_, _, name, _) in enumerate(instances) if re.sub(r"\$_.*$", "", name) == register]
if len(flop) > 1:
    sys.exit(f"spoil_gate: {len(flop)} cells for register {register}")
net = instances[flop[0]][3]["D"] if flop else register
while True:
    if net not in driver:
        sys.exit(f"spoil_gate: no gate with a twin behind {register}")
    start, master, name, pins = instances[driver[net]]
    kind, _, flavour = master.partition("_ASAP7_75t_")
    if kind in TWINS:
        break
    if not PASSED.match(kind):
        sys.exit(f"spoil_gate: {master} {name} behind {register} has no twin")
    net = pins["A"]

twin = f"{TWINS[kind]}_ASAP7_75t_{flavour}"
with open(target, "w") as channel:
    channel.write(text[:start] + twin + text[start + len(master):])
print(f"{name}: {master} -> {twin}, behind {register}")
