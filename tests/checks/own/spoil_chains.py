"""Spoiled copies of a stitched netlist for the shift check.

python3 tests/checks/own/spoil_chains.py NETLIST.v DESCRIPTION.scan FOLDER

swapped_links.v: the SI pins of two flops in different chains trade nets, so
each chain continues in the other from that point.
si_reconnected.v: one flop's SI is tied low, which cuts its chain.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from scan_shift import bare, read_description  # noqa: E402


def si_span(text, name):
    """Start and end of the net on the SI pin of the named instance."""
    pattern = re.compile(r"^\s*SDF\w+\s+(\\\S+|\S+)\s*\(", re.M)
    for match in pattern.finditer(text):
        if bare(match.group(1)) == name:
            body_end = text.index(";", match.end())
            pin = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, match.end(), body_end)
            return pin.start(1), pin.end(1)
    sys.exit(f"spoil_chains: no scan flop {name}")


def main():
    netlist, description, folder = sys.argv[1:4]
    text = Path(netlist).read_text()
    chains = sorted(read_description(description)[0], key=lambda chain: chain["in"])
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # a third of the way into chain 0 and two thirds into chain 1
    first = chains[0]["flops"][len(chains[0]["flops"]) // 3]
    second = chains[1]["flops"][2 * len(chains[1]["flops"]) // 3]
    (a_start, a_end), (b_start, b_end) = sorted([si_span(text, first), si_span(text, second)])
    a_net, b_net = text[a_start:a_end], text[b_start:b_end]
    swapped = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    (folder / "swapped_links.v").write_text(swapped)

    middle = chains[5]["flops"][len(chains[5]["flops"]) // 2]
    start, end = si_span(text, middle)
    (folder / "si_reconnected.v").write_text(text[:start] + "1'b0 " + text[end:])
    print(f"spoil_chains: SI of {first} and {second} swapped, SI of {middle} tied low")


if __name__ == "__main__":
    main()
