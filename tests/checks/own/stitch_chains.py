"""Stitch a placed netlist whose scan inputs are still tied low into 16 chains,
and write their description, as a stand-in good input for the shift check.

python3 tests/checks/own/stitch_chains.py PLACED.v OUT.v OUT.scan

Flops are taken in netlist order and cut into chains of near equal length.
Nothing here follows the layout, so the result only serves the check's tests.
"""

import re
import sys

from stil_chains import ports, write

CHAINS = 16

instance_pattern = re.compile(r"^(\s*)(SDF\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    source, target, description = sys.argv[1:4]
    text = open(source).read()

    flops = []
    for match in instance_pattern.finditer(text):
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(4))}
        flops.append((match, pins))
    if not flops:
        sys.exit(f"stitch_chains: no scan flop in {source}")

    # chain boundaries
    size, extra = divmod(len(flops), CHAINS)
    chains = []
    first = 0
    for index in range(CHAINS):
        last = first + size + (1 if index < extra else 0)
        chains.append(flops[first:last])
        first = last

    # new SI net of every flop, and the net that reaches each scan_out
    new_si = {}
    outputs = {}
    for index, chain in enumerate(chains):
        previous = f"scan_in[{index}]"
        for match, pins in chain:
            new_si[match.start()] = previous
            previous = pins["QN"]
        outputs[index] = previous

    pieces = []
    position = 0
    for match, pins in flops:
        body = match.group(0)
        old = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
        replacement = body[:old.start()] + f".SI({new_si[match.start()]} )" + body[old.end():]
        pieces.append(text[position:match.start()])
        pieces.append(replacement)
        position = match.end()
    pieces.append(text[position:])
    text = "".join(pieces)

    # scan_out was tied low in the netlist: drop those drivers
    text = re.sub(r"^\s*assign scan_out\[\d+\] = [^;]*;\n", "", text, flags=re.M)
    text = re.sub(r"^\s*TIE\w+\s+\S+\s*\(\.\w+\(scan_out\[\d+\]\)\);\n", "", text, flags=re.M)
    assigns = "".join(f" assign scan_out[{index}] = {net} ;\n" for index, net in outputs.items())
    text = re.sub(r"\nendmodule", "\n" + assigns + "endmodule", text, count=1)
    open(target, "w").write(text)

    # every flop inverts, and nothing else lies between them
    described = []
    for index, chain in enumerate(chains):
        names = [match.group(3).strip().replace("\\", "") for match, _ in chain]
        described.append({"index": index, "flops": names, "polarities": [number % 2 for number in range(len(names))],
                          "inversion": len(names) % 2})
    input_bits, output_bits = ports(text)
    write(description, input_bits, output_bits, described)
    print(f"stitch_chains: {len(flops)} flops in {CHAINS} chains of {size} to {size + (1 if extra else 0)}")


if __name__ == "__main__":
    main()
