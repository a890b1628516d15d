"""Chain description traced from a stitched netlist, as a stand-in good input
for the shift check until the flow writes its own.

python3 tests/checks/own/trace_chains.py NETLIST.v OUT.scan

From each scan_in bit the walk goes through buffers and inverters to the next
SI pin, and from that flop's QN on, until it reaches a scan_out bit.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16

instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\)\s*;", re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
passing = re.compile(r"^(BUF|HB\d|INV)")


def main():
    netlist, target = sys.argv[1:3]
    text = Path(netlist).read_text()
    loads = defaultdict(list)
    flops = {}
    for master, name, body in instance_pattern.findall(text):
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
        if master.startswith("SDF"):
            flops[name.strip()] = pins
            loads[pins.get("SI", "")].append(("flop", name.strip()))
        elif passing.match(master) and "A" in pins and "Y" in pins:
            loads[pins["A"]].append(("inverter" if master.startswith("INV") else "buffer", pins["Y"]))
    for left, right in assign_pattern.findall(text):
        loads[right].append(("buffer", left))

    def step(net):
        """The next flop or scan_out bit after net, and the inversions on the way."""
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
        if len(found) != 1:
            sys.exit(f"trace_chains: {net} leads to {len(found)} scan pins: {found[:3]}")
        return found[0]

    with open(target, "w") as channel:
        channel.write("# chain, scan_in, scan_out, length, parity (inverting or non-inverting), then the flops from scan_in on\n")
        total = 0
        for index in range(CHAINS):
            chain = []
            inversions = 0
            item, extra = step(f"scan_in[{index}]")
            while not item.startswith("scan_out["):
                if len(chain) > len(flops):
                    sys.exit(f"trace_chains: chain {index} loops")
                chain.append(item)
                inversions += extra + 1
                item, extra = step(flops[item]["QN"])
            inversions += extra
            parity = "inverting" if inversions % 2 else "non-inverting"
            channel.write(f"chain {index} scan_in[{index}] {item} {len(chain)} {parity}\n")
            channel.writelines(f"  {name}\n" for name in chain)
            total += len(chain)
    print(f"trace_chains: {total} of {len(flops)} flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
