"""Chain description traced from a stitched netlist, as a stand-in good input
for the shift check where the flow's own is missing.

python3 tests/checks/own/trace_chains.py NETLIST.v OUT.scan
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from scan_shift import CHAINS, netlist_chains  # noqa: E402
from stil_chains import ports, write  # noqa: E402


def main():
    netlist, target = sys.argv[1:3]
    text = Path(netlist).read_text()
    traced = netlist_chains(text, [{"in": index} for index in range(CHAINS)])
    chains = []
    for index in range(CHAINS):
        chain = traced[index]
        if chain["end"] != f"scan_out[{index}]":
            sys.exit(f"trace_chains: chain {index} reaches {chain['end']}")
        chains.append({"index": index, **chain})
    inputs, outputs = ports(text)
    write(target, inputs, outputs, chains)
    print(f"trace_chains: {sum(len(chain['flops']) for chain in chains)} flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
