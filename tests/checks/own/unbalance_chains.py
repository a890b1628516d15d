"""Write a chain description whose chains 0 and 1 lie 200 flops apart.

python3 tests/checks/own/unbalance_chains.py GOOD.scan BAD.scan
The last 100 flops of chain 0 move to the head of chain 1, and both headers
state their new lengths, so the description stays consistent in itself.
"""
import re
import sys

good, bad = sys.argv[1:3]
header = []
chains = []
for line in open(good):
    if line.startswith("#"):
        header.append(line)
    elif line.startswith("chain "):
        chains.append([line.split(), []])
    elif line.strip():
        chains[-1][1].append(line)

moved = chains[0][1][-100:]
chains[0][1] = chains[0][1][:-100]
chains[1][1] = moved + chains[1][1]
with open(bad, "w") as out:
    out.writelines(header)
    for words, flops in chains:
        words[words.index("length") + 1] = str(len(flops))
        words[words.index("parity") + 1] = str(len(flops) % 2)
        out.write(" ".join(words) + "\n")
        out.writelines(flops)
